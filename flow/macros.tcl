source [file join [file dirname [info script]] macro_orientation.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# macros by name
set lanes {}
set leaf_windows {}
set buffer_slices {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram7_64x256"} {
        set window_master $master
        if {[regexp {^(.*u_lane)/u_window_([ab])/u_ram$} $name -> lane side]} {
            regexp {([0-9]+)\D*$} $lane -> index
            dict set lanes $index $side $inst
            continue
        }
        if {[regexp {u_compactor/u_window_([ab])/u_ram$} $name -> side]} {
            dict set leaf_windows $side $inst
            continue
        }
    }
    if {[$master getName] eq "fakeregfile_64x64"} {
        set buffer_master $master
        if {[regexp {u_(data|side)_buffer/u_bank([01])_slice([0-9]+)/u_ram$} $name -> buffer bank slice]} {
            dict set buffer_slices $buffer $slice $bank $inst
            continue
        }
    }
    error "macros: $name ([$master getName]) has no place in the floorplan"
}

set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_height [expr {double([$window_master getHeight]) / $dbu}]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# Locations are core-relative lower-left corners in um. The y grid of 2.16 um
# is where the rows (0.27) meet the M4 tracks (0.048) of the macro pins, so
# place_macro keeps the location.
proc place_on_grid {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] / double($dbu) + floor($x / 0.054 + 1e-6) * 0.054}]
    set y [expr {[$core yMin] / double($dbu) + floor($y / 2.16 + 1e-6) * 2.16}]
    set orientation [ncs_orientation [$inst getName]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts [format "macro %-48s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# lane rows
# Lane 0 is north and the outer rows are flush with the core edge. Window A
# has its pins east and window B its pins west, across the lane's channel.
set ingest_band 25.0
set lane_channel 30.0
set lane_count [dict size $lanes]
set row_pitch [expr {($core_height - $window_height) / max(1, $lane_count - 1)}]
set lane_b_x [expr {$ingest_band + $window_width + $lane_channel}]
foreach index [lsort -integer [dict keys $lanes]] {
    set row_y [expr {$core_height - $window_height - $index * $row_pitch}]
    place_on_grid [dict get $lanes $index a] $ingest_band $row_y
    place_on_grid [dict get $lanes $index b] $lane_b_x $row_y
}

# leaf windows
# Stacked in the middle band south, level with the two southern lane rows,
# backs to the last lane and pins east to the compactor.
set leaf_x [expr {$lane_b_x + $window_width + 5.0}]
place_on_grid [dict get $leaf_windows a] $leaf_x 0.0
place_on_grid [dict get $leaf_windows b] $leaf_x $row_pitch

# data and side buffers
# Two columns at the east band, bank 0 with its pins east and bank 1 with its
# pins west across the read-select channel. The data buffer's four slices
# are stacked from the north edge and the side buffer's two below them.
set packer_band 14.0
set buffer_channel 20.0
set bank1_x [expr {$core_width - $packer_band - $buffer_width}]
set bank0_x [expr {$bank1_x - $buffer_channel - $buffer_width}]
set stack {}
foreach buffer {data side} {
    foreach slice [lsort -integer [dict keys [dict get $buffer_slices $buffer]]] {
        lappend stack [dict get $buffer_slices $buffer $slice]
    }
}
set stack_gap [expr {($core_height - [llength $stack] * $buffer_height) / ([llength $stack] - 1)}]
if {$stack_gap < 2.16} {
    error "macros: the buffer stack needs [format %.1f [expr {[llength $stack] * $buffer_height + 2.16 * ([llength $stack] - 1)}]] um of core height"
}
set level 0
foreach slice $stack {
    set slice_y [expr {$core_height - ($level + 1) * $buffer_height - $level * $stack_gap}]
    place_on_grid [dict get $slice 0] $bank0_x $slice_y
    place_on_grid [dict get $slice 1] $bank1_x $slice_y
    incr level
}

# blockages
# Soft blockages keep global placement out of a 3 um strip beyond each pin
# edge, which the hold buffers of the macro inputs fill later, and out of
# gaps under 10 um between macros or to the core edge, which only wires
# should use.
set halo $::env(MACRO_ROWS_HALO_X)
set pin_strip 3.0
set narrow_gap 10.0
set boxes {}
set soft {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    lappend boxes [list $x1 $y1 $x2 $y2]
    set core_x1 [expr {double([$core xMin]) / $dbu}]
    set core_y1 [expr {double([$core yMin]) / $dbu}]
    set core_x2 [expr {double([$core xMax]) / $dbu}]
    set core_y2 [expr {double([$core yMax]) / $dbu}]
    if {$y1 - $core_y1 > 0 && $y1 - $core_y1 < $narrow_gap} {
        lappend soft [list $x1 $core_y1 $x2 $y1]
    }
    if {$core_y2 - $y2 > 0 && $core_y2 - $y2 < $narrow_gap} {
        lappend soft [list $x1 $y2 $x2 $core_y2]
    }
    if {$x1 - $core_x1 > 0 && $x1 - $core_x1 < $narrow_gap} {
        lappend soft [list $core_x1 $y1 $x1 $y2]
    }
    if {$core_x2 - $x2 > 0 && $core_x2 - $x2 < $narrow_gap} {
        lappend soft [list $x2 $y1 $core_x2 $y2]
    }
    if {[$inst getOrient] eq "MY"} {
        lappend soft [list $x2 $y1 [expr {$x2 + $halo + $pin_strip}] $y2]
    } else {
        lappend soft [list [expr {$x1 - $halo - $pin_strip}] $y1 $x1 $y2]
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first ax1 ay1 ax2 ay2
        lassign $second bx1 by1 bx2 by2
        set gap_x [expr {$bx1 - $ax2}]
        set gap_y [expr {$by1 - $ay2}]
        if {$gap_x > 0 && $gap_x < $narrow_gap && min($ay2, $by2) > max($ay1, $by1)} {
            lappend soft [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        }
        if {$gap_y > 0 && $gap_y < $narrow_gap && min($ax2, $bx2) > max($ax1, $bx1)} {
            lappend soft [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
        }
    }
}
foreach box $soft {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
puts "macros: [llength $boxes] placed, [llength $soft] soft blockages"
