# Tinian-PTW placement stage

source flow/setup.tcl
load_stage floorplan
set_thread_count $threads
flow_hook place_begin

# Buffer the ports (the scan ports get theirs when the chains are stitched)
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

# Place once and stitch the chains by the places found
log_step "place: global placement"
global_placement -timing_driven -density $place_density
stitch_scan_chains [report_path scan_chains]

# Place again with the chains, then repair drive and timing
log_step "place: incremental global placement"
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
log_step "place: repair design"
repair_design
log_step "place: repair timing"
repair_timing -setup
adopt_fence_cells
detailed_placement
check_placement

flow_hook place_end
global_connect
estimate_parasitics -placement
report_stage place
save_stage place
