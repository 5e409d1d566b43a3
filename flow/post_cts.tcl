# port budgets on the built tree
set ::clock_tree_built 1
source $::env(NCS_FLOW_SDC)
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] slvt_limit.tcl]
