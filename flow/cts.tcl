# Tinian-PTW clock tree stage

source flow/setup.tcl
load_stage place
set_thread_count $threads
flow_hook cts_begin

# Price clock wires on M5, where the tree is routed, not at the platform's average clock layer
set_wire_rc -clock -layer $clock_wire_layer

# Size the clock gates, then build the trees of clk and tck on the registers alone
size_clock_gates $clock_gate_master
set detached [detach_macro_clocks]
log_step "cts: building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_sdc $layout_sdc
estimate_parasitics -placement

# Hang the macros on the register tree
set macro_feeds [attach_macro_clocks $detached $macro_clock_buffer $macro_clock_reach \
    $macro_clock_aims $macro_clock_aim $macro_clock_buffer_delay $macro_clock_hop_delay $macro_clock_wire_delay]
estimate_parasitics -placement
set macro_lines [check_macro_clocks $macro_feeds $macro_clock_windows]

# Aim the port registers at the mean arrival
set port_pins [port_register_pins]
aim_port_registers clk $port_pins $port_aim_tolerance $port_aim_buffers

# Stitch the chains again leaf by leaf
restitch_scan_chains [report_path scan_chains]
estimate_parasitics -placement

# Repair drive and setup with the propagated clocks
log_step "cts: repair design"
repair_design
log_step "cts: repair setup"
repair_timing -setup

# Repair hold at the slow and the fast corner
define_corner_scenes $hold_corners
estimate_parasitics -placement
log_step "cts: delay cells on the line-buffer data pins"
insert_intake_delays $intake_delay_cells $intake_hold_margin $setup_margin
log_step "cts: repair hold at [join $hold_corners {, }]"
repair_hold
limit_slvt $slvt_aim $slvt_margin
adopt_fence_cells
detailed_placement
check_placement

flow_hook cts_end
global_connect
estimate_parasitics -placement
report_stage cts
save_stage cts

# Report the trees, the port registers and the macros' clocks
report_clocks cts $hold_corners $macro_clock_windows
set channel [open [report_path cts_macro_clocks] w]
puts $channel [join $macro_lines \n]
close $channel
