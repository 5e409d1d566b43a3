# macro clock pins off the tree
# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off before it runs and hung on an upper level of the
# register tree afterwards (macro_clock_attach.tcl).
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set ::ncs_macro_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set clock_net 0
        foreach bterm [$net getBTerms] {
            if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
                set clock_net 1
            }
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set clock_net 1
            }
        }
        if {$clock_net} {
            dict lappend ::ncs_macro_clocks [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}
set detached 0
dict for {net pins} $::ncs_macro_clocks {
    incr detached [llength $pins]
}
puts "macro_clock_detach: $detached macro clock pins on [dict size $::ncs_macro_clocks] nets"
