# Tinian-PTW floorplan stage

source flow/setup.tcl
log_step "floorplan: reading $::env(NETLIST)"
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set_thread_count $threads
flow_hook floorplan_begin

# Swap in the scan flops first, so that the slot fence is sized with them
swap_scan_flops

# Size a 2:1 die with its long edges north and south, and a core of whole rows and sites
set row_height 0.27
set site_width 0.054
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-9) * $site_width}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Place pins, macros and the slot fence
place_ordered_pins
set directory_top [place_directory]
set line_buffer_east [place_line_buffer]
place_slots $directory_top $line_buffer_east

# Cut the rows at the macros' halos and put taps into every row piece
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fix the identification code's tie pairs beside the TAP, outside the clock channel
place_id_ties
keep_id_ties

# Build and check the power grid
build_grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

flow_hook floorplan_end
report_floorplan
save_stage floorplan
