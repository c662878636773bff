# Line intake timing on the final layout

source flow/setup.tcl
read_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set_thread_count $threads

# Time func at SS and FF on the extracted wires, as the mode report does
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
define_mode_scenes func {SS FF}
read_spef $build_dir/final_SS.spef
read_mode_constraints func

# Report the worst setup at SS and hold at FF into each pin group of the line-buffer macros
set path [report_path intake]
set channel [open $path w]
puts $channel [format "# %-28s %-6s %12s %12s %6s" "pins" "macro" "setup SS" "hold FF" "pins"]
set worst_setup ""
set worst_hold ""
foreach {label pattern} {data wd_in* "write enable" we_in "row select" addr_in* "chip enable" ce_in} {
    foreach macro {0 1} {
        set pins [get_pins "u_line_buffer.g_sram\[$macro\].u_sram.u_macro/$pattern"]
        if {![llength $pins]} { error "report_intake: no pins $pattern on line-buffer macro $macro" }
        set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scenes func_SS] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scenes func_FF] 0] slack]
        if {$setup eq "" || $hold eq ""} { error "report_intake: no path into $pattern of line-buffer macro $macro" }
        puts $channel [format "%-30s %-6s %12.1f %12.1f %6d" $label $macro $setup $hold [llength $pins]]
        if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
        if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    }
}

# Count the delay cells, one at most a pin, and the hold cells between the memory response data pins and the macros
set delayed 0
set cells {}
set delay_cells {}
foreach port [get_ports mem_rsp_data*] {
    set fanout [lmap cell [get_fanout -from $port -only_cells -levels 6] { get_full_name $cell }]
    set found [lsearch -all -inline $fanout hold*]
    if {[llength $found]} { incr delayed }
    lappend cells {*}$found
    lappend delay_cells {*}[lsearch -all -inline $fanout intake_delay*]
}
set cells [llength [lsort -unique $cells]]
set delay_cells [lsort -unique $delay_cells]
set kinds [dict create]
foreach cell $delay_cells {
    dict incr kinds [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
}
puts $channel "delay cells on the memory response data pins: [llength $delay_cells] of at most 512 ($kinds)"
puts $channel "hold cells after the memory response data pins: $cells on $delayed of 512 pins"

# Give the macros' clock against the mean arrival at each corner
foreach scene {func_SS func_FF} {
    set mean [mean_clock_arrival clk $scene]
    foreach macro {0 1} {
        set arrival [clock_arrival clk "u_line_buffer.g_sram\[$macro\].u_sram.u_macro/clk" $scene]
        if {$arrival eq ""} { error "report_intake: no clock at line-buffer macro $macro" }
        puts $channel [format "%-7s macro %d clock at %+.1f ps of the mean of %.1f ps" $scene $macro [expr {$arrival - $mean}] $mean]
    }
}
close $channel
log_step [format "intake: worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d delay cells, %d hold cells on %d data pins, report in %s" \
    $worst_setup $worst_hold [llength $delay_cells] $cells $delayed $path]
