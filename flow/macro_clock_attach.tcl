# macro clock pins on the register tree
# Each macro clock pin goes to the net that lies NCS_MACRO_CLOCK_LEVELS
# buffer levels above the leaf buffer nearest to it, within the tree of the
# net that it was taken from. Two levels clock the macros about 60 ps ahead
# of their registers at SS, which covers the macros' input hold and leaves
# the read path about 765 ps.
set block [ord::get_db_block]
set levels $::env(NCS_MACRO_CLOCK_LEVELS)

proc ncs_tree_nets {root} {
    set parent [dict create [$root getName] ""]
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CLKBUF* $master]} {
                set output [$inst findITerm Y]
                set next [$output getNet]
                if {$next ne "NULL" && ![dict exists $parent [$next getName]]} {
                    dict set parent [$next getName] $net
                    lappend queue $next
                }
            } else {
                set has_sink 1
            }
        }
        if {$has_sink} {
            lappend leaves $net
        }
    }
    return [list $parent $leaves]
}

proc ncs_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list 1 [$box xMin] [$box yMin]]
    }
    return [list 0 0 0]
}

dict for {root_name pins} $::ncs_macro_clocks {
    set root [$block findNet $root_name]
    lassign [ncs_tree_nets $root] parent leaves
    foreach pin $pins {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y

        set nearest $root
        set best 1e18
        foreach leaf $leaves {
            lassign [ncs_driver_location $leaf] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$found && $distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }

        set net $nearest
        for {set level 0} {$level < $levels} {incr level} {
            set up [dict get $parent [$net getName]]
            if {$up eq ""} {
                break
            }
            set net $up
        }
        $iterm connect $net
        puts "macro_clock_attach: $inst_name/$pin_name on [$net getName], $level levels above [$nearest getName]"
    }
}
