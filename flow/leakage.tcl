# Leakage by threshold voltage

source $::env(FLOW_SCRIPTS)/common.tcl
set database $::env(LEAKAGE_DB)
set report_file $::env(LEAKAGE_REPORT)
read_db $database
set block [ord::get_db_block]

# read SS at 100 C and TT at 25 C, with the macros' single view in both
define_corners ss tt
foreach corner {ss tt} {
    set suffix [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner \
                [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# sort each cell by kind
proc leakage_class {cell} {
    set name [get_property $cell ref_name]
    if {[regexp {^fakeram} $name]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return fill
    }
    set prefix ""
    if {[string match spare_* [get_property $cell full_name]]} {
        set prefix spare_
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        return $prefix[dict get {SL slvt L lvt R rvt} $flavour]
    }
    error "no threshold voltage known for $name"
}

# sum the leakage of each kind at each corner
set classes {slvt lvt rvt spare_slvt spare_lvt spare_rvt macro fill}
foreach corner {ss tt} {
    foreach class $classes {
        dict set leakage $corner $class 0.0
        dict set count $class 0
    }
}
# Take one corner at a time, because each change of scene propagates the activities again.
set cells [get_cells *]
set classes_of {}
foreach cell $cells {
    set class [leakage_class $cell]
    dict incr count $class
    lappend classes_of $class
}
foreach corner {ss tt} {
    set scene [sta::find_scene $corner]
    foreach cell $cells class $classes_of {
        set power [sta::instance_power $cell $scene]
        dict set leakage $corner $class [expr {[dict get $leakage $corner $class] + [lindex $power 2]}]
    }
    progress "summed the leakage of [llength $cells] cells at $corner"
}

# write the table in mW
set report [open $report_file w]
puts $report [format "%-12s %8s %12s %12s" kind cells ss_100c_mw tt_25c_mw]
foreach class $classes {
    puts $report [format "%-12s %8d %12.4f %12.4f" $class [dict get $count $class] \
        [expr {[dict get $leakage ss $class] * 1e3}] [expr {[dict get $leakage tt $class] * 1e3}]]
}
foreach corner {ss tt} {
    set total 0.0
    set cells 0.0
    dict for {class value} [dict get $leakage $corner] {
        set total [expr {$total + $value}]
        if {$class ne "macro"} {
            set cells [expr {$cells + $value}]
        }
    }
    puts $report [format "leakage_%s_mw %.4f cells_%s_mw %.4f" $corner [expr {$total * 1e3}] $corner [expr {$cells * 1e3}]]
}
close $report
progress "wrote [file tail $report_file]"
