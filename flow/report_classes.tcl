# Tinian-PTW failing paths by class on a saved stage
# Every endpoint that misses setup at SS or hold at FF in func and mbist, the worst path to each, sorted into the
# classes of the 1.15 GHz grade's closure: the line intake (data, write enable, row select), the directory, the
# clock gate enables, the invalidation compare and poison, the slot state, the port paths of each interface, BIST
# and the rest by unit.
# For each class: the endpoints that miss, the worst slack and the total, in ps. The table goes to
# reports/<stage>_classes.txt, and the worst path of each class follows it.

source flow/setup.tcl
set stage $::env(STAGE)
read_libraries
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set_thread_count $threads

set built [expr {$stage ni {floorplan place}}]
set ::clock_tree_built $built
if {$built} { set_wire_rc -clock -layer $clock_wire_layer }
set class_modes {func mbist}
define_mode_scenes $class_modes {SS FF}
switch $stage {
    floorplan - place - cts {
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
    groute {
        estimate_parasitics -global_routing
        set wires "estimated from global routes"
    }
    default {
        read_extracted_wires $build_dir/$stage.def $class_modes
        set wires "extracted"
    }
}
read_mode_constraints $class_modes

# Port groups of the interfaces
proc port_group {name} {
    switch -glob -- $name {
        req*_* - rsp*_* { return "request and response" }
        mem_* { return "memory" }
        inv_* { return "invalidation" }
        default { return "test and reset" }
    }
}

# The class of one path, from its start and end pins; the first rule that matches wins
proc path_class {start end} {
    # The line buffer's macro pins: data, write enable and chip enable with the mask, row
    if {[regexp {u_line_buffer.*u_macro/(\w+)(\[\d+\])?$} $end -> pin]} {
        switch -glob -- $pin {
            wd_in* { return "line intake: data" }
            addr_in* { return "line intake: row select" }
            default { return "line intake: write enable" }
        }
    }
    if {[regexp {g_bank.*u_macro/} $start]} { return "directory read" }
    if {[regexp {g_bank.*u_macro/} $end]} { return "directory write and address" }
    if {[regexp {^(\w+)(\[\d+\])?\..*u_icg/ENA$} $end -> unit index]} { return "clock gate enable: $unit$index" }
    if {[string match *poison* $end] || [string match u_inval.* $start] || [string match u_inval.* $end]} {
        return "invalidation compare and poison"
    }
    if {[string match u_slot_state.* $start] || [string match u_slot_state.* $end]} { return "slot state" }
    if {[string match u_mbist.* $start] || [string match u_mbist.* $end]} { return "BIST" }
    if {![string match */* $start] && ![string match *.* $start]} { return "input port: [port_group $start]" }
    if {![string match */* $end] && ![string match *.* $end]} { return "output port: [port_group $end]" }
    if {[regexp {^([A-Za-z_0-9]+)(\[\d+\])?\.} $end -> unit index]} { return "other: $unit$index" }
    return "other: top"
}

# Sort the failing endpoints of one check into classes: count, worst and total slack, and the worst path's ends
proc class_table {mode corner delay} {
    set ends [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set table [dict create]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set class [path_class $start $finish]
        if {![dict exists $table $class]} {
            dict set table $class [list 0 $slack 0.0 $start $finish]
        }
        lassign [dict get $table $class] count worst total first_start first_end
        dict set table $class [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}] \
            $first_start $first_end]
    }
    return [list [llength $ends] $table]
}

set path [report_path ${stage}_classes]
set channel [open $path w]
puts $channel "# Failing endpoints by class on $stage ([expr {$built ? "propagated" : "ideal"}] clocks, wires $wires)"
foreach {check corner delay} {setup SS max hold FF min} {
    foreach mode $class_modes {
        lassign [class_table $mode $corner $delay] count table
        set header "$check $mode $corner: $count endpoints miss, worst [format %.1f [worst_slack -$delay -scene ${mode}_$corner]] ps"
        puts $channel "\n## $header"
        log_step $header
        puts $channel [format "%-40s %9s %10s %12s  %s" class endpoints worst_ps total_ps "worst path"]
        set rows [lsort -real -index 2 [lmap class [dict keys $table] { concat [list $class] [dict get $table $class] }]]
        foreach row $rows {
            lassign $row class number worst total start finish
            puts $channel [format "%-40s %9d %10.1f %12.1f  %s -> %s" $class $number $worst $total $start $finish]
            log_step [format "  %-40s %6d %8.1f %10.1f" $class $number $worst $total]
        }
    }
}
close $channel
log_step "failing paths by class in $path"
