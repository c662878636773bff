# Tinian-PTW timing by mode on a saved stage

source flow/setup.tcl
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set_thread_count $threads

# Propagate the clocks once the tree is built, so that the port budgets count from the mean arrival
set built [expr {$stage ni {floorplan place}}]
set ::clock_tree_built $built
if {$built} { set_wire_rc -clock -layer $clock_wire_layer }

# Read each mode's own constraints, as sign-off does, and time each at the slow and the fast corner
define_mode_scenes $modes {SS FF}

# Take wires from the placement, the global routes or the extracted layout. The finish stage has written its SPEF.
switch $stage {
    floorplan - place - cts {
        estimate_parasitics -placement
        read_mode_constraints $modes
        set wires "estimated from placement"
    }
    groute {
        estimate_parasitics -global_routing
        read_mode_constraints $modes
        set wires "estimated from global routes"
    }
    final {
        read_spef $build_dir/final_SS.spef
        read_mode_constraints $modes
        set wires "extracted"
    }
    default {
        read_extracted_wires $build_dir/$stage.def $modes
        set wires "extracted"
    }
}

set path [report_path ${stage}_modes]
set channel [open $path w]
puts $channel "# mode setup_wns_ss_ps setup_tns_ss_ps hold_wns_ss_ps hold_wns_ff_ps ([expr {$built ? "propagated" : "ideal"}] clocks, wires $wires)"
foreach mode $modes {
    set line [format "%-6s %9.1f %11.1f %9.1f %9.1f" $mode [worst_slack -max -scene ${mode}_SS] \
        [total_negative_slack -max -scene ${mode}_SS] [worst_slack -min -scene ${mode}_SS] [worst_slack -min -scene ${mode}_FF]]
    puts $channel $line
    log_step "timing $line"
}
foreach mode $modes {
    with_output_to_variable paths {
        report_checks -path_delay max -scenes ${mode}_SS -group_path_count 3 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -scenes ${mode}_FF -group_path_count 3 -digits 1
    }
    puts $channel "\n# $mode\n$paths"
}
close $channel
log_step "timing by mode in $path"
