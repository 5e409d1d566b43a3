# placement view, instances coloured by module
# With NCS_VIEW=routed, signal wires are drawn over the instances and the
# supply nets are left out.
gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false

# routed view
if {[info exists ::env(NCS_VIEW)] && $::env(NCS_VIEW) eq "routed"} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer {M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 400.0}] $::env(NCS_PNG)
