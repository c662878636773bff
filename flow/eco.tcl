# Tinian-PTW ECO stage

source flow/setup.tcl
load_stage route
set_thread_count $threads
flow_hook eco_begin
set ::clock_tree_built 1

# Time every sign-off mode at the slow and fast corners. The layout constraints, which leave scan_en free, pick
# their own reference register for the port budgets, and hold repaired under them alone missed by 6 ps at sign-off.
define_mode_scenes $modes $hold_corners

# Measure what is left on the extracted layout
proc eco_figures {def} {
    global modes
    read_extracted_wires $def $modes
    drt::check_drc -output_file [report_path eco_drc]
    return [dict create setup [worst_slack -max] hold [worst_slack -min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        drc [count_violations [report_path eco_drc]]]
}
proc eco_line {figures} {
    dict with figures {
        return [format "setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d router violations" \
            $setup $hold $slew $capacitance $drc]
    }
}
set before [eco_figures $build_dir/route.def]
log_step "eco: before, [eco_line $before]"

# Repair only what fails, then route the changed nets again
dict with before {
    set repair [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $drc > 0}]
}
if {$repair} {
    global_route -start_incremental
    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
        log_step "eco: repair design"
        repair_design
    }
    if {[dict get $before setup] < 0} {
        log_step "eco: repair setup"
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[dict get $before hold] < 0} {
        log_step "eco: repair hold at [join $hold_corners {, }]"
        repair_hold
        # Hold cells take setup slack: win it back where the hold repair left less than the margin
        log_step "eco: repair setup after the hold cells"
        repair_timing -setup -setup_margin $setup_margin
    }
    adopt_fence_cells
    detailed_placement
    check_placement
    global_route -end_incremental
    log_step "eco: detailed route of the changes"
    detailed_route -output_drc [report_path eco_route_drc] -droute_end_iter $route_iterations -verbose 1
    write_def $build_dir/eco.def
    set after [eco_figures $build_dir/eco.def]
    log_step "eco: after, [eco_line $after]"
} else {
    log_step "eco: nothing to repair"
    set after $before
}

flow_hook eco_end
global_connect
set channel [open [report_path eco_repairs] w]
puts $channel "before [eco_line $before]\nafter  [eco_line $after]"
close $channel
report_stage eco
save_stage eco
