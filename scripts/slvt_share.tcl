# usage: NCS_DB=X.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
read_db $::env(NCS_DB)
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FIGURE slvt_share_pct none: FAIL, no standard cells in $::env(NCS_DB)"
    exit 1
}

# the specification's limit, at most 35% of the cells
set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= 35.0}]
puts [format "FIGURE slvt_share_pct %.2f (at most 35.0), %d of %d cells: %s" $share $slvt $cells [expr {$passed ? "pass" : "FAIL"}]]
if {!$passed} {
    exit 1
}
