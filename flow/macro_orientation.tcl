# macro orientation by instance name
# Every signal pin of both SRAM masters is on the west edge, so MY turns the
# pins east. The first pattern that matches wins.
set ::ncs_macro_orientation {
    {u_compactor/u_window_[ab]/u_ram$}   MY
    {u_window_a/u_ram$}                  MY
    {u_window_b/u_ram$}                  R0
    {u_bank0_slice[0-9]+/u_ram$}         MY
    {u_bank1_slice[0-9]+/u_ram$}         R0
}

proc ncs_orientation {name} {
    foreach {pattern orientation} $::ncs_macro_orientation {
        if {[regexp $pattern $name]} {
            return $orientation
        }
    }
    error "no orientation rule for macro $name"
}
