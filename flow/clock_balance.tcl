# axil_clk against clk
# The control tree is three levels deep and the core tree about eight, so
# the axil_clk registers are clocked some 360 ps before the clk registers
# that they exchange data with. A chain of buffers at the axil_clk root
# brings its mean arrival at SS to the mean of clk.
# The hook runs inside a procedure, so the chain's state is global.
set block [ord::get_db_block]
set port [$block findBTerm axil_clk]
set pin_box [$port getBBox]
set ::ncs_chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::ncs_chain_end [$port getNet]
set ::ncs_chain_length 0
set ::ncs_chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set ::ncs_chain_y [expr {[[$block getCoreArea] yMax] - 2000}]

proc ncs_lengthen_chain {count} {
    set block [ord::get_db_block]
    for {set step 0} {$step < $count} {incr step} {
        set loads {}
        foreach iterm [$::ncs_chain_end getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block $::ncs_chain_master "axil_clk_delay_$::ncs_chain_length"]
        set net [odb::dbNet_create $block "axil_clk_delayed_$::ncs_chain_length"]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $::ncs_chain_end
        [$buffer findITerm Y] connect $net
        $buffer setLocation $::ncs_chain_x $::ncs_chain_y
        $buffer setPlacementStatus PLACED
        set ::ncs_chain_end $net
        incr ::ncs_chain_length
    }
}

proc ncs_arrival_gap {} {
    estimate_parasitics -placement
    return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
}

set gap [ncs_arrival_gap]
puts [format "clock_balance: axil_clk %.1f ps before clk" $gap]
if {$gap > 20.0} {
    set trial [expr {int($gap / 30.0)}]
    ncs_lengthen_chain $trial
    set after [ncs_arrival_gap]
    set per_stage [expr {($gap - $after) / $trial}]
    if {$per_stage > 1.0 && $after > 0.5 * $per_stage} {
        ncs_lengthen_chain [expr {int($after / $per_stage + 0.5)}]
        set after [ncs_arrival_gap]
    }
    puts [format "clock_balance: %d buffers, %.1f ps each, axil_clk now %.1f ps before clk" $::ncs_chain_length $per_stage $after]
}
