# Tinian-PTW timing view of one corner

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/final.odb
read_sdc $build_dir/final.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set_thread_count $threads

# Write the block as one Liberty cell at this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
log_step "views: $build_dir/${design}_$corner.lib"
