# Tinian-PTW finish stage

source flow/setup.tcl
read_libraries
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
set_thread_count $threads
flow_hook final_begin

# Fill the rows and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Write the layout and the netlists, one with the fill and tap cells and supplies, one without
flow_hook final_end
save_stage final
set physical [concat $fill_cells $tap_master]
write_verilog $build_dir/final.v -remove_cells $physical
write_verilog -include_pwr_gnd $build_dir/final_physical.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# Extract once and write a SPEF for each corner. The kit gives one set of extraction rules, so the three files
# hold the same values, and each corner differs by its cells alone.
extract_wires $build_dir/final.def $build_dir/final_$slow_corner.spef
foreach corner $report_corners {
    if {$corner ne $slow_corner} { file copy -force $build_dir/final_$slow_corner.spef $build_dir/final_$corner.spef }
}

# Write the hand-off constraints of the functional mode with the tree built, one file for each grade. The driving
# cell is written without its library, so that each corner's session takes the cell from its own Liberty.
set ::clock_tree_built 1
foreach {suffix constraints} {"" constraints/func.sdc _1150 constraints/func_1150.sdc} {
    read_sdc $constraints
    write_sdc $build_dir/final.raw.sdc
    set source [open $build_dir/final.raw.sdc]
    set target [open $build_dir/final$suffix.sdc w]
    foreach line [split [read $source] \n] {
        if {[string match set_driving_cell* $line]} { regsub -all {\s-library\s+\S+} $line "" line }
        puts $target $line
    }
    close $source
    close $target
    file delete $build_dir/final.raw.sdc
}
report_stage final
log_step "final: layout, netlists, abstract, SPEF and constraints in $build_dir"
