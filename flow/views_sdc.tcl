# one mode and one corner a session, as sign-off reads them
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set mode $::env(NCS_MODE)
set views $::env(NCS_VIEWS)

log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets' reference pins are picked by the mode's own SDC on
# this database and corner, so the written file names them as pins.
set ::clock_tree_built 1
source $::env(NCS_ROOT)/constraints/$mode.sdc

log_cmd write_sdc -no_timestamp $views/ncs_${mode}_$corner.sdc
