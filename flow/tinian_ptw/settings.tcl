# Tinian-PTW flow settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slow_corner SS
set liberty_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
# The full adder is barred as in synthesis, since the timing model of a path through its output-to-output arc
# came out optimistic (runs/closure_1150.rst)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* FAx1_ASAP7*}
set layout_sdc constraints/layout.sdc
set modes {func shift mbist}
# Each mode's constraints at the grade that the layout is closed at, the 1.15 GHz grade
set mode_constraints {func constraints/func_1150.sdc shift constraints/shift.sdc mbist constraints/mbist_1150.sdc}

# Floorplan: a 2:1 die whose core holds the placed and routed cells at 63%
set site asap7sc7p5t
set core_margin 2.16
set core_rows 661
set core_sites 6760
set die_aspect 2.0
set utilization_target 63.0
set north_band_depth 20.0
set south_band_depth 84.0

# Floorplan: pins alternate between two layers on each edge at a pitch on both layers' tracks
set pin_order_file flow/tinian_ptw/pin_order.txt
set pin_layers {M5 M7}
set pin_pitch 0.192
set pin_depth 0.2

# Floorplan: directory banks along the south edge, each bank two mirrored pairs around a channel
set directory_channel 8.0
set directory_pair_gap 1.08
set directory_bank_gap 2.16

# Floorplan: line buffer pair under the memory pins, around one channel. The pair's 1,056 pins face each other
# across it, with the 512 intake delay cells; at 869 ps, with more repair cells, a 12 um channel was the most
# congested place of the die (127% of what detailed routing can fill) and held most router markers.
set line_buffer_channel 18.0

# Floorplan: slot fence under the invalidation pins, slot state macros on its east side
set slot_fence_density 0.55
set slot_fence_max_density 0.70
set slot_state_channel 8.0
set slot_reader_levels 5
set slot_reader_share 0.5

# Floorplan: keep-outs, taps and hold room
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_reach 6.0

# Floorplan: identification-code tie pairs, eight to a row with a pair's width between them
set id_cluster_pairs_per_row 8
set id_cluster_gap 0.324

# Floorplan: routing layers and power grid
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.48 21.6 3.0}
set m8_strap {2.0 1.0 6.0 2.0}
set m9_strap {2.0 1.125 6.25 0.0}
set bump_pitch 50.0
set bump_pad 16.0
set straps_file flow/tinian_ptw/straps.txt

# Scan
set scan_chains 16
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*u_reset_sync?stage1_q* *u_reset_sync?stage2_q* *u_tap?*}
set scan_first_stages {*sync*stage1_q*}
set scan_tie_master TIELOx1_ASAP7_75t_R
set scan_buffer_master BUFx2_ASAP7_75t_R

# Placement
# Aim placement at 45%, well under the routed target, because the cells outside the fence fill only 29% of their
# free core and grow by a third in the north band by global route. The placer raises the aim inside the 55% fence.
set place_density 0.45
set port_buffer_master BUFx2_ASAP7_75t_R
set placed_utilization_window {56.0 63.0}
# Hold the routed layout to 61.9 to 63%: the frozen outline was sized for 63%, and release 1.1 routed at 61.90%
set routed_utilization_band {61.9 63.0}
set slvt_limit 25.0
# Each repairing stage ends with SLVT at most at this aim, cells with more than the margin of setup slack in hand
# going back to LVT, so that the routed layout stays under the limit with room for the ECO
set slvt_aim 22.0
set slvt_margin 40.0
set threads 6

# Placement: spare groups on a 35 um grid, each with a few bits' worth of gates and two scan flops. The plan asks
# for about 35 groups; a 40 um grid gave 28.
set spare_pitch 35.0
set spare_gates {NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI22xp5_ASAP7_75t_R 2 OAI22xp5_ASAP7_75t_R 2
    XOR2xp5_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_shortest_row 25.0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The root buffer also heads each branch behind a clock gate, where a BUFx24 loaded the gate and slowed it; a
# BUFx12f took 16 ps off the mean arrival and up to 50 ps off the time from a gate to its registers
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Clock gates: the LVT and SLVT gates of size 2 and 3 took the mean arrival from 354 to 307-311 ps and the longest
# time from a gate to its registers from 206 to 151-161 ps; SLVT size 2 was the quickest
set clock_gate_master ICGx2_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 50
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_reach 30.0
set macro_clock_aim -10.0
# Clock the line buffer pair up to 30 ps ahead of the mean, so that hold from the memory response pins with their
# 0 ps minimum input delay is met by the wire, inside the 47.6 ps that sign-off allows registers on port paths.
# The aim is at SS, where the feeds came 12 to 17 ps further ahead of the mean than at FF. Each data bit has a
# delay cell sized for its hold after the aim, and at 869 ps the row select and the write enable from the memory
# response tag set the setup of the intake (run a8: +0.2 ps), so the pair aims 10 ps ahead rather than 22.
set macro_clock_aims {*u_line_buffer.* -10.0}
set macro_clock_windows {*u_line_buffer.* -30.0 0.0}
# Delay of a macro clock feed at SS: the buffer at the macro's pin, each buffer before it, and the wire per um
# (fitted to the feeds of route-4 and of a trial run, of one to three buffers)
set macro_clock_buffer_delay 47.0
set macro_clock_hop_delay 12.0
set macro_clock_wire_delay 0.4
set port_aim_tolerance 10
set port_aim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
# The ECO delays the leaf groups of registers that capture paths with less than 10 ps of setup slack at SS on the
# routed layout, up to 25 ps after the mean arrival, which keeps 18 ps within sign-off's 43.5 ps bar on port
# registers at 869 ps. The smallest buffer shifts a leaf by about 19 ps, so a tolerance of 20 left most of the take
# queue's groups at +2 ps of the mean undelayed (run b2). Each register keeps 5 ps of launch slack.
set capture_delay_aim 10
set capture_delay_tolerance 25
set capture_launch_margin 5
set hold_corners {SS FF}
# Sign-off needs hold slack of 0 after the 8 ps uncertainty of the constraints, and the ECO repairs hold again on
# extracted wires, so repair keeps only 2 ps in hand
set hold_margin 2
# Free the delay cells for hold repair alone, which the bar on *xp* cells above otherwise keeps out. They took
# half as many hold cells as BUFx2 and BUFx4 did at the clock tree stage.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Setup slack that repair aims to keep in hand on global routes and in the ECO, for the hold cells and routes that
# come after it. 10 ps left +3.1 ps at 869 ps after the ECO (run a6), too little for the few ps by which sign-off's
# timer reads some port paths worse than the layout tool's.
set setup_margin 20
# Delay cells for the line-buffer data pins, one a pin, smallest first. They keep more hold slack in hand than
# general repair, which reads wires a little worse and at 2 ps resized the port buffers ahead of them into delay
# cells as well, 127 ps at SS, and broke setup there.
set intake_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set intake_hold_margin 8
set report_corners {SS TT FF}
set port_skew_share 0.05
set clock_slew_limit 60.0

# Routing
set route_adjustments {M2 0.25 M3 0.25 M4 0.1 M5 0.25 M6 0.1 M7 0.25}
set route_iterations 64

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Drop analysis at the typical supply, with M8 and M9 at the extraction rules' kOhm/um raised for dishing
set ir_supply 0.70
set ir_load_scale 1.25
set ir_layer_resistance {M8 8.44656e-3 M9 8.89465e-3}
set ir_layer_derate 1.15
set ir_tile 25.0
