# clk registers at the ports against the mean
# The tree builder balances the gated groups against each other with chains
# of delay buffers above their gates, and its estimate left the output group
# (packer, side writer, buffers) about 80 ps after the mean, with port
# registers up to 164 ps late in the routed run against 50 allowed. Buffers
# are taken out of the lowest chain above the late port registers until the
# latest is near the mean, as long as no port register below that chain
# comes earlier than the limit.
set ::ncs_port_limit 30e-12
set ::ncs_port_aim 10e-12

source [file join [file dirname [info script]] clock_tree.tcl]

proc ncs_remove_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

set port_cells [ncs_port_registers]
puts "port_clock: [dict size $port_cells] port registers"
set removed 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]

    # port registers by the lowest chain above them
    set late 0
    set earliest 0.0
    set latest 0.0
    set chains {}
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $port_cells [$inst getName]]} {
            continue
        }
        set offset [expr {[dict get $corners slow] - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest [expr {max($latest, $offset)}]
        if {$offset > $::ncs_port_limit} {
            incr late
        }
        # the three buffers next to the clock port serve every register
        set chain {}
        foreach entry [lrange [ncs_clock_ancestors [$inst findITerm CLK]] 0 end-3] {
            lassign $entry buffer single
            if {$single} {
                lappend chain $buffer
            } elseif {[llength $chain]} {
                break
            }
        }
        if {![llength $chain]} {
            continue
        }
        set key [[lindex $chain 0] getName]
        if {![dict exists $chains $key]} {
            dict set chains $key [list $chain $offset $offset]
        }
        lassign [dict get $chains $key] chain low high
        dict set chains $key [list $chain [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
    }
    puts [format "port_clock: round %d, %d of %d port registers late, %.1f to %.1f ps from the mean %.1f ps" \
        $round $late [dict size $port_cells] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$mean * 1e12}]]
    if {$late == 0} {
        break
    }

    # shorten each late chain, with delays read before any change
    set plans {}
    dict for {key entry} $chains {
        lassign $entry chain low high
        if {$high <= $::ncs_port_limit} {
            continue
        }
        set delays {}
        foreach buffer $chain {
            lappend delays [expr {[ncs_pin_arrival $buffer Y] - [ncs_pin_arrival $buffer A]}]
        }
        lappend plans [list $key $chain $delays $low $high]
    }
    set taken 0
    foreach plan $plans {
        lassign $plan key chain delays low high
        set wanted [expr {min($high - $::ncs_port_aim, $low + $::ncs_port_limit - 5e-12)}]
        set saved 0.0
        foreach buffer $chain delay $delays {
            if {$saved + 0.5 * $delay > $wanted} {
                break
            }
            set saved [expr {$saved + $delay}]
            ncs_remove_buffer $buffer
            incr taken
        }
        puts [format "port_clock: chain at %s, port registers %.1f to %.1f ps, %.1f ps taken out" \
            $key [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$saved * 1e12}]]
    }
    incr removed $taken
    if {$taken == 0} {
        break
    }
}
puts "port_clock: $removed delay buffers removed"
