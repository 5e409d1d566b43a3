# usage: NCS_DB=X.odb NCS_PNG=X.png xvfb-run -a openroad -no_splash -exit scripts/layout_picture.tcl
read_db $::env(NCS_DB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
