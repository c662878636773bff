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
# Find the signal nets named by the markers of a router report
proc marker_nets {report} {
    set block [ord::get_db_block]
    set channel [open $report]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
    close $channel
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}
proc reaches_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
proc eco_line {figures} {
    dict with figures {
        return [format "setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d router violations" \
            $setup $hold $slew $capacitance $drc]
    }
}
# Route the changes in detail and measure the result
proc route_changes {label} {
    global build_dir route_iterations
    global_route -end_incremental
    detailed_route -output_drc [report_path eco_route_drc] -droute_end_iter $route_iterations -verbose 1
    write_def $build_dir/eco.def
    set figures [eco_figures $build_dir/eco.def]
    log_step "eco: $label, [eco_line $figures]"
    return $figures
}
# Keep hold slack above a floor in the ECO. After the first reroute the flow read +0.6 ps on a line-buffer data pin
# and sign-off -1.3 ps, so the floor keeps more in hand than the repair margin.
set eco_hold_floor 4

set before [eco_figures $build_dir/route.def]
log_step "eco: before, [eco_line $before]"

# Repair only what fails, then route the changed nets again
dict with before {
    set repair [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $drc > 0}]
}
if {$repair} {
    global_route -start_incremental
    if {[dict get $before setup] < $capture_delay_aim} {
        delay_early_captures clk func_SS $capture_delay_aim $capture_delay_tolerance $port_aim_buffers \
            $capture_launch_margin $eco_hold_floor
    }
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
    limit_slvt $slvt_aim $slvt_margin
    adopt_fence_cells
    detailed_placement
    check_placement
    log_step "eco: detailed route of the changes"
    set after [route_changes after]

    # Delay the captures again on the rerouted wires, where the repair has moved the launch slack of the groups
    # passed over in the first round
    if {[dict get $after setup] < $capture_delay_aim} {
        global_route -start_incremental
        if {[delay_early_captures clk func_SS $capture_delay_aim $capture_delay_tolerance $port_aim_buffers \
                $capture_launch_margin $eco_hold_floor] > 0} {
            log_step "eco: repair setup after the capture delays"
            repair_timing -setup -setup_margin $setup_margin
            adopt_fence_cells
            detailed_placement
            check_placement
        }
        set after [route_changes "after the capture delays"]
    }

    # Route the nets of the router's last markers afresh. A search from the same wires ends where the first one did,
    # so the nets that pass by, reaching no macro pin, take double spacing: two long nets dropped to M4 at the line
    # buffer's pin edge between the stubs of its data pins and broke the end-of-line rules there.
    create_ndr -name eco_spaced -spacing *2
    for {set round 1} {$round <= 3 && [dict get $after drc] > 0} {incr round} {
        set nets [marker_nets [report_path eco_drc]]
        set spaced 0
        foreach net $nets {
            if {![reaches_macro $net]} {
                assign_ndr -ndr eco_spaced -net [$net getName]
                incr spaced
            }
        }
        log_step "eco: rerouting [llength $nets] nets of [dict get $after drc] router violations, $spaced of them spaced, round $round"
        global_route -start_incremental
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        set after [route_changes "after round $round"]
    }

    # Repair hold again where the rerouting left less than the floor
    if {[dict get $after hold] < $eco_hold_floor} {
        log_step "eco: repair hold to $eco_hold_floor ps after rerouting"
        global_route -start_incremental
        set repair_margin $hold_margin
        set hold_margin $eco_hold_floor
        repair_hold
        set hold_margin $repair_margin
        adopt_fence_cells
        detailed_placement
        check_placement
        set after [route_changes "after the hold repair"]
    }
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
