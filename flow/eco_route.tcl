# detailed route of the timing ECO, on the guides that eco.tcl wrote
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_eco_grt.odb
set block [ord::get_db_block]

# every signal net with two or more pins must have guides
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "eco_route: [llength $unguided] nets without guides: [lrange $unguided 0 9]"
}

# The retry on a named pin stays as a fallback for DRT-1231 (a pin without
# access point), which stopped the incremental route of run 13.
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
            puts "eco_route: no access to $pin, routing [$net getName] again"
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

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
