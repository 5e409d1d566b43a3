# macro clock pins on the register tree
# Each macro gets a buffer of its own, fed from the nearest net four buffer
# levels above the leaf nets in the tree that its pins were taken from, and
# placed beside that net's driver. The macros are then clocked ahead of their
# registers, which covers most of their 50 ps input hold. Pins hung straight
# on upper tree nets loaded them with the wire to the macro: registers below
# the side buffer's net came 140 ps after others of the same gated tree.
set block [ord::get_db_block]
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
    set top [tcl::mathfunc::max {*}[dict values $height]]

    # pins by macro
    set macros [dict create]
    foreach pin $pins {
        dict lappend macros [lindex $pin 0] [lindex $pin 1]
    }

    dict for {inst_name pin_names} $macros {
        set macro [$block findInst $inst_name]
        lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found x y

        # the nearest net at four levels, or the highest below that
        set wanted [expr {min(4, $top)}]
        set feed $root
        set best 1e18
        foreach net $nets {
            if {[dict get $height [$net getName]] != $wanted} {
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
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        lassign [ncs_driver_location $feed] found driver_x driver_y
        $buffer setLocation $driver_x [expr {$driver_y + 2 * [$block getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
        foreach pin_name $pin_names {
            [$macro findITerm $pin_name] connect $net
        }
        puts [format "macro_clock_attach: %s %s on %s, fed from %s at %d levels above the leaves, %.1f um away" \
            $inst_name $pin_names $name [$feed getName] [dict get $height [$feed getName]] \
            [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }
}
