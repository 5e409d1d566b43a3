source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] macro_clock_detach.tcl]

# The chains' new nets (scan_in to a chain's first flop, the step between
# two branches, the last flop to scan_out) can cross the core, and the
# placement's repair never saw them.
estimate_parasitics -placement
repair_design

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5
