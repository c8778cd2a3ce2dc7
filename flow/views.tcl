# Hand-off netlist, parasitics and abstract

source $::env(FLOW_SCRIPTS)/common.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
read_db $::env(VIEWS_FROM).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# netlist without the cells that have no signal pin
set physical {}
set counts {cells 0 macros 0 physical 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {![dict exists $physical $name]} {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        dict set physical $name [expr {!$signal}]
    }
    dict incr counts [expr {[dict get $physical $name] ? "physical" : "cells"}]
}
set removed [dict keys [dict filter $physical value 1]]
write_verilog -remove_cells $removed $views/rfe.v
progress "wrote rfe.v: [dict get $counts cells] cells and [dict get $counts macros] macros,\
    [dict get $counts physical] cells without a signal pin left out ([join [lsort $removed] {, }])"

# abstract with whole layers obstructed, pins as they are
write_abstract_lef -bloat_occupied_layers $work/rfe_stock.lef

# pin shapes by layer
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Return the parts of each rectangle that lie outside every cut.
proc subtract {rects cuts} {
    foreach cut $cuts {
        lassign $cut cx1 cy1 cx2 cy2
        set kept {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend kept $rect
                continue
            }
            if {$cx1 > $x1} { lappend kept [list $x1 $y1 $cx1 $y2] }
            if {$cx2 < $x2} { lappend kept [list $cx2 $y1 $x2 $y2] }
            set left [expr {max($x1, $cx1)}]
            set right [expr {min($x2, $cx2)}]
            if {$cy1 > $y1} { lappend kept [list $left $y1 $right $cy1] }
            if {$cy2 < $y2} { lappend kept [list $left $cy2 $right $y2] }
        }
        set rects $kept
    }
    return $rects
}

# M7 outside the reserved tracks
# The strips end where a minimum-width wire on a reserved track would need its spacing, so
# each strip covers exactly the two unreserved tracks between a pair of reserved ones.
set m7 [$tech findLayer M7]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$index % $::env(M7_RESERVED_EVERY) == $::env(M7_RESERVED_FIRST)} {
        lappend reserved $x
    }
    incr index
}
set strips {}
set left [$die xMin]
foreach x [concat $reserved [expr {[$die xMax] + $clearance}]] {
    if {$x - $clearance - $left >= [$m7 getWidth]} {
        lappend strips [list $left [$die yMin] [expr {$x - $clearance}] [$die yMax]]
    }
    set left [expr {$x + $clearance}]
}

# obstructions of each routing layer that the block uses
# Pins keep one routing pitch of open metal around them, because an obstruction that reaches
# a pin leaves the top's router no access point on it.
set stock [open $work/rfe_stock.lef]
set lef [split [read $stock] "\n"]
close $stock
set start [lsearch -exact $lef "  OBS"]
set end [lsearch -exact -start $start $lef "  END"]
set obstructions [list "  OBS"]
foreach line [lrange $lef $start+1 $end-1] {
    if {![regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        continue
    }
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set region [expr {$layer eq $m7 ? $strips : [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]}]
    set pitch [$layer getPitch]
    set cuts {}
    if {[dict exists $pins $name]} {
        foreach box [dict get $pins $name] {
            lassign $box x1 y1 x2 y2
            lappend cuts [list [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]]
        }
    }
    set rects [subtract $region $cuts]
    lappend obstructions "    LAYER $name ;"
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
    progress "obstruction on $name: [llength $rects] rectangles around [llength $cuts] pin shapes"
}
lappend obstructions "  END"
set out [open $views/rfe.lef w]
puts $out [join [concat [lrange $lef 0 $start-1] $obstructions [lrange $lef $end+1 end]] "\n"]
close $out
progress "wrote rfe.lef, [llength $strips] M7 strips between [llength $reserved] reserved tracks"

# parasitics
# Extract after the other views are written, because extraction changes the wires of the
# database in memory. The kit's rules hold a single corner, so every timing view reads this SPEF.
file delete $views/rfe.spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 rcx_patterns
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/rfe.spef
} else {
    read_libraries
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $views/rfe.spef
}

# stop if nothing was written, as write_spef only warns when extraction found no wires
if {![file exists $views/rfe.spef] || [file size $views/rfe.spef] == 0} {
    error "no parasitics written to rfe.spef"
}
progress "wrote rfe.spef, [expr {$::env(VIEWS_PARASITICS) eq "extract" ? "extracted" : "estimated from placement"}]"
