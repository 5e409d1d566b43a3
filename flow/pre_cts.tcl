source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] macro_clock_detach.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5
