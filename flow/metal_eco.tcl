# Metal-only ECO on spare cells

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/corners.tcl
set ::clock_tree_built 1
set start $::env(METAL_START)
set patch_file $::env(METAL_PATCH)

# load the base block with its own extraction
set sdc $::env(RFE_ROOT)/constraints/rfe_func.sdc
load_corners $start $sdc
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
}
read_constraints $sdc
report_corner_timing metal_before_func

# Find an instance or net by its netlist name. The database keeps some names with their
# brackets escaped.
proc find_object {kind name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "no [string tolower $kind] $name in the base block"
}

# STA pin of an instance pin. STA and the database escape brackets differently, so each
# spelling is tried.
proc sta_pin {inst pin} {
    set name [$inst getName]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
        set found [get_pins -quiet $candidate/$pin]
        if {[llength $found]} {
            return $found
        }
    }
    error "no STA pin for $name/$pin"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# worst slack through a list of pins at one corner, or "none"
proc worst_through {pins corner path_delay} {
    set ends [find_timing_paths -through $pins -path_delay $path_delay -corner $corner]
    if {![llength $ends]} {
        return none
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# read the patch
set patches [dict create]
set line_number 0
set input [open $patch_file]
while {[gets $input line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [split [regsub -all {\s+} [string trim $line] " "]]
    set number [lindex $fields 1]
    switch -- [lindex $fields 0] {
        patch {
            dict set patches $number function [lindex $fields 3]
            dict set patches $number register [lindex $fields 5]
            dict set patches $number cells {}
            dict set patches $number loads {}
        }
        signal {
            dict set patches $number signal [lindex $fields 2]
        }
        literal {
            dict set patches $number literal [lindex $fields 2]
        }
        cell {
            dict with patches $number {
                lappend cells [lrange $fields 3 end]
            }
        }
        load {
            dict with patches $number {
                lappend loads [lrange $fields 2 4]
            }
        }
        default {
            error "$patch_file:$line_number: unparsed line: $line"
        }
    }
}
close $input
if {![dict size $patches]} {
    error "$patch_file holds no patch"
}
progress "[dict size $patches] patches in [file tail $patch_file]"

# spare clusters and their free cells
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
if {![dict size $clusters]} {
    error "no spare_* instances in [file tail $start]"
}

# A spare is free while every input sits on its cluster's tie net and its output drives nothing.
proc is_free {inst tie} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Pick the free spares of one cluster for a list of cell types, or return nothing.
proc pick_spares {cluster types used} {
    global block clusters
    set tie [$block findNet spare_${cluster}_tie]
    if {$tie eq "NULL"} {
        return {}
    }
    set picked {}
    foreach type $types {
        set found ""
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
            if {[string match spare_${cluster}_${type}_* [$inst getName]] && [$inst getName] ni $used
                    && [$inst getName] ni $picked && [is_free $inst $tie]} {
                set found [$inst getName]
                break
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend picked $found
    }
    return $picked
}

# Move a pin to another net. Spares, their tie nets and some loads carry dont_touch, which
# refuses any new connection, so it is lifted for the edit and set again.
set touched [dict create]
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set locked [list]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend locked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    foreach object $locked {
        $object setDoNotTouch 1
    }
}

# timing of the loads to be moved, before the edit
set microns [expr {double([$block getDbUnitsPerMicron])}]
set paths $flow_dir/reports/metal_eco_paths.txt
file mkdir $flow_dir/reports
set report [open $paths w]
close $report
dict for {number patch} $patches {
    set pins {}
    foreach load [dict get $patch loads] {
        lassign $load net_name inst_name pin
        lappend pins [sta_pin [find_object Inst $inst_name] $pin]
    }
    dict set patches $number load_pins $pins
    dict set patches $number setup_before [worst_through $pins ss max]
    dict set patches $number hold_before [worst_through $pins ff min]
    report_checks -through $pins -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $paths
}

# Fold an OR with the cleared enable into a NAND2 that drives the patched signal. For n = !(a & b),
# n | !s equals !(a & s & b), so a spare NAND2 of b and (a & s) replaces the NOR2 and inverter,
# and the later of the two inputs passes one gate, as in the base. The enable goes on the input
# with more setup slack. Without it the NOR2 and inverter put 125 ps on the handoff controller's
# take, ahead of its 450 ps buffer tree (run metal-13-04).
dict for {number patch} $patches {
    if {[dict get $patch function] ne "n|!s"} {
        continue
    }
    set driver ""
    foreach iterm [[find_object Net [dict get $patch signal]] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match NAND2x* [[$driver getMaster] getName]]} {
        continue
    }
    set slack_a [get_property [sta_pin $driver A] slack_max]
    set slack_b [get_property [sta_pin $driver B] slack_max]
    set gated [expr {$slack_a >= $slack_b ? "A" : "B"}]
    set direct [expr {$gated eq "A" ? "B" : "A"}]
    set gated_net [[$driver findITerm $gated] getNet]
    set direct_net [[$driver findITerm $direct] getNet]
    set cells [list [list INVx2 A=[dict get $patch literal] Y=metal_eco_${number}_e] \
        [list AND2x2 A=[$gated_net getName] B=metal_eco_${number}_e Y=metal_eco_${number}_g] \
        [list NAND2x1 A=metal_eco_${number}_g B=[$direct_net getName] Y=metal_eco_${number}_y]]
    if {[lsearch -index 0 [dict get $patch loads] metal_eco_${number}_t] >= 0} {
        lappend cells [list NOR2x1 A=[dict get $patch signal] B=[dict get $patch literal] Y=metal_eco_${number}_t]
    }
    dict set patches $number cells $cells
    dict set patches $number base_nets [list [$gated_net getName] $gated_net [$direct_net getName] $direct_net]
    progress "patch $number: folded into a NAND2 like [$driver getName], the enable on its input $gated\
        (setup slack at SS: A $slack_a, B $slack_b)"
}

# Edit the netlist, patch by patch, from the nearest cluster with the spares free.
global_route -start_incremental
set used {}
set summary [open $flow_dir/reports/metal_eco.txt w]

# nearest cluster to a point that has every cell type of a list free
proc nearest_cluster {point_x point_y types} {
    global clusters used microns
    set nearest {}
    foreach cluster [lsort [dict keys $clusters]] {
        set picked [pick_spares $cluster $types $used]
        if {![llength $picked]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach inst [dict get $clusters $cluster] {
            lassign [centre_of $inst] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
        }
        set size [llength [dict get $clusters $cluster]]
        set distance [expr {(abs($x / $size - $point_x) + abs($y / $size - $point_y)) / $microns}]
        if {![llength $nearest] || $distance < [lindex $nearest 1]} {
            set nearest [list $cluster $distance $picked]
        }
    }
    return $nearest
}

# centre of a list of instances
proc centre_of_all {instances} {
    set x 0.0
    set y 0.0
    foreach inst $instances {
        lassign [centre_of $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

# Carry a net from one point to another by spare BUFx4 cells: one beside the start, one beside
# the end, and one every 60 um between. Returns the last buffer's output net.
proc repeat_net {net start_x start_y target_x target_y label} {
    global block used touched summary microns
    set length [expr {(abs($target_x - $start_x) + abs($target_y - $start_y)) / $microns}]
    set stages [expr {max(2, int(ceil($length / 60.0)) + 1)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages - 1)}]
        set point_x [expr {$start_x + $fraction * ($target_x - $start_x)}]
        set point_y [expr {$start_y + $fraction * ($target_y - $start_y)}]
        set nearest [nearest_cluster $point_x $point_y BUFx4]
        if {![llength $nearest]} {
            error "no cluster has a BUFx4 free to repeat [$net getName]"
        }
        lassign $nearest cluster distance picked
        lappend used {*}$picked
        set buffer [$block findInst [lindex $picked 0]]
        set repeated_name metal_eco_${label}_$stage
        if {[$block findNet $repeated_name] ne "NULL"} {
            error "net $repeated_name already exists in the base block"
        }
        set next [odb::dbNet_create $block $repeated_name]
        move_pin $buffer A $net
        move_pin $buffer Y $next
        dict set touched spare_${cluster}_tie [$block findNet spare_${cluster}_tie]
        puts $summary [format "repeat %s stage %d cluster %s distance_um %.1f spare %s" \
            [$net getName] $stage $cluster $distance [lindex $picked 0]]
        set net $next
    }
    progress [format "repeated %s over %.0f um with %d spare buffers" $label $length $stages]
    return $net
}

# The clock gate or port at the root of a clock net, through the tree's buffers and inverters
proc clock_root {net} {
    global clock_roots
    set name [$net getName]
    if {[dict exists $clock_roots $name]} {
        return [dict get $clock_roots $name]
    }
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    if {$root eq ""} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        error "clock net $name has no driver"
    }
    dict set clock_roots $name $root
    return $root
}
set clock_roots [dict create]

# Leaf nets of one clock root with the location of each clock pin on them
proc clock_leaves {root} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}
                    || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [string match spare_*_tie [$net getName]]} {
                continue
            }
            if {[clock_root $net] eq $root} {
                lappend leaves [list $net {*}[centre_of $inst]]
            }
        }
    }
    return $leaves
}

# base scan chains, as lists of flop names
set chains [dict create]
set chain_clocks [dict create]
set chain_input [open $::env(METAL_CHAINS)]
while {[gets $chain_input line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign [split [regsub -all {\s+} [string trim $line] " "]] chain position name clock
    if {![dict exists $chains $chain]} {
        dict set chains $chain {}
    }
    if {$position != [llength [dict get $chains $chain]]} {
        error "[file tail $::env(METAL_CHAINS)]: position $position out of order in chain $chain"
    }
    dict lappend chains $chain $name
    dict set chain_clocks $chain $clock
}
close $chain_input
progress "read [dict size $chains] scan chains"

# Clone each register that the patches read by a spare flop beside the patches. The register
# sits among its own logic, 140 um from the patches, with its clock late, and even repeated its
# output reached them too late. The clone takes the register's D, carried by spare buffers, and a
# leaf of the register's own clock gate, so it holds the register's value in every cycle.
set repeated [dict create]
dict for {number patch} $patches {
    dict lappend repeated [dict get $patch literal] $number
}
set clones {}
dict for {literal_name numbers} $repeated {
    set literal [find_object Net $literal_name]
    set register ""
    foreach iterm [$literal getITerms] {
        if {[$iterm isOutputSignal]} {
            set register [$iterm getInst]
            set output [[$iterm getMTerm] getName]
        }
    }
    if {$register eq "" || ![string match SDFH* [[$register getMaster] getName]] || $output ne "QN"} {
        error "net $literal_name is not driven by a scan flop's QN"
    }

    # spare flop nearest to the patches' loads
    set instances {}
    foreach number $numbers {
        foreach load [dict get $patches $number loads] {
            lappend instances [find_object Inst [lindex $load 1]]
        }
    }
    lassign [centre_of_all $instances] target_x target_y
    set nearest [nearest_cluster $target_x $target_y SDFHx1]
    if {![llength $nearest]} {
        error "no cluster has an SDFHx1 free to clone [$register getName]"
    }
    lassign $nearest cluster distance picked
    lappend used {*}$picked
    set clone [$block findInst [lindex $picked 0]]
    lassign [centre_of $clone] clone_x clone_y
    dict set touched spare_${cluster}_tie [$block findNet spare_${cluster}_tie]

    # D from the register's own D net, carried by spare buffers
    lassign [centre_of $register] register_x register_y
    set data [[$register findITerm D] getNet]
    set carried [repeat_net $data $register_x $register_y $clone_x $clone_y clone_[$clone getName]_d]
    move_pin $clone D $carried

    # Clock from the leaf net of the register's clock gate that passes nearest the clone
    set root [clock_root [[$register findITerm CLK] getNet]]
    set leaf ""
    foreach candidate [clock_leaves $root] {
        lassign $candidate net pin_x pin_y
        set reach [expr {(abs($pin_x - $clone_x) + abs($pin_y - $clone_y)) / $microns}]
        if {$leaf eq "" || $reach < $leaf_reach} {
            set leaf $net
            set leaf_reach $reach
        }
    }
    move_pin $clone CLK $leaf

    # output to the patches
    set clone_output [odb::dbNet_create $block metal_eco_clone_[string trim $literal_name _]]
    move_pin $clone QN $clone_output
    foreach number $numbers {
        dict set patches $number literal_net $clone_output
    }

    # Join the nearest chain of core_clk ahead of a flop that takes its SI straight from the flop
    # before it, so no link buffer moves. A link whose two flops share the clone's clock leaf comes
    # first, because the clone's clock runs later than most of the handoff controller's and a
    # flop clocked earlier missed hold into its SI by 15 ps at FF (run metal-13-04).
    set best ""
    dict for {chain flops} $chains {
        if {[dict get $chain_clocks $chain] ne "core_clk"} {
            continue
        }
        for {set position 2} {$position < [llength $flops] - 1} {incr position} {
            set follower [find_object Inst [lindex $flops $position]]
            set previous [find_object Inst [lindex $flops [expr {$position - 1}]]]
            if {[[$follower findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
                continue
            }
            lassign [centre_of $follower] x y
            set reach [expr {(abs($x - $clone_x) + abs($y - $clone_y)) / $microns}]
            set shared [expr {[[$follower findITerm CLK] getNet] eq $leaf && [[$previous findITerm CLK] getNet] eq $leaf}]
            if {$best eq "" || $shared > [lindex $best 4] || ($shared == [lindex $best 4] && $reach < [lindex $best 2])} {
                set best [list $chain $position $reach $follower $shared]
            }
        }
    }
    if {$best eq ""} {
        error "no core_clk chain has a link to join"
    }
    lassign $best chain position reach follower shared
    move_pin $clone SI [[$follower findITerm SI] getNet]
    move_pin $clone SE [[$follower findITerm SE] getNet]
    move_pin $follower SI $clone_output
    dict set chains $chain [linsert [dict get $chains $chain] $position [$clone getName]]

    lappend clones [$clone getName]
    puts $summary [format "clone %s spare %s cluster %s distance_um %.1f clock_root %s leaf %s leaf_um %.1f chain %d position %d link_um %.1f link_on_leaf %d" \
        [$register getName] [$clone getName] $cluster $distance $root [$leaf getName] $leaf_reach $chain $position $reach $shared]
    progress [format "cloned %s by %s in cluster %s, %.1f um from the patches, clock leaf %s of %s %.1f um away, chain %d position %d" \
        [$register getName] [$clone getName] $cluster $distance [$leaf getName] $root $leaf_reach $chain $position]
}

# chain list with the clones, for the flush simulation
set chain_output [open $results/scan_chains.txt w]
puts $chain_output "# chain position instance clock"
dict for {chain flops} $chains {
    set position 0
    foreach name $flops {
        puts $chain_output "$chain $position $name [dict get $chain_clocks $chain]"
        incr position
    }
}
close $chain_output
progress "wrote scan_chains.txt with [llength $clones] clones"

dict for {number patch} $patches {
    set source [find_object Net [dict get $patch signal]]
    set literal [dict get $patch literal_net]

    # nearest cluster to the source's driver and the loads, with every cell type of the patch free
    set instances {}
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend instances [$iterm getInst]
        }
    }
    foreach load [dict get $patch loads] {
        lappend instances [find_object Inst [lindex $load 1]]
    }
    lassign [centre_of_all $instances] patch_x patch_y
    set types {}
    foreach cell [dict get $patch cells] {
        lappend types [lindex $cell 0]
    }
    set nearest [nearest_cluster $patch_x $patch_y $types]
    if {![llength $nearest]} {
        error "patch $number: no cluster of [dict size $clusters] has $types free"
    }
    lassign $nearest cluster distance picked
    lappend used {*}$picked
    progress [format "patch %s: %s of %s from cluster %s, %.1f um from its loads" \
        $number [dict get $patch function] [dict get $patch signal] $cluster $distance]

    # create the patch nets and wire the spares
    set nets [dict create [dict get $patch signal] $source [dict get $patch literal] $literal]
    if {[dict exists $patch base_nets]} {
        set nets [dict merge $nets [dict get $patch base_nets]]
    }
    foreach cell [dict get $patch cells] spare_name $picked {
        foreach connection [lrange $cell 1 end] {
            lassign [split $connection =] pin net_name
            if {![dict exists $nets $net_name]} {
                if {[$block findNet $net_name] ne "NULL"} {
                    error "net $net_name already exists in [file tail $start]"
                }
                dict set nets $net_name [odb::dbNet_create $block $net_name]
            }
        }
    }
    foreach cell [dict get $patch cells] spare_name $picked {
        set spare [$block findInst $spare_name]
        foreach connection [lrange $cell 1 end] {
            lassign [split $connection =] pin net_name
            move_pin $spare $pin [dict get $nets $net_name]
        }
        dict set touched spare_${cluster}_tie [$block findNet spare_${cluster}_tie]
    }

    # move the loads
    foreach load [dict get $patch loads] {
        lassign $load net_name inst_name pin
        move_pin [find_object Inst $inst_name] $pin [dict get $nets $net_name]
    }
    puts $summary [format "patch %s function %s signal %s register %s loads %d cluster %s distance_um %.1f spares %s" \
        $number [dict get $patch function] [dict get $patch signal] [dict get $patch register] \
        [llength [dict get $patch loads]] $cluster $distance [join $picked ,]]
}
progress "edited [dict size $patches] patches with [llength $used] spare cells, [dict size $touched] nets touched"

# route the touched nets, keeping every other wire
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/metal_eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
progress "route done, $violations violations left"
if {$violations} {
    error "$violations router violations after the metal ECO"
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "net $name has no wire after the route"
    }
}

# Write the views ahead of extraction, which drops the router's patches.
write_db $results/6_metal.odb
write_def $results/6_metal.def
write_verilog $results/6_metal.v
progress "wrote 6_metal.odb, 6_metal.def and 6_metal.v"

# extract the changed block
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_metal.spef
progress "wrote 6_metal.spef"

# time the moved loads again on the new extraction
foreach corner {ss ff} {
    read_spef -corner $corner $results/6_metal.spef
}
read_constraints $sdc
report_corner_timing metal_after_func
dict for {number patch} $patches {
    set pins [dict get $patch load_pins]
    set setup_after [worst_through $pins ss max]
    set hold_after [worst_through $pins ff min]
    puts $summary "patch $number setup_ss_ps before [dict get $patch setup_before] after $setup_after\
        hold_ff_ps before [dict get $patch hold_before] after $hold_after"
    progress "patch $number: setup at SS [dict get $patch setup_before] -> $setup_after ps,\
        hold at FF [dict get $patch hold_before] -> $hold_after ps"
    report_checks -through $pins -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $paths
}
foreach name $clones {
    set clone [$block findInst $name]
    foreach pin {D SI} {
        set pins [sta_pin $clone $pin]
        set setup [worst_through $pins ss max]
        set hold [worst_through $pins ff min]
        puts $summary "clone $name pin $pin setup_ss_ps $setup hold_ff_ps $hold"
        progress "clone $name $pin: setup at SS $setup ps, hold at FF $hold ps"
    }
}
puts $summary "spares_used [llength $used] [join $used ,]"
puts $summary "nets_routed [dict size $touched] [join [lsort [dict keys $touched]] ,]"
close $summary
progress "summary in metal_eco.txt, paths in [file tail $paths]"
