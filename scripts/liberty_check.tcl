# Port slack of the flat block or its model

set side $::env(CHECK_SIDE)
set corner [string toupper $::env(CHECK_CORNER)]
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)

# Read the netlist of one side
if {$side eq "flat"} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $views/rfe.v
    link_design rfe
    read_spef $views/rfe.spef
} else {
    # the latest model for setup, the earliest for hold
    read_liberty -max $::env(CHECK_MODEL)
    read_liberty -min $::env(CHECK_MODEL_MIN)
    read_verilog $::env(CHECK_WRAPPER)
    link_design rfe_model_top
}
puts "liberty_check: $side $corner linked"

# Apply the boundary conditions shared by both sides
read_sdc $::env(CHECK_SDC)
puts "liberty_check: $side $corner read [file tail $::env(CHECK_SDC)]"

# Write the setup and hold slack of every port
set out [open $::env(CHECK_OUT) w]
set count 0
foreach port [get_ports *] {
    puts $out [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    incr count
}
close $out
puts "liberty_check: $side $corner done, slack of $count ports written"
exit
