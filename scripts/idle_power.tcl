# usage: NCS_DB=X.odb NCS_SDC=X.sdc [NCS_SPEF=X.spef] NCS_IDLE_VCD=X.vcd NCS_LOAD_VCD=X.vcd
#        NCS_SCOPE=ncs_power_replay/dut openroad -no_init -no_splash -exit scripts/idle_power.tcl

# typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
        OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(NCS_DB)
read_sdc $::env(NCS_SDC)

# parasitics
# Without the flow's SPEF the wires are estimated from placement.
if {[info exists ::env(NCS_SPEF)] && $::env(NCS_SPEF) ne ""} {
    read_spef $::env(NCS_SPEF)
    set parasitics "SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# standard-cell power of one run, and the share of pins that it annotated
proc cell_power {vcd} {
    read_vcd -scope $::env(NCS_SCOPE) $vcd
    set file [file rootname $vcd].power.json
    report_power -digits 6 -format json > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach group {Macro Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $text -> value($group)]} {
            error "idle_power: no $group total in $file"
        }
    }

    set file [file rootname $vcd].annotation.txt
    report_activity_annotation > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set annotated 0
    set unannotated 0
    regexp -line {^\s*vcd\s+(\d+)} $text -> annotated
    regexp -line {^\s*unannotated\s+(\d+)} $text -> unannotated
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    return [list [expr {$value(Total) - $value(Macro)}] $share]
}

lassign [cell_power $::env(NCS_IDLE_VCD)] idle idle_annotated
lassign [cell_power $::env(NCS_LOAD_VCD)] load load_annotated
set ratio [expr {$load > 0 ? 100.0 * $idle / $load : 1e9}]

# the specification's limit, at most 15% of full load
set passed [expr {$ratio <= 15.0 && $idle_annotated >= 95.0 && $load_annotated >= 95.0}]
puts [format "FIGURE idle_power_pct %.2f (at most 15.0), idle %.3f mW, full load %.3f mW of standard cells, TT, %s, pins annotated %.1f%% and %.1f%%: %s" \
    $ratio [expr {$idle * 1e3}] [expr {$load * 1e3}] $parasitics $idle_annotated $load_annotated [expr {$passed ? "pass" : "FAIL"}]]
if {!$passed} {
    exit 1
}
