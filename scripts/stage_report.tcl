# timing and size of one stage's database, both corners, functional mode
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(NCS_STAGE)
# the stage SDC is replaced by the functional one below
load_design $stage.odb 1_synth.sdc

# Parasitics come first, so that the port budgets' reference pins are picked
# from the tree's arrivals with wires. Clock nets are estimated again once
# the clocks exist, on M5 as in the flow.
proc estimate_stage_parasitics {stage} {
    if {[string match {5_*} $stage] || [string match {6_*} $stage]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
set_wire_rc -clock -layer M5
estimate_stage_parasitics $stage
set ::clock_tree_built [expr {![string match {[1-3]_*} $stage]}]
source $::env(NCS_FUNC_SDC)
estimate_stage_parasitics $stage

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "stage_report: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach clock {clk axil_clk} {
    puts [format "stage_report: %s mean arrival %s %.1f ps slow, %.1f ps fast" $stage $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "stage_report: %s %d standard cells, %.0f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
