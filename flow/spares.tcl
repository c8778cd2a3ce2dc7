# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# logic cells as global placement left them
proc is_logic_cell {inst} {
    set type [[$inst getMaster] getType]
    expr {$type ni {BLOCK CORE_WELLTAP CORE_SPACER} && ![string match spare_* [$inst getName]]}
}

# a cell's centre from the core's corner, in database units
proc cell_centre {inst} {
    global core
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}] [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
}

# Bin the logic cells on a 5 um grid. A bin that holds a cell is a place that a cluster must
# reach, and a place where a cluster may stand.
set bin [expr {5.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $bin))}]
set occupied {}
set logic_cells 0
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
        continue
    }
    incr logic_cells
    lassign [cell_centre $inst] x y
    set column [expr {int($x / $bin)}]
    set row [expr {int($y / $bin)}]
    dict set occupied [expr {$row * $columns + $column}] 1
}
set bins {}
foreach key [lsort -integer [dict keys $occupied]] {
    lappend bins [list [expr {($key % $columns + 0.5) * 5.0}] [expr {($key / $columns + 0.5) * 5.0}]]
}
progress "[llength $bins] occupied 5 um bins from $logic_cells logic cells"

# the cluster count from the planned share of spares
set kinds {}
set spares_per_cluster 0
foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] base count
    lappend kinds $base $count
    incr spares_per_cluster $count
}
set cluster_count [expr {int(ceil($logic_cells * $::env(SPARE_SHARE_PLANNED) / double($spares_per_cluster)))}]

# Seed one cluster at each control unit, at the occupied bin nearest its cells' centre, because
# these units take most of the fixes that a metal-only change makes.
proc nearest_bin {x y} {
    global bins
    set best 0
    set best_distance Inf
    set index 0
    foreach point $bins {
        lassign $point bin_x bin_y
        set distance [expr {hypot($bin_x - $x, $bin_y - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set centres {}
foreach unit {u_handoff u_engine.u_sequencer u_ring.u_registers u_peak u_capture} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [is_logic_cell $inst]} {
            lassign [cell_centre $inst] cell_x cell_y
            set x [expr {$x + $cell_x / $dbu}]
            set y [expr {$y + $cell_y / $dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "no logic cell of $unit found for its spare cluster"
    }
    lappend centres [lindex $bins [nearest_bin [expr {$x / $count}] [expr {$y / $count}]]]
    progress "  seeded a cluster at $unit ($count cells)"
}

# Add the rest one at a time at the bin farthest from every cluster so far, which spreads them
# over the cells wherever the macros leave room.
set reach {}
foreach point $bins {
    lassign $point x y
    set distance Inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
    }
    lappend reach $distance
}
while {[llength $centres] < $cluster_count} {
    set farthest 0
    set index 0
    foreach distance $reach {
        if {$distance > [lindex $reach $farthest]} {
            set farthest $index
        }
        incr index
    }
    set centre [lindex $bins $farthest]
    lappend centres $centre
    lassign $centre centre_x centre_y
    set updated {}
    foreach point $bins distance $reach {
        lassign $point x y
        lappend updated [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
    }
    set reach $updated
}
set largest 0.0
foreach distance $reach {
    set largest [expr {max($largest, $distance)}]
}
progress "[llength $centres] clusters, every occupied bin within [format %.1f $largest] um of one"

# Build each cluster in two rows around its centre, with one tie cell that holds every spare
# input at 0. Outputs stay open until a metal-only change uses them. Detailed placement
# legalizes the cells with the rest, and dont_touch keeps repair and resizing off them.
set tie_master [$db findMaster $::env(SPARE_TIE)_ASAP7_75t_L]
set row_height [[$db findMaster INVx2_ASAP7_75t_L] getHeight]
set cluster 0
set created 0
set spare_cells {}
set spare_nets {}
foreach centre $centres {
    set prefix spare_[format %02d $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    $tie_net setSigType SIGNAL
    set cells {}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_$::env(SPARE_TIE)_0]
    [$tie findITerm L] connect $tie_net
    lappend cells $tie
    foreach {base count} $kinds {
        set master [$db findMaster ${base}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "no master ${base}_ASAP7_75t_L for the spare clusters"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${base}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
            incr created
        }
    }

    # two rows, the wider half of the cells below
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    lassign $centre centre_x centre_y
    set x0 [expr {[$core xMin] + round($centre_x * $dbu) - $width / 4}]
    set x $x0
    set y [expr {[$core yMin] + round($centre_y * $dbu) - $row_height}]
    set placed 0
    foreach inst $cells {
        if {$placed >= $width / 2 && $y < [$core yMin] + round($centre_y * $dbu)} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        set cell_x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set cell_y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        incr x [[$inst getMaster] getWidth]
        incr placed [[$inst getMaster] getWidth]
    }
    lappend spare_nets $tie_net
    incr cluster
}

# Connect the supplies first, because global_connect passes over dont_touch cells.
global_connect
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
progress "placed $created spare cells in $cluster clusters, [format %.2f [expr {100.0 * $created / $logic_cells}]]% of the logic cells"
