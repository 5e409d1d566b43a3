# SLVT share
# Repair swaps threshold flavours freely. When SLVT passes its share of the
# cells, the SLVT cells with the most setup slack go back to their LVT twins,
# which share the footprint, so no cell moves.
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(NCS_SLVT_LIMIT)
set cells 0
set slvt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        lappend slvt $inst
    }
}
set allowed [expr {int(floor($limit * $cells))}]
set before [llength $slvt]

if {$before > $allowed} {
    set ranked {}
    foreach inst $slvt {
        set slack 1e9
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        lappend ranked [list $slack $inst]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$before - $allowed - 1}]] {
        set inst [lindex $entry 1]
        set name [[$inst getMaster] getName]
        set twin [$db findMaster [string range $name 0 end-2]L]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}

set after 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr after
    }
}
puts [format "slvt_limit: %d of %d cells SLVT (%.1f%%), %d before, limit %.0f%%" \
    $after $cells [expr {100.0 * $after / max(1, $cells)}] $before [expr {100 * $limit}]]
