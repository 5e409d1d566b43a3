# scan chains by location
# The clk flops are cut into 15 bands of equal count from west to east. A
# band's chain runs north through its western half and back south through
# its eastern half, so that both ends lie near the scan pins on the south
# edge. Within each half the flops go branch by branch of the clock tree (the
# clock net at their pins, one for each gate), because every step from one
# branch to another needs hold buffers for the skew between them. The
# axil_clk flops form the 16th chain. Each SI is still tied to its own QN
# from the swap, and is moved to the previous flop's QN here.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
set clk_chains 15

# clock port behind a clock pin, through buffers, inverters and gates
set ::scan_roots [dict create]
proc scan_clock_root {net} {
    set name [$net getName]
    if {![dict exists $::scan_roots $name]} {
        dict set ::scan_roots $name [scan_trace_root $net]
    }
    return [dict get $::scan_roots $name]
}

proc scan_trace_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# flops of the other domain in a flop's D cone, a few levels deep
proc scan_fed_from {inst root levels} {
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < $levels && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL" && [[$driver getMaster] isSequential]} {
                    if {[$clock getNet] ne "NULL" && [scan_clock_root [$clock getNet]] ne $root} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock domain
set domain_flops [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    lassign [scan_center $inst] x y
    dict lappend domain_flops $root [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
}

# clk bands, each a chain north then south
set ordered {}
set flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set total [llength $flops]
for {set band 0} {$band < $clk_chains} {incr band} {
    set first [expr {$band * $total / $clk_chains}]
    set last [expr {($band + 1) * $total / $clk_chains - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lsort -index 3 [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]]
    set east [lsort -decreasing -index 3 [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    lappend ordered [concat $west $east]
}
set axil [dict get $domain_flops axil_clk]
set axil_west {}
set axil_east {}
if {[llength $axil] > 0} {
    set axil [lsort -integer -index 0 $axil]
    set half [expr {[llength $axil] / 2}]
    set axil_west [lsort -integer -index 1 [lrange $axil 0 [expr {$half - 1}]]]
    set axil_east [lsort -integer -decreasing -index 1 [lrange $axil $half end]]
}
set axil_chain [concat $axil_west $axil_east]

# A chain must not end on a flop that captures straight from the other
# clock, so the safe flop nearest the end is moved there.
proc scan_safe_end {chain root} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set flop [lindex $chain $position]
        if {![scan_fed_from [lindex $flop 2] $root 2]} {
            return [concat [lreplace $chain $position $position] [list $flop]]
        }
    }
    error "scan_stitch: no safe end for the $root chain"
}

# chain index by the x of its scan_in pin
proc scan_pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pins {}
for {set index 0} {$index < $chains} {incr index} {
    lappend pins [list [scan_pin_x "scan_in\[$index\]"] $index]
}
set pins [lsort -integer -index 0 $pins]
set axil_x 0
foreach flop $axil_chain {
    incr axil_x [lindex $flop 0]
}
set axil_x [expr {$axil_x / max(1, [llength $axil_chain])}]
set nearest 0
set best 1e18
for {set position 0} {$position < $chains} {incr position} {
    set distance [expr {abs([lindex $pins $position 0] - $axil_x)}]
    if {$distance < $best} {
        set best $distance
        set nearest $position
    }
}
set assignment [dict create [lindex $pins $nearest 1] [list axil_clk $axil_chain]]
set band 0
for {set position 0} {$position < $chains} {incr position} {
    if {$position == $nearest} {
        continue
    }
    dict set assignment [lindex $pins $position 1] [list clk [lindex $ordered $band]]
    incr band
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {index entry} $assignment {
    lassign $entry root chain
    set chain [scan_safe_end $chain $root]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out_term [$block findBTerm "scan_out\[$index\]"]
    set scan_out [$scan_out_term getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: scan port $index has no net"
    }

    set previous $scan_in
    foreach flop $chain {
        set inst [lindex $flop 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is driven by a tie until now; a buffer at the pin takes over
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    set pin_box [$scan_out_term getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - [$buffer_master getWidth] / 2}] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d %-8s %5d flops" $index $root [llength $chain]]
}
