# one corner a session
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set views $::env(NCS_VIEWS)

log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints
# The view is written without the SDC's driving cell, which
# write_timing_model would count into every arc. The source latency is
# zero, so the model holds only the block's own insertion delay.
set ::clock_tree_built 1
set ::ncs_without_drivers 1
source $::env(NCS_FUNC_SDC)
set_clock_latency -source 0 [all_clocks]

log_cmd write_timing_model -scene $corner $views/ncs_$corner.lib
if {$corner eq "slow"} {
    log_cmd write_abstract_lef -bloat_occupied_layers $views/ncs.lef
}
