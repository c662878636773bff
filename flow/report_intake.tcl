# Line intake timing on the final layout at both grades

source flow/setup.tcl
read_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set_thread_count $threads

# Time func at SS and FF on the extracted wires under each grade's constraints: func is the 1.15 GHz grade, at
# which the layout is closed, and func_1050 the 1.05 GHz grade
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
dict set ::mode_constraints func_1050 constraints/func.sdc
set grades {1050 func_1050 1150 func}
define_mode_scenes {func func_1050} {SS FF}
read_spef $build_dir/final_SS.spef
read_mode_constraints {func func_1050}

# The worst setup at SS of each grade and hold at FF into each pin group of the line-buffer macros. Hold is the
# same at both grades, whose minimum input delays are 0 ps.
set path [report_path intake]
set channel [open $path w]
puts $channel [format "# %-28s %-6s %14s %14s %12s %6s" "pins" "macro" "setup SS 952" "setup SS 869" "hold FF" "pins"]
set worst [dict create]
foreach {label pattern} {data wd_in* "write enable" we_in "row select" addr_in* "chip enable" ce_in} {
    foreach macro {0 1} {
        set pins [get_pins "u_line_buffer.g_sram\[$macro\].u_sram.u_macro/$pattern"]
        if {![llength $pins]} { error "report_intake: no pins $pattern on line-buffer macro $macro" }
        set figures {}
        foreach {check scene} {setup_1050 func_1050_SS setup_1150 func_SS hold func_FF} {
            set delay [expr {$check eq "hold" ? "min" : "max"}]
            set slack [get_property [lindex [find_timing_paths -to $pins -path_delay $delay -scenes $scene] 0] slack]
            if {$slack eq ""} { error "report_intake: no $check path into $pattern of line-buffer macro $macro" }
            lappend figures $slack
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} { dict set worst $check $slack }
        }
        puts $channel [format "%-30s %-6s %14.1f %14.1f %12.1f %6d" $label $macro {*}$figures [llength $pins]]
    }
}

# Where each data bit sits in its window: setup at SS at each grade and hold at FF, one line a bit, in data order
set bits_path [report_path intake_bits]
set bits [open $bits_path w]
puts $bits "# bit macro pin setup_SS_952_ps setup_SS_869_ps hold_FF_ps delay_cell"
set data_pins [get_pins {u_line_buffer.g_sram*.u_sram.u_macro/wd_in*}]
if {[llength $data_pins] != 512} { error "report_intake: found [llength $data_pins] line-buffer data pins, expected 512" }
set slacks [dict create]
foreach {check scene delay} {setup_1050 func_1050_SS max setup_1150 func_SS max hold func_FF min} {
    foreach end [find_timing_paths -to $data_pins -path_delay $delay -scenes $scene -group_path_count 1024 \
            -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $end endpoint]] $check [get_property $end slack]
    }
}
set rows {}
foreach pin $data_pins {
    set name [get_full_name $pin]
    if {![regexp {g_sram\[(\d)\].*wd_in\[(\d+)\]$} $name -> macro index]} { error "report_intake: unparsed pin $name" }
    foreach check {setup_1050 setup_1150 hold} {
        if {![dict exists $slacks $name $check]} { error "report_intake: no $check path into $name" }
    }
    set cell [lsearch -inline [lmap c [get_fanin -to $pin -only_cells -levels 1] { get_full_name $c }] intake_delay*]
    set master [expr {$cell eq "" ? "none" : [get_property [get_lib_cells -of_objects [get_cells $cell]] name]}]
    lappend rows [list [expr {$macro * 256 + $index}] $macro $index [dict get $slacks $name setup_1050] \
        [dict get $slacks $name setup_1150] [dict get $slacks $name hold] $master]
}
set tight [dict create setup_1050 0 setup_1150 0 hold 0]
foreach row [lsort -integer -index 0 $rows] {
    lassign $row bit macro index setup_1050 setup_1150 hold master
    puts $bits [format "%3d %d wd_in\[%d\] %8.1f %8.1f %8.1f %s" $bit $macro $index $setup_1050 $setup_1150 $hold $master]
}
close $bits
foreach check {setup_1050 setup_1150 hold} {
    set values [lsort -real [lmap row $rows { lindex $row [dict get {setup_1050 3 setup_1150 4 hold 5} $check] }]]
    puts $channel [format "data bits, %-10s worst %7.1f ps, median %7.1f ps, best %7.1f ps" $check \
        [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
foreach {grade check} {1050 setup_1050 1150 setup_1150} {
    set widths [lsort -real [lmap row $rows {
        expr {[lindex $row [dict get {setup_1050 3 setup_1150 4} $check]] + [lindex $row 5]} }]]
    puts $channel [format "window at the %s grade: setup plus hold from %.1f to %.1f ps over the data bits" $grade \
        [lindex $widths 0] [lindex $widths end]]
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

# Give the macros' clock against the mean arrival at each corner and grade
foreach scene {func_SS func_FF func_1050_SS func_1050_FF} {
    set mean [mean_clock_arrival clk $scene]
    foreach macro {0 1} {
        set arrival [clock_arrival clk "u_line_buffer.g_sram\[$macro\].u_sram.u_macro/clk" $scene]
        if {$arrival eq ""} { error "report_intake: no clock at line-buffer macro $macro" }
        puts $channel [format "%-12s macro %d clock at %+.1f ps of the mean of %.1f ps" $scene $macro [expr {$arrival - $mean}] $mean]
    }
}
close $channel
log_step [format "intake: worst setup %.1f ps at SS at 952 ps and %.1f ps at 869 ps, worst hold %.1f ps at FF, %d delay cells, %d hold cells on %d data pins, report in %s, bits in %s" \
    [dict get $worst setup_1050] [dict get $worst setup_1150] [dict get $worst hold] [llength $delay_cells] $cells $delayed $path $bits_path]
