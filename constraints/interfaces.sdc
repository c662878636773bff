# Tinian-PTW interface budgets
# Budgets count from the mean clock arrival at the registers. In scan shift every port has 25% of the clock.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Port groups
set slice_in [get_ports {req*_valid req*_vpn* req*_ctx* req*_tag* rsp*_ready}]
set slice_out [get_ports {req*_ready rsp*_valid rsp*_entry* rsp*_size* rsp*_perm* rsp*_status* rsp*_ctx* rsp*_tag*}]
set memory_in [get_ports {mem_req_ready mem_rsp_*}]
set memory_out [get_ports {mem_req_valid mem_req_addr* mem_req_tag*}]
set inval_in [get_ports {inv_valid inv_op* inv_data*}]
set inval_out [get_ports {inv_ready}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports {scan_out*}]
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo}]

# Budgets by mode: the grade's budgets (grades.sdc) in func and mbist, 25% of the clock in shift
set test_budget [expr {0.25 * $clk_period}]
set tap_budget [expr {0.25 * $tck_period}]
if {$mode eq "shift"} {
    set slice_budget $test_budget
    set memory_budget $test_budget
    set inval_budget $test_budget
}

# L2 TLB request and response ports
set_input_delay {*}$core -max $slice_budget $slice_in
set_input_delay {*}$core -min 0 $slice_in
set_output_delay {*}$core -max $slice_budget $slice_out
set_output_delay {*}$core -min 0 $slice_out

# Fabric hub memory port
set_input_delay {*}$core -max $memory_budget $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max $memory_budget $memory_out
set_output_delay {*}$core -min 0 $memory_out

# Invalidation and configuration port
set_input_delay {*}$core -max $inval_budget $inval_in
set_input_delay {*}$core -min 0 $inval_in
set_output_delay {*}$core -max $inval_budget $inval_out
set_output_delay {*}$core -min 0 $inval_out

# Scan ports
set_input_delay {*}$core -max $test_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $test_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out

# TAP ports
set_input_delay {*}$tap -max $tap_budget $tap_in
set_input_delay {*}$tap -min 0 $tap_in
set_output_delay {*}$tap -max $tap_budget $tap_out
set_output_delay {*}$tap -min 0 $tap_out

# Core reset
set_input_delay {*}$core -max $test_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Bound the core reset to one clk period instead of timing it as data, because rst_n is asynchronous at the pin
# and enters a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# Drop hold on the core reset, because the synchronizer's first stage samples it at an unknown phase.
set_false_path -hold -from [get_ports rst_n]

# TAP reset
set_input_delay {*}$tap -max $tap_budget [get_ports trst_n]
set_input_delay {*}$tap -min 0 [get_ports trst_n]

# Bound the TAP reset to one tck period, because trst_n clears the TAP registers asynchronously.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]

# Drop hold on the TAP reset, because the TAP leaves reset only while tms holds it in its reset state.
set_false_path -hold -from [get_ports trst_n]

# Bound the TAP to core crossings to one clk period, because tck and clk are asynchronous and each crossing ends in a two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Bound the core to TAP crossings to one clk period, because the TAP captures BIST status that is held steady until it is read.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# Drop hold between tck and clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Drop hold between clk and tck, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
