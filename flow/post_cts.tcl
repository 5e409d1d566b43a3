source [file join [file dirname [info script]] macro_clock_attach.tcl]

# port budgets on the built tree
set ::clock_tree_built 1
source $::env(NCS_FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] port_clock.tcl]
source $::env(NCS_FLOW_SDC)
estimate_parasitics -placement

# macro clock against the registers
report_clock_skew
foreach macro [list u_data_buffer/u_bank0_slice0/u_ram [get_full_name [lindex [get_cells -hier * -filter "ref_name == fakeram7_64x256"] 0]]] {
    report_checks -from [get_cells $macro] -format full_clock_expanded
    report_checks -to [get_cells $macro] -path_delay min -format full_clock_expanded
}

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] slvt_limit.tcl]
