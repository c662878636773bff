# Tinian-PTW timing view of one corner

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/final.odb

# Drop the driving cells from the hand-off constraints, so that no arc of the model holds a driver from outside
# the block. The integrating level brings its own drivers.
# Drop the case analysis on the BIST select register as well. The sign-off timer gives the nets behind a constant
# their propagated slews and takes the worst slew of all inputs at a gate's output, so the select's slow slew
# (149 ps at SS) reaches the line intake's AOI21 side inputs and slows the inverters behind them. This timer gives
# the held nets far smaller slews (23 ps), and on release 1.1 its model read 5 ps less setup than the block on
# three memory response data inputs (runs/model_setup.rst). With the select free, both timers see the same slews.
# The model's ports and arc kinds stay those of the functional mode (runs/model_setup.rst compares them).
set view_sdc $build_dir/views_$corner.sdc
set source [open $build_dir/final.sdc]
set target [open $view_sdc w]
set select_lines 0
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} continue
    if {[string match set_case_analysis* $line] && [string match {*u_mbist.select_q*} $line]} {
        incr select_lines
        continue
    }
    puts $target $line
}
close $source
close $target
if {$select_lines != 1} { error "views: $select_lines case analysis lines on the BIST select register, one expected" }
read_sdc $view_sdc

set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
set_thread_count $threads

# Write the block as one Liberty cell at this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
log_step "views: $build_dir/${design}_$corner.lib"
