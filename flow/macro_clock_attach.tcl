# macro clock pins on the register tree
# Each macro clock pin goes to the nearest net that lies one or two buffer
# levels above the leaf nets, within the tree of the net that it was taken
# from. A pin on a far net would arrive late through its own wire, so the
# driver's distance decides. The macros are then clocked a level or two
# ahead of their registers, which covers their input hold.
set block [ord::get_db_block]

# each tree net with its height above the register leaves
proc ncs_tree_heights {root} {
    set children [dict create]
    set order [list $root]
    set leaves {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        set net [lindex $order $index]
        dict set children [$net getName] {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CLKBUF* $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    dict lappend children [$net getName] $next
                    lappend order $next
                }
            }
        }
    }
    set height [dict create]
    foreach net [lreverse $order] {
        set level 0
        foreach child [dict get $children [$net getName]] {
            set level [expr {max($level, [dict get $height [$child getName]] + 1)}]
        }
        dict set height [$net getName] $level
    }
    return [list $order $height]
}

proc ncs_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    return [list 0 0 0]
}

dict for {root_name pins} $::ncs_macro_clocks {
    set root [$block findNet $root_name]
    lassign [ncs_tree_heights $root] nets height
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y

        set chosen $root
        set best 1e18
        foreach net $nets {
            set level [dict get $height [$net getName]]
            if {$level < 1 || $level > 2} {
                continue
            }
            lassign [ncs_driver_location $net] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$found && $distance < $best} {
                set best $distance
                set chosen $net
            }
        }
        $iterm connect $chosen
        puts [format "macro_clock_attach: %s/%s on %s, %d levels above the leaves, driver %.1f um away" \
            $inst_name $pin_name [$chosen getName] [dict get $height [$chosen getName]] \
            [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }
}
