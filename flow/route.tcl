# Tinian-PTW routing stage

source flow/setup.tcl
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
    load_stage cts
    set_thread_count $threads
    flow_hook groute_begin
    set ::clock_tree_built 1
    read_sdc $layout_sdc
    set_wire_rc -clock -layer $clock_wire_layer
    define_corner_scenes $hold_corners

    # Route globally on M2 to M7. M2 and the vertical layers keep a quarter of their tracks for pin access and
    # vias, while M4 and M6, which carry every horizontal wire over the macros, give up less.
    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    log_step "groute: global route"
    global_route -congestion_report_file [report_path groute_congestion] -verbose
    estimate_parasitics -global_routing

    # Repair drive, setup and hold on the routes, then legalize and route the changes again
    global_route -start_incremental
    log_step "groute: repair design"
    repair_design
    log_step "groute: repair setup"
    repair_timing -setup -setup_margin $setup_margin
    log_step "groute: repair hold at [join $hold_corners {, }]"
    repair_hold
    limit_slvt $slvt_aim $slvt_margin
    adopt_fence_cells
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file [report_path groute_congestion_final]

    flow_hook groute_end
    global_connect
    estimate_parasitics -global_routing
    report_stage groute
    save_stage groute
} else {
    load_stage groute
    set_thread_count $threads
    flow_hook route_begin

    # Route in detail and keep the router's last violations
    log_step "route: detailed route"
    detailed_route -output_drc [report_path route_drc] -droute_end_iter $route_iterations -verbose 1
    drt::check_drc -output_file [report_path route_drc]
    set violations [count_violations [report_path route_drc]]

    # Check antennas. The ASAP7 technology LEF states no antenna rules, so the count is zero by construction.
    set antennas [check_antennas -report_file [report_path route_antennas]]
    log_step "route: $violations router violations, $antennas antenna violations (the LEF has no antenna rules)"

    flow_hook route_end
    global_connect
    save_stage route
}
