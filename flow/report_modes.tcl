# Tinian-PTW timing by mode on a saved stage

source flow/setup.tcl
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set_thread_count $threads

# Read each mode's own constraints, as sign-off does
set libraries [lmap library [get_libs *] { get_name $library }]
foreach mode $modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    define_scene $mode -mode $mode -liberty $libraries
}
estimate_parasitics -placement

set path [report_path ${stage}_modes]
set channel [open $path w]
puts $channel "# mode worst_setup_ps total_negative_setup_ps worst_hold_ps (estimated wires, ideal clocks)"
foreach mode $modes {
    set line [format "%-6s %9.1f %11.1f %9.1f" $mode [worst_slack -max -scene $mode] \
        [total_negative_slack -max -scene $mode] [worst_slack -min -scene $mode]]
    puts $channel $line
    log_step "timing $line"
}
foreach mode $modes {
    with_output_to_variable paths {
        report_checks -path_delay max -scenes $mode -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    puts $channel "\n# $mode\n$paths"
}
close $channel
log_step "timing by mode in $path"
