# libraries and corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# pins over the slew limit at one corner
proc slew_violators {corner} {
    set file $::env(REPORTS_DIR)/6_eco_wire_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner -max_count 100000 > $file
    set report [open $file]
    set names {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+) .*\(VIOLATED\)$} $line -> name]} {
            lappend names $name
        }
    }
    close $report
    return [lsort -unique $names]
}

# timing summary
proc report_wire_timing {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        puts [format "eco_wire: %s %s setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the slew limit" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [llength [slew_violators $corner]]]
    }
}

# routed database
# Fillers go before the estimate, and the placement estimate goes in
# under the extraction, so that a net that the ECO changes falls back to
# its estimate.
log_cmd read_db $::env(NCS_WIRE_BASE)/6_final.odb
log_cmd remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
log_cmd estimate_parasitics -placement
log_cmd read_spef $::env(NCS_WIRE_BASE)/6_final.spef
set ::clock_tree_built 1
source $::env(NCS_FUNC_SDC)
report_wire_timing before
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
log_cmd global_route -start_incremental

# slow data nets
# A net whose far loads come within 10% of the slew limit at the slow
# corner gets a buffer at their centre, which takes them over. The fast
# corner's Liberty gives the largest slews on such nets (lane 1's range
# queue, 78 loads, up to 338 ps against 320 ps), but with several corners
# in one session the timer shows its misses at none of them.
set file $::env(REPORTS_DIR)/6_eco_wire_slew.rpt
report_check_types -max_slew -scenes slow -max_count 1000 > $file
set report [open $file]
set failing [dict create]
foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$slew < 0.9 * $limit || $pin eq "NULL" || [sta::pin_direction $pin] ne "input"} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set failing [get_full_name [get_nets -of_objects $pin]] $name [$inst getLocation]
}
close $report
set added 0
dict for {net loads} $failing {
    set x 0
    set y 0
    dict for {name location} $loads {
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set count [dict size $loads]
    set pins [lmap name [dict keys $loads] { sta::find_pin $name }]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -buffer_name slew_buffer -net_name slew_net \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
    incr added
    puts "eco_wire: $net, $count loads over the slew limit behind a new buffer"
}

# long clock wires
# A register clock pin whose slew at its worst corner passes 75 ps gets
# a buffer halfway along its wire. lane_enable[2] hangs 112 um from its
# repeater on a net of the ungated tree (88.5 ps at the typical corner,
# against 60 ps).
set slews {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if {$pin ne "NULL"} {
        lappend slews [list [get_property $pin slew_max] $inst $pin]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    lassign $entry slew inst pin
    puts [format "eco_wire: clock slew %.1f ps at %s" $slew [$inst getName]]
    if {$slew <= 75} {
        continue
    }
    set driver NULL
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -buffer_name clock_slew_buffer \
        -net_name clock_slew_net -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    incr added
    puts "eco_wire: [$inst getName], a clock buffer halfway to [$driver getName]"
}
foreach net [$block getNets] {
    if {[string match clock_slew_net* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# late port registers
# A port register still more than 50 ps after the mean at SS gets the
# lowest buffer of its clock path that is not yet SLVT swapped to its SLVT
# twin, a pass at a time, which moves no wire. On run 25 the threshold ECO
# left output_beat at 53.7 ps with its four lowest buffers SLVT, and its
# fifth, the parent of the east half's leaves, took it to 46.8 ps with the
# mean 0.2 ps earlier (scratch session of the slow corner).
source [file join [file dirname [info script]] clock_tree.tcl]
set port_cells [ncs_port_registers]
for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set buffers [dict create]
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $port_cells [$inst getName]] && ![regexp {reset_sync/stage\\?\[0} [$inst getName]]} {
            continue
        }
        set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
        if {$offset <= 50} {
            continue
        }
        foreach ancestor [ncs_clock_ancestors [$inst findITerm CLK]] {
            set buffer [lindex $ancestor 0]
            set master [$buffer getMaster]
            if {[regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
                set to [[ord::get_db] findMaster ${stem}SL]
                if {$to ne "NULL" && [$to getWidth] == [$master getWidth] && [$to getHeight] == [$master getHeight]} {
                    dict set buffers [$buffer getName] [list $buffer $to]
                    break
                }
            }
        }
        puts [format "eco_wire: port register %s %.1f ps after the mean" [$inst getName] $offset]
    }
    if {![dict size $buffers]} {
        break
    }
    dict for {name entry} $buffers {
        lassign $entry buffer to
        puts "eco_wire: clock buffer $name from [[$buffer getMaster] getName] to [$to getName]"
        $buffer swapMaster $to
    }
}

# legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_wire_timing buffered

# nets to route again
# The nets of the new cells: the buffers' own nets, and the nets whose
# loads they took over.
set new_cells {}
set rewire [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        continue
    }
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rewire [$net getName] $net
        }
    }
}
set rewired 0
dict for {name net} $rewire {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco_wire: $added buffers added, [llength $new_cells] new cells, wires of $rewired nets taken out"

# nets of the last route's own violations
# The timing ECO's route of every net can end with a few violations (one
# short on M2 on run 25), and the threshold ECO moves no wire, so those
# nets are routed again here.
set drc_nets 0
set report [open $::env(NCS_WIRE_DRC)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_wire: net $name of the last route's violations not found"
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr drc_nets
    }
}
close $report
puts "eco_wire: wires of $drc_nets nets with violations of the last route taken out"

# nets of pins without access in earlier attempts
# The router stops on a pin without an access point (DRT-1231), mostly a
# scan pin of an unchanged flop beside a new cell. A retry in the same
# session starts from the stopped attempt's partial routes and ended run 25
# with 586 violations, so each attempt is a new session that routes these
# nets again from the start.
set access_file $::env(RESULTS_DIR)/6_eco_wire_access.txt
set access_nets {}
if {[file exists $access_file]} {
    set access [open $access_file]
    set access_nets [lsort -unique [split [string trim [read $access]] \n]]
    close $access
}
foreach name $access_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_wire: net $name of an earlier attempt's pin without access not found"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr drc_nets
    }
}
puts "eco_wire: wires of [llength $access_nets] nets of earlier attempts' pins without access taken out"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_wire.rpt
global_connect
if {[env_var_equals NCS_WIRE_STOP grt]} {
    log_cmd write_db $::env(RESULTS_DIR)/6_eco_wire_grt.odb
    exit
}

# detailed route
# With no new cell and no violation of the last route no wire was taken
# out, and the router is skipped, because its pass over the whole block
# takes about half an hour for nothing.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_wire_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set route_log $::env(LOG_DIR)/6_eco_wire_route.log
if {$added > 0 || $drc_nets > 0} {
    utl::teeFileBegin $route_log
    set failed [catch {log_cmd detailed_route {*}$route_arguments} message]
    utl::teeFileEnd
    if {$failed} {
        set log [open $route_log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
        close $log
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        set access [open $access_file a]
        foreach {match pin} $pins {
            if {[string match PIN/* $pin]} {
                set net [[$block findBTerm [string range $pin 4 end]] getNet]
            } else {
                set net [[$block findITerm $pin] getNet]
            }
            puts $access [$net getName]
            puts "eco_wire: no access to $pin, [$net getName] is routed again in the next attempt"
        }
        close $access
        close [open $::env(RESULTS_DIR)/6_eco_wire_retry w]
        error "eco_wire: DRT-1231, the next attempt starts anew"
    }
}

# antennas
if {($added > 0 || $drc_nets > 0) && [repair_antennas]} {
    log_cmd detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_wire_antennas.log

# fill
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
