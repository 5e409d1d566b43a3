# usage: NCS_DB=X.odb [NCS_SPEF=X.spef] openroad -no_init -no_splash -exit scripts/rebank_slack.tcl

# slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach file [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $::env(NCS_DB)

# parasitics
# The SDC goes after the wires, because its reference pins are picked on them.
if {[info exists ::env(NCS_SPEF)] && $::env(NCS_SPEF) ne ""} {
    read_spef $::env(NCS_SPEF)
    set parasitics "SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# worst read path of each rebanked macro
set macros [get_cells -hier * -filter "ref_name == fakeregfile_64x64"]
if {[llength $macros] != 12} {
    error "rebank_slack: [llength $macros] fakeregfile_64x64 instances, 12 expected"
}
set names {}
foreach macro $macros {
    lappend names [get_full_name $macro]
}
foreach macro [lsort $names] {
    set path [find_timing_paths -from [get_cells $macro] -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "rebank_slack: no timed read path from $macro"
    }
    set slack [expr {[get_property $path slack]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "rebank_slack: %-40s %8.1f ps  %s (%s)" $macro $slack $endpoint $parasitics]
}
