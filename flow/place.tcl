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

# Add the spare groups, whose flops join the chains like any other
add_spare_groups
keep_spare_gates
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

# Repair again on the legal places, since legalizing moved buffers that repair had put over the macros by up to
# 150 um, and left long wires on weak drivers
log_step "place: repair timing after legalizing"
estimate_parasitics -placement
repair_timing -setup
adopt_fence_cells
detailed_placement
check_placement

flow_hook place_end
global_connect
estimate_parasitics -placement
report_stage place
save_stage place
