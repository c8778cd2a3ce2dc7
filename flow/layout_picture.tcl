# Routed block picture

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $results/6_final.odb

# every layer, macros and cells, without fill and the track blockages
proc draw {file} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.15 $file
}

gui::show "draw $results/6_final.png" false
if {![file exists $results/6_final.png]} {
    error "no picture written"
}
progress "wrote 6_final.png"
