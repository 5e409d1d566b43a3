# usage: NCS_DB=X.odb openroad -no_init -no_splash -exit scripts/utilization.tcl
read_db $::env(NCS_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    puts "FIGURE utilization_pct none: FAIL, $::env(NCS_DB) has no core area"
    exit 1
}

# cells, taps and macros over the core
# Filler and decap cells are left out because the fill step places both.
set used 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    incr counted
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]

# the specification's 53% and 1.4:1, within 52.0 to 54.0% and 1%
set passed [expr {$counted > 0 && $utilization >= 52.0 && $utilization <= 54.0 && abs($aspect / 1.4 - 1.0) <= 0.01}]
set microns [$block getDbUnitsPerMicron]
puts [format "FIGURE utilization_pct %.2f (52.0 to 54.0), core %.3f:1 (1.386 to 1.414), %.1f x %.1f um, %d instances: %s" \
    $utilization $aspect [expr {double([$core dx]) / $microns}] [expr {double([$core dy]) / $microns}] $counted \
    [expr {$passed ? "pass" : "FAIL"}]]
if {!$passed} {
    exit 1
}
