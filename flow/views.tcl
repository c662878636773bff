# Tinian-PTW timing view of one corner

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/final.odb

# Drop the driving cells from the hand-off constraints, so that no arc of the model holds a driver from outside
# the block. The integrating level brings its own drivers.
set view_sdc $build_dir/views_$corner.sdc
set source [open $build_dir/final.sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $view_sdc

set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set_thread_count $threads

# Write the block as one Liberty cell at this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
log_step "views: $build_dir/${design}_$corner.lib"
