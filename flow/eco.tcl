# libraries and corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# timing summary
proc report_eco_timing {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    puts [format "eco: %s failing endpoints %d setup, %d hold; worst slew slack %.1f ps; violations %d slew, %d cap" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_check_slack] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# threshold flavours share a footprint
proc footprint {inst} {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}
}

# connections of a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# routed base
log_cmd read_db $::env(NCS_ECO_BASE)/6_final.odb
# Fillers go before the estimate. Removed after it, they leave the
# estimator with stale nets, and repair stops with EST-0104.
log_cmd remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

# extracted parasitics
# Placement estimates go in first, under the SPEF. A net that repair
# changes loses its SPEF values and falls back to the estimate, where it
# would otherwise have no wire at all.
log_cmd estimate_parasitics -placement
log_cmd read_spef -corner slow $::env(NCS_ECO_SPEF_SLOW)
log_cmd read_spef -corner fast $::env(NCS_ECO_SPEF_FAST)
report_parasitic_annotation

# constraints
# The base's SDC holds port reference pins picked on global-route wires,
# and OpenSTA can't replace them. The flow SDC is read instead, once the
# SPEF is in, so that they are picked on the extraction as in sign-off.
set ::clock_tree_built 1
source $::env(NCS_FLOW_SDC)
report_eco_timing before
report_check_types -max_slew -max_capacitance -violators -max_count 20

# base placement and connections
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set connected [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}
log_cmd global_route -start_incremental

# late port registers
# No repair moves a clock pin. A port register whose clock comes more than
# 40 ps after the mean at SS is hung on the nearest buffer output of its own
# tree that is 10 to 35 ps ahead of the mean, and both nets are routed again.
# The buffer must lie within 30 um and take at most three moved pins. The
# timer sees no wire on a moved pin, since its net keeps the old SPEF
# entry: two moves over 108 and 116 um (run 14) made the buffer's whole
# branch up to 60 ps late at sign-off.
source [file join [file dirname [info script]] clock_tree.tcl]
set port_cells [ncs_port_registers]
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means slow]
set late {}
dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set offset [expr {[dict get $corners slow] - $mean}]
    if {[dict exists $port_cells [$inst getName]] && $offset > 40e-12} {
        lappend late $inst $offset
    }
}
set moved 0
set movable $late
if {[llength $late] / 2 > 24} {
    puts "eco: [expr {[llength $late] / 2}] port registers late, more than the ECO moves one by one"
    set movable {}
}
set ahead [dict create]
set taken [dict create]
set pins_moved [dict create]
foreach {inst offset} $movable {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set root [ncs_tree_root $clock_pin]
    if {![dict exists $ahead [$root getName]]} {
        set candidates {}
        foreach buffer [ncs_tree_buffers $root] {
            set lead [expr {$mean - [ncs_pin_arrival $buffer Y]}]
            if {$lead >= 10e-12 && $lead <= 35e-12} {
                lappend candidates $buffer $lead
            }
        }
        dict set ahead [$root getName] $candidates
    }
    lassign [$inst getLocation] x y
    set chosen ""
    set best [expr {30 * [$block getDbUnitsPerMicron]}]
    foreach {buffer lead} [dict get $ahead [$root getName]] {
        if {[dict exists $taken [$buffer getName]] && [dict get $taken [$buffer getName]] >= 3} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance <= $best} {
            set best $distance
            set chosen $buffer
        }
    }
    if {$chosen eq ""} {
        puts [format "eco: %s %.1f ps late, no tree buffer within reach" [$inst getName] [expr {$offset * 1e12}]]
        continue
    }
    dict incr taken [$chosen getName]
    dict set pins_moved [$inst getName] 1
    $clock_pin disconnect
    $clock_pin connect [[$chosen findITerm Y] getNet]
    incr moved
    puts [format "eco: %s %.1f ps late, now on %s, %.1f um away" [$inst getName] [expr {$offset * 1e12}] \
        [$chosen getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
puts "eco: $moved late port registers moved on the clock tree"

# late leaf buffers
# A port register that no nearby buffer can serve sits under a leaf buffer
# in the east, where the ungated tree has no buffer of its own. Its input
# wire runs up to 120 um from a repeater in the west, and its registers come
# 50 to 110 ps after the mean. The leaf's input is hung on the nearest tree
# buffer that leads it by that excess, or else on a new repeater halfway to
# a tree buffer that leads it by the excess and about 45 ps more for the
# repeater and its two wires. That window is 40 ps wide, since the tree's
# levels lie about 35 ps apart and a narrower one found no buffer for two
# leaves of run 15. The shift stops where a port register below the leaf
# would come 30 ps early.
set leaves [dict create]
foreach {inst offset} $late {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [dict exists $pins_moved [$inst getName]]} {
        continue
    }
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict set leaves [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
# The latest leaves go first, since each tree buffer takes three leaves at
# most. On run 25, with two and in no order, leaves of about 45 ps took the
# slots of the four buffers in reach, and three leaves of 108 to 113 ps
# were left.
set leaf_order {}
dict for {leaf_name leaf} $leaves {
    set latest -1.0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $port_cells [[$iterm getInst] getName]]} {
            set latest [expr {max($latest, [ncs_pin_arrival [$iterm getInst] CLK] - $mean)}]
        }
    }
    lappend leaf_order $leaf_name $latest
}
set leaf_order [lsort -stride 2 -index 1 -real -decreasing $leaf_order]

set dbu [$block getDbUnitsPerMicron]
set leaf_moves 0
set repeaters 0
set leaf_taken [dict create]
foreach {leaf_name order_latest} $leaf_order {
    set leaf [dict get $leaves $leaf_name]
    set latest -1.0
    set earliest 1.0
    set drives_buffer 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        # the tree's dummy loads (clkload*) drive nothing
        if {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
            set drives_buffer 1
        }
        if {[dict exists $port_cells [$load getName]]} {
            set offset [expr {[ncs_pin_arrival $load CLK] - $mean}]
            set latest [expr {max($latest, $offset)}]
            set earliest [expr {min($earliest, $offset)}]
        }
    }
    # a repeater above other buffers gets earlier once its late leaves leave it
    if {$drives_buffer} {
        puts [format "eco: %s, port registers up to %.1f ps, drives other buffers, kept" $leaf_name [expr {$latest * 1e12}]]
        continue
    }
    set excess [expr {min($latest - 10e-12, $earliest + 30e-12)}]
    set input_arrival [ncs_pin_arrival $leaf A]
    set wanted [expr {$input_arrival - $excess}]
    set buffers [ncs_tree_buffers [ncs_tree_root [$leaf findITerm A]]]
    lassign [$leaf getLocation] x y

    set chosen ""
    set best [expr {60 * $dbu}]
    foreach buffer $buffers {
        if {$buffer eq $leaf || ([dict exists $leaf_taken [$buffer getName]] && [dict get $leaf_taken [$buffer getName]] >= 3)} {
            continue
        }
        # a repeater added in this loop has no arrival yet
        if {[catch {ncs_pin_arrival $buffer Y} arrival]} {
            continue
        }
        if {$arrival > $wanted || $arrival < $wanted - 25e-12} {
            continue
        }
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance <= $best} {
            set best $distance
            set chosen $buffer
        }
    }
    set repeater ""
    if {$chosen eq ""} {
        set best [expr {250 * $dbu}]
        foreach buffer $buffers {
            if {$buffer eq $leaf || ([dict exists $leaf_taken [$buffer getName]] && [dict get $leaf_taken [$buffer getName]] >= 3)} {
                continue
            }
            if {[catch {ncs_pin_arrival $buffer Y} arrival]} {
                continue
            }
            if {$arrival > $wanted - 30e-12 || $arrival < $wanted - 70e-12} {
                continue
            }
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance <= $best} {
                set best $distance
                set chosen $buffer
            }
        }
        if {$chosen ne ""} {
            lassign [$chosen getLocation] buffer_x buffer_y
            set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] port_clock_repeater_$repeaters]
            $repeater setLocation [expr {($x + $buffer_x) / 2}] [expr {($y + $buffer_y) / 2}]
            $repeater setPlacementStatus PLACED
            set repeater_net [odb::dbNet_create $block port_clock_net_$repeaters]
            $repeater_net setSigType CLOCK
            [$repeater findITerm A] connect [[$chosen findITerm Y] getNet]
            [$repeater findITerm Y] connect $repeater_net
            incr repeaters
        }
    }
    if {$chosen eq ""} {
        puts [format "eco: %s, port registers %.1f to %.1f ps, input %.1f ps, no tree buffer within reach" \
            $leaf_name [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {($input_arrival - $mean) * 1e12}]]
        continue
    }
    dict incr leaf_taken [$chosen getName]
    set leaf_input [$leaf findITerm A]
    $leaf_input disconnect
    if {$repeater ne ""} {
        $leaf_input connect $repeater_net
    } else {
        $leaf_input connect [[$chosen findITerm Y] getNet]
    }
    incr leaf_moves
    puts [format "eco: %s, port registers %.1f to %.1f ps, input %.1f ps, now on %s at %.1f ps, %.1f um away%s" \
        $leaf_name [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {($input_arrival - $mean) * 1e12}] \
        [$chosen getName] [expr {([ncs_pin_arrival $chosen Y] - $mean) * 1e12}] [expr {$best / double($dbu)}] \
        [expr {$repeater ne "" ? " through a new repeater" : ""}]]
}
puts "eco: $leaf_moves leaf buffers moved on the clock tree, $repeaters repeaters added"
incr moved $leaf_moves

# A clock pin moved under the SPEF leaves the estimator inconsistent
# (EST-0104 in repair), so the parasitics are read again.
if {$moved > 0} {
    log_cmd estimate_parasitics -placement
    log_cmd read_spef -corner slow $::env(NCS_ECO_SPEF_SLOW)
    log_cmd read_spef -corner fast $::env(NCS_ECO_SPEF_FAST)
    report_eco_timing moved
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set over 0
    set latest 0.0
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set offset [expr {[dict get $corners slow] - $mean}]
        if {[dict exists $port_cells [$inst getName]]} {
            set latest [expr {max($latest, abs($offset))}]
            if {abs($offset) > 40e-12} {
                incr over
            }
        }
    }
    puts [format "eco: port registers after the moves, %d more than 40 ps from the mean, worst %.1f ps" $over [expr {$latest * 1e12}]]
}

# repair
# The margins cover the nets that repair changes, which are timed on
# placement estimates until they are routed. Every other net keeps the
# sign-off extraction, derates included.
log_cmd repair_design -slew_margin 5 -cap_margin 5

# wide routed nets
# repair_design buffers by Steiner estimates, and a few wide nets behind a
# BUFx24 still break the slew limit on their routed wires (86 loads, 358 ps
# at the far ones). Their failing loads go behind a buffer of their own,
# placed at the loads' centre.
set slew_report $::env(REPORTS_DIR)/6_eco_slew.rpt
report_check_types -max_slew -violators -max_count 100000 > $slew_report
set report [open $slew_report]
set names {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+) .*\(VIOLATED\)$} $line -> name]} {
        lappend names $name
    }
}
close $report
set failing [dict create]
foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    dict lappend failing [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $failing {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -buffer_name slew_buffer -net_name slew_net \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
}
puts "eco: [dict size $failing] nets still over the slew limit after repair_design"

# setup and hold
# Buffer removal is left out. It merges two nets, and the incremental
# global route stops on the merge (GRT-0703), since the routes that it read
# from the database do not end on the removed buffer's pins.
# The setup margin covers the new detailed route of every net. On run 14,
# endpoints with less than 60 ps of slack whose clocks had not moved lost up
# to 39.5 ps from the base's extraction to that of the new route (1% of them
# more than 29 ps, 5% more than 18 ps), while their hold slack moved by less
# than 5 ps.
log_cmd repair_timing -setup -setup_margin 35 -repair_tns 100 -skip_buffer_removal
log_cmd repair_timing -hold -hold_margin 8
source [file join [file dirname [info script]] slvt_limit.tcl]
report_eco_timing after
report_check_types -max_slew -max_capacitance -violators -max_count 20

# legalise new and resized cells
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        continue
    }
    if {[footprint $inst] ne [lindex [dict get $placed $name] 0]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    if {![dict exists $connected [$net getName]] || [dict get $connected [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
    }
}

puts [format "eco: %d cells added, %d resized; %d nets changed" $added $resized [dict size $touched]]

# global route of the changed nets
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

if {[env_var_equals NCS_ECO_STOP grt]} {
    log_cmd write_db $::env(RESULTS_DIR)/6_eco_grt.odb
    exit
}

# detailed route
# On the routed database the incremental route stopped twice with DRT-1231,
# about 25 minutes in, on scan-enable pins of flops that the ECO had not
# touched, and each retry met another such pin. Every signal wire is
# therefore taken out and the whole block is routed again on its guides,
# the changed nets on their new ones. The retry on a named pin stays as a
# fallback.
set rewired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: wires of $rewired nets taken out"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set route_log $::env(LOG_DIR)/6_eco_route.log
set attempts 0
while 1 {
    utl::teeFileBegin $route_log
    set failed [catch {log_cmd detailed_route {*}$route_arguments} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set log [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$message ne "DRT-1231" || ![llength $pins] || [incr attempts] > 5} {
        error $message
    }
    foreach {match pin} $pins {
        if {[string match PIN/* $pin]} {
            set net [[$block findBTerm [string range $pin 4 end]] getNet]
        } else {
            set net [[$block findITerm $pin] getNet]
        }
        if {[$net getWire] ne "NULL"} {
            puts "eco: no access to $pin, routing [$net getName] again"
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# antennas
if {[repair_antennas]} {
    log_cmd detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# fill
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# result
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
