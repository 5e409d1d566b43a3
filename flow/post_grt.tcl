# repair on the global route's parasitics
# The stock incremental repair is skipped (SKIP_INCREMENTAL_REPAIR), so that
# hold repair can be bounded. The tree's repair has already held the hold
# margin on placement wires, so this one takes only the endpoints that fail.
# With the margin, 1,160 endpoints took up to 6 s each.
estimate_parasitics -global_routing
# The port budgets' reference pins are picked again on global-route wires.
set ::clock_tree_built 1
source $::env(NCS_FLOW_SDC)
# Extraction read 137 pins over the 320 ps slew limit where the global
# route's estimate had none, so slew and capacitance keep a margin here.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] slvt_limit.tcl]
