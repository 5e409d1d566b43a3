# usage: NCS_DB=PLACED.odb [NCS_CONFIG=config.mk] openroad -no_init -exit scripts/floorplan_rules.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow macro_orientation.tcl]
set config_file [expr {[info exists ::env(NCS_CONFIG)] ? $::env(NCS_CONFIG) : [file join $root flow config.mk]}]
read_db $::env(NCS_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc rule {name passed figure} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# flow settings
set settings {}
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(\S.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
rule utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "%.1f%% of %.0f um2 core (53 +- 2)" $utilization $core_area]

# core shape
set aspect [expr {double([$core dx]) / [$core dy]}]
rule aspect_ratio [expr {abs($aspect - 1.4) <= 0.01}] \
    [format "%.3f:1, %.2f x %.2f um (1.4 +- 0.01)" $aspect [microns [$core dx]] [microns [$core dy]]]

# macros
# Each lies in the core on the site and row grid, in the orientation of the
# floorplan script, with its keep-out free of other macros and of rows, and a
# soft blockage along its pin edge. Cells are not tested against the keep-out
# because global placement has not legalized them yet.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}

proc overlaps {a_x1 a_y1 a_x2 a_y2 box} {
    return [expr {$a_x1 < [$box xMax] && [$box xMin] < $a_x2 && $a_y1 < [$box yMax] && [$box yMin] < $a_y2}]
}

set misplaced {}
set turned {}
set crowded {}
set unguarded {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0
        || ![$macro isFixed]} {
        lappend misplaced $name
    }
    if {[$macro getOrient] ne [ncs_orientation $name]} {
        lappend turned "$name [$macro getOrient]"
    }

    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach other $macros {
        if {$other ne $macro && [overlaps $x1 $y1 $x2 $y2 [$other getBBox]]} {
            lappend crowded "$name [$other getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps $x1 $y1 $x2 $y2 [$row getBBox]]} {
            lappend crowded "$name [$row getName]"
        }
    }

    if {[$macro getOrient] eq "MY"} {
        set edge_x [expr {[$box xMax] + $halo_x + 1}]
    } else {
        set edge_x [expr {[$box xMin] - $halo_x - 1}]
    }
    set guarded 0
    foreach blockage $soft {
        if {[overlaps $edge_x [$box yMin] [expr {$edge_x + 1}] [$box yMax] $blockage]} {
            set guarded 1
        }
    }
    if {!$guarded} {
        lappend unguarded $name
    }
}
rule macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros (20)"
rule macro_placement [expr {![llength $misplaced]}] "[llength $misplaced] off the core or grid or not fixed [lrange $misplaced 0 3]"
rule macro_orientation [expr {![llength $turned]}] "[llength $turned] turned from the floorplan script [lrange $turned 0 3]"
rule macro_keepout [expr {![llength $crowded]}] \
    [format "%d intrusions within %.2f x %.2f um of a macro %s" [llength $crowded] [microns $halo_x] [microns $halo_y] [lrange $crowded 0 3]]
rule macro_pin_strip [expr {![llength $unguarded]}] "[llength $unguarded] macros without a soft blockage at their pins [lrange $unguarded 0 3]"

# pins
# Each port lies on the edge of its prefix, on a layer from the pin placer's
# setting for that edge.
set die [$block getDieArea]
set sides {
    s_axis_    left
    m_axis_    right
    s_axil_    top
    clk        top
    axil_clk   top
    rst_n      top
    axil_rst_n top
    scan_      bottom
}
set edge_layers [dict create \
    left [dict get $settings IO_PLACER_H] right [dict get $settings IO_PLACER_H] \
    top [dict get $settings IO_PLACER_V] bottom [dict get $settings IO_PLACER_V]]
set stray {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {prefix edge} $sides {
        if {$name eq $prefix || ([string match *_ $prefix] && [string first $prefix $name] == 0)} {
            set side $edge
            break
        }
    }
    incr checked
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch -- $side {
                left   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                right  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                default { set on_edge 0 }
            }
            if {!$on_edge || $layer ni [dict get $edge_layers $side]} {
                lappend stray "$name $layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend stray "$name unplaced"
    }
}
rule pin_sides [expr {![llength $stray]}] "[llength $stray] of $checked ports off their edge or layer [lrange $stray 0 3]"

# routing layers
# Signals stay on M1 to M7 in the settings and in the database, and the
# supply pins are on M9.
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
set settings_ok [expr {$highest eq "M7" && [lsearch $layer_order $lowest] >= 0 && [lsearch $layer_order $lowest] <= 6}]
foreach key {IO_PLACER_H IO_PLACER_V} {
    foreach layer [dict get $settings $key] {
        if {[lsearch $layer_order $layer] > 6} {
            set settings_ok 0
        }
    }
}
set high_wires 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            if {[[odb::dbWirePathShape_layer_get $path_shape] getName] in {M8 M9}} {
                incr high_wires
            }
        }
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
rule signal_layers [expr {$settings_ok && $high_wires == 0}] \
    "signals $lowest to $highest, pins on [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V], $high_wires signal shapes on M8 or M9"
rule supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers] (M9)"

if {$failures} {
    puts "floorplan rules: $failures failed"
    exit 1
}
puts "floorplan rules: all passed"
