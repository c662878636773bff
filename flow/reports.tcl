# Tinian-PTW layout reports

proc report_path {stage} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$stage.txt
}

proc area_um2 {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Count cells, areas, utilization and the threshold mix of the block
proc cell_figures {} {
    set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 scan_flops 0 flops 0]
    set flavour_count [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [area_um2 $master]
        if {[$master isBlock]} {
            dict incr figures macros
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
            dict incr figures taps
            dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        } else {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr flavour_count $flavour }
            if {[string match SDF* $name]} { dict incr figures scan_flops }
            if {[string match DFF* $name] || [string match SDF* $name]} { dict incr figures flops }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    dict set figures core_area $core_area
    dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area] \
        + [dict get $figures macro_area]) / $core_area}]
    set cells [expr {max(1, [dict get $figures cells])}]
    foreach flavour {L R SL} {
        dict set figures share_$flavour [expr {100.0 * [dict get $flavour_count $flavour] / $cells}]
    }
    return $figures
}

proc format_figures {figures} {
    set lines {}
    lappend lines [format "cells          %d (%d flops, %d scan flops)" [dict get $figures cells] \
        [dict get $figures flops] [dict get $figures scan_flops]]
    lappend lines [format "cell area      %.1f um2" [dict get $figures cell_area]]
    lappend lines [format "taps           %d, %.1f um2" [dict get $figures taps] [dict get $figures tap_area]]
    lappend lines [format "macros         %d, %.1f um2" [dict get $figures macros] [dict get $figures macro_area]]
    lappend lines [format "core area      %.1f um2" [dict get $figures core_area]]
    lappend lines [format "utilization    %.2f %%" [dict get $figures utilization]]
    lappend lines [format "threshold mix  LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" [dict get $figures share_L] \
        [dict get $figures share_R] [dict get $figures share_SL]]
    return [join $lines \n]
}

# Report the macros with their places, and the row area by each macro's pins against the hold buffers it may need
proc report_floorplan {} {
    global hold_buffers_per_input hold_buffer_master hold_reach
    set block [ord::get_db_block]
    set buffer_area [area_um2 [[ord::get_db] findMaster $hold_buffer_master]]
    set lines [list [format_figures [cell_figures]] "" "# macro master x y orientation inputs hold_room_um2 hold_need_um2"]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
    }
    foreach item [lsort -index 0 $macros] {
        set inst [lindex $item 1]
        set master [$inst getMaster]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
        }
        set box [$inst getBBox]
        set pins_west [expr {[$inst getOrient] in {R0 MX}}]
        set reach [ord::microns_to_dbu $hold_reach]
        if {$pins_west} {
            set x1 [expr {[$box xMin] - $reach}]; set x2 [$box xMin]
        } else {
            set x1 [$box xMax]; set x2 [expr {[$box xMax] + $reach}]
        }
        set room [row_area $x1 [$box yMin] $x2 [$box yMax]]
        set need [expr {$inputs * $hold_buffers_per_input * $buffer_area}]
        lappend lines [format "%s %s %.2f %.2f %s %d %.1f %.1f" [string map {\\ ""} [$inst getName]] [$master getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient] $inputs $room $need]
        if {$room < $need} { puts "Warning: [$inst getName] has [format %.1f $room] um2 of rows by its pins for [format %.1f $need] um2 of hold buffers" }
    }
    set path [report_path floorplan]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    log_step "floorplan report in $path"
}

# Sum the row area inside a box in um2 (rows that halos cut are left out)
proc row_area {x1 y1 x2 y2} {
    set total 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set left [expr {max($x1, [$box xMin])}]
        set right [expr {min($x2, [$box xMax])}]
        set low [expr {max($y1, [$box yMin])}]
        set high [expr {min($y2, [$box yMax])}]
        if {$right > $left && $high > $low} {
            set total [expr {$total + [ord::dbu_to_microns [expr {$right - $left}]] * [ord::dbu_to_microns [expr {$high - $low}]]}]
        }
    }
    return $total
}

# Report the figures and the worst paths of a placed stage under the layout constraints
proc report_stage {stage} {
    set path [report_path $stage]
    set figures [cell_figures]
    set channel [open $path w]
    puts $channel [format_figures $figures]
    puts $channel ""
    puts $channel "worst setup slack [format %.1f [worst_slack -max]] ps (layout constraints)"
    puts $channel "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
    with_output_to_variable ends { report_checks -path_delay max -group_path_count 10 -format end }
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
    puts $channel $ends
    puts $channel $paths
    close $channel
    log_step "$stage report in $path"
    puts [format_figures $figures]
    return $figures
}

# Count the violations in a report of the router's checker
proc count_violations {path} {
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
