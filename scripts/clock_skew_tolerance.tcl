# usage: NCS_DB=X.odb [NCS_SPEF=X.spef] NCS_CORNER=SS|FF openroad -no_init -no_splash -exit scripts/clock_skew_tolerance.tcl

set corner $::env(NCS_CORNER)
if {$corner ni {SS FF}} {
    error "clock_skew_tolerance: NCS_CORNER is $corner, not SS or FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(NCS_DB)

# parasitics
if {[info exists ::env(NCS_SPEF)] && $::env(NCS_SPEF) ne ""} {
    read_spef $::env(NCS_SPEF)
    set parasitics "SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # clock nets on M5, as the flow estimates them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# worst slack between the clocks
proc worst {from to kind} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
        error "clock_skew_tolerance: no $kind path from $from to $to"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

foreach {from to} {axil_clk clk clk axil_clk} {
    foreach kind {max min} {
        lassign [worst $from $to $kind] slack endpoint
        set slacks($from,$to,$kind) $slack
        puts [format "clock_skew_tolerance: %s %s to %s %s slack %.1f ps at %s" $corner $from $to \
            [expr {$kind eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
}

# axil_clk late at its pin takes from axil_clk-to-clk setup and clk-to-axil_clk hold, early from the other two
set late [expr {min($slacks(axil_clk,clk,max), $slacks(clk,axil_clk,min))}]
set early [expr {min($slacks(clk,axil_clk,max), $slacks(axil_clk,clk,min))}]
puts [format "clock_skew_tolerance: %s (%s) axil_clk may arrive %.1f ps after clk and %.1f ps before it" \
    $corner $parasitics $late $early]
