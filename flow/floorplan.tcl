# Floorplan

source $::env(FLOW_SCRIPTS)/common.tcl
load_stage $results/1_synth.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# separate the synthesized tie cells
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout [get_lib_pins */$tie]
}

# Remove the buffer trees that synthesis built without positions: ABC's fanout buffers go in
# before any cell has a place, and placement's electrical repair builds them again from the placed
# loads. The buffers that drive a port stay, so that no two ports share a net.
set synthesized_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    set drives_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            set drives_port 1
        }
    }
    if {!$drives_port} {
        lappend synthesized_buffers [$inst getName]
    }
}
# remove_buffers with no names would take every buffer, those on ports too
if {[llength $synthesized_buffers]} {
    remove_buffers {*}$synthesized_buffers
}
progress "removed [llength $synthesized_buffers] synthesized buffers that drive no port,\
    [llength [$block getInsts]] instances left"

# size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]

# Make the die the 3:2 rectangle, with the core inside it at an even margin. The die width solves
# (width - 2 margin) (ratio width - 2 margin) = core area, then the core snaps to sites and rows.
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT)
set sum [expr {2 * ($ratio + 1) * $margin}]
set die_width [expr {($sum + sqrt($sum * $sum - 4 * $ratio * (4 * $margin * $margin - $core_target))) / (2 * $ratio)}]
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($ratio * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
progress [format "die for 50%% of this netlist: %.3f x %.3f um" $die_width $die_height]

# keep the frozen die
if {[info exists ::env(DIE_FROZEN)] && $::env(DIE_FROZEN) ne ""} {
    lassign $::env(DIE_FROZEN) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    progress [format "die frozen at %.3f x %.3f um" $die_width $die_height]
}
progress [format "cells %.1f um2, macros %.1f um2, %d instances" $cell_area $macro_area [llength [$block getInsts]]]
progress [format "core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
write_db $results/2_1_floorplan.odb
progress "wrote 2_1_floorplan.odb"

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
write_db $results/2_2_scan.odb
progress "wrote 2_2_scan.odb"

# taps and power grid
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)
source $::env(FLOW_SCRIPTS)/pdn.tcl
require_supplies unplaced

# Block the reserved tracks after the grid, because pdngen stops (PDN-0179) when a blockage
# stands at minimum spacing beside an M7 strap. The straps were placed off those tracks.
source $::env(FLOW_SCRIPTS)/reserve_m7.tcl
write_db $results/2_floorplan.odb
progress "wrote 2_floorplan.odb"
