# macro clock pins on the register tree
# Each macro clock pin goes to the net highest in the tree, up to four buffer
# levels above the leaf nets, whose driver lies within 40 um of the pin,
# within the tree of the net that it was taken from. A pin on a far net would
# arrive late through its own wire. The macros are then clocked ahead of their
# registers, which covers most of their 50 ps input hold. A pin with no such
# net gets a buffer of its own.
set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::ncs_macro_buffers 0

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

        # the highest level with a driver within reach
        set chosen ""
        set best 1e18
        for {set wanted 4} {$wanted >= 1 && $chosen eq ""} {incr wanted -1} {
            foreach net $nets {
                if {[dict get $height [$net getName]] != $wanted} {
                    continue
                }
                lassign [ncs_driver_location $net] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$found && $distance < $best && $distance <= $reach} {
                    set best $distance
                    set chosen $net
                }
            }
        }

        # Else a buffer of its own beside the pin, fed from the nearest net
        # two levels up, so that the long wire loads no other sink.
        if {$chosen eq ""} {
            set feed $root
            set best 1e18
            foreach net $nets {
                if {[dict get $height [$net getName]] != 2} {
                    continue
                }
                lassign [ncs_driver_location $net] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$found && $distance < $best} {
                    set best $distance
                    set feed $net
                }
            }
            set name "macro_clock_buffer_[incr ::ncs_macro_buffers]"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set chosen [odb::dbNet_create $block "${name}_net"]
            $chosen setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $chosen
            set macro_box [[$block findInst $inst_name] getBBox]
            set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
            $buffer setLocation [expr {$x + $side * 3 * [$block getDbUnitsPerMicron]}] $y
            $buffer setPlacementStatus PLACED
            dict set height [$chosen getName] 0
        }
        $iterm connect $chosen
        puts [format "macro_clock_attach: %s/%s on %s, %d levels above the leaves, driver %.1f um away" \
            $inst_name $pin_name [$chosen getName] [dict get $height [$chosen getName]] \
            [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }
}
