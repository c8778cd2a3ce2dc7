# Routed block picture

source $::env(FLOW_SCRIPTS)/common.tcl
set name [file rootname [file tail $::env(PICTURE_DB)]]
read_db $::env(PICTURE_DB)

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

gui::show "draw $results/$name.png" false
if {![file exists $results/$name.png]} {
    error "no picture written"
}
progress "wrote $name.png"

# dump the cell area per 2 um bin and the macros for the small picture
set block [ord::get_db_block]
set units [$block getDefUnits]
set bin [expr {2 * $units}]
set die [$block getDieArea]
array set area {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {u_bank_([a-z][0-9])} [$inst getName] -> bank
        lappend macros [list $bank [$inst getBBox]]
        continue
    }
    if {[$master isFiller] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $bin}]} {$column * $bin < $x1} {incr column} {
        for {set row [expr {$y0 / $bin}]} {$row * $bin < $y1} {incr row} {
            set width [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
            set height [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
            set key $column,$row
            if {![info exists area($key)]} {
                set area($key) 0
            }
            set area($key) [expr {$area($key) + double($width) * $height}]
        }
    }
}
set dump [open $results/${name}_density.txt w]
puts $dump "die [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]"
foreach key [lsort -dictionary [array names area]] {
    lassign [split $key ,] column row
    puts $dump [format "bin %d %d %.4f" $column $row [expr {$area($key) / (double($bin) * $bin)}]]
}
foreach macro $macros {
    lassign $macro bank box
    puts $dump [format "macro %s %.3f %.3f %.3f %.3f" $bank [expr {double([$box xMin]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $dump
progress "wrote ${name}_density.txt"
