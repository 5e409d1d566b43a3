# repair on the global route's parasitics
# The stock incremental repair is skipped (SKIP_INCREMENTAL_REPAIR), so that
# hold repair can be bounded. Its iteration count rises once per endpoint and
# is compared only after a whole pass over the failing endpoints, so the bound
# below ends the repair after its first pass when more endpoints fail. At this
# size an endpoint takes up to 6 s on global-route parasitics.
estimate_parasitics -global_routing
# The port budgets' reference pins are picked again on global-route wires.
set ::clock_tree_built 1
source $::env(NCS_FLOW_SDC)
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] slvt_limit.tcl]
