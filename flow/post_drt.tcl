# reroute the nets of the router's last violations
# Nets named in the violation report lose their wires and are routed again
# around the rest, with the stage's own arguments. Supply nets keep theirs.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set names {}
set markers 0
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names $name 1
            }
        }
    }
}
close $handle

set block [ord::get_db_block]
set rerouted 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "post_drt: net $name of the violation report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "post_drt: $markers violations, $rerouted nets rerouted"

if {$rerouted > 0} {
    detailed_route {*}$::all_args
}
