# clock tree queries shared by the tree's and the ECO's hooks

# port registers, through the logic between them and the ports
proc ncs_is_register {inst} {
    return [regexp {DFF|^SDF} [[$inst getMaster] getName]]
}

proc ncs_port_registers {} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set forward {}
    set backward {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [$port getName] in {scan_en rst_n axil_rst_n clk axil_clk}} {
            continue
        }
        if {[$port getIoType] eq "INPUT"} {
            lappend forward [$port getNet]
        } else {
            lappend backward [$port getNet]
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {[ncs_is_register $inst]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend forward [$output getNet]
                    }
                }
            }
        }
    }
    set visited {}
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            if {[ncs_is_register $inst]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend backward [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc ncs_clock_ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set single [expr {[$net getITermCount] == 2 && [string match BUF* [[$inst getMaster] getName]]}]
        lappend found [list $inst $single]
        set net [$input getNet]
    }
    return $found
}

proc ncs_pin_arrival {inst pin_name} {
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL"} {
        error "no timing pin [$inst getName]/$pin_name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict get $times clk slow]
}

# the clock net below a register's nearest gate, or the root net
proc ncs_tree_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL"} {
            return $net
        }
        set net $above
    }
    return $net
}

# buffers in the tree below a net
proc ncs_tree_buffers {root} {
    set found {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend found $inst
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

