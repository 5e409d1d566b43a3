set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# input stream west, over the middle half of the edge
set low [expr {0.25 * $die_height}]
set high [expr {0.75 * $die_height}]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:$low-$high

# output stream east
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:$low-$high

# clocks and resets north, at the middle of the edge where the tree starts
set low [expr {0.5 * $die_width - 6.0}]
set high [expr {0.5 * $die_width + 6.0}]
set_io_pin_constraint -pin_names [port_names {clk axil_clk rst_n axil_rst_n}] -region top:$low-$high

# register port north, over the middle band
set low [expr {0.5 * $die_width + 6.0}]
set high [expr {0.78 * $die_width}]
set_io_pin_constraint -pin_names [port_names s_axil_*] -region top:$low-$high

# scan south
set low [expr {0.25 * $die_width}]
set high [expr {0.75 * $die_width}]
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:$low-$high
