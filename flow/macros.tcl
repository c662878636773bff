# Tinian-PTW macros and regions

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
}

# Find the macros whose instance name matches the pattern, as a dict of the captured indices to the instance
proc find_macros {pattern} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp $pattern [string map {\\ ""} [$inst getName]] -> first second]} {
            set key [expr {$second eq "" ? $first : "$first $second"}]
            dict set found $key $inst
        }
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Snap down to a multiple of the step, counted from the die origin
proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Place the directory along the south side of the core, banks 0 and 1 from the west edge and 2 and 3 to the
# east edge. Each bank is two mirrored pairs of ways, and each pair faces its pins across a channel.
proc place_directory {} {
    global directory_channel directory_pair_gap directory_bank_gap
    set ways [find_macros {g_bank\[(\d+)\].*g_way\[(\d+)\].*u_macro$}]
    if {[dict size $ways] != 16} { error "directory: found [dict size $ways] way macros, expected 16" }
    lassign [core_box] left bottom right top
    lassign [macro_size [dict get $ways {0 0}]] width height
    set bank_width [expr {4 * $width + 2 * $directory_channel + $directory_pair_gap}]
    set starts [list $left [expr {$left + $bank_width + $directory_bank_gap}] \
                     [expr {$right - 2 * $bank_width - $directory_bank_gap}] [expr {$right - $bank_width}]]
    set offsets [list 0 [expr {$width + $directory_channel}] \
                      [expr {2 * $width + $directory_channel + $directory_pair_gap}] \
                      [expr {3 * $width + 2 * $directory_channel + $directory_pair_gap}]]
    for {set bank 0} {$bank < 4} {incr bank} {
        for {set way 0} {$way < 4} {incr way} {
            set x [snap [expr {[lindex $starts $bank] + [lindex $offsets $way]}] 0.054]
            put_macro [dict get $ways "$bank $way"] $x $bottom [expr {$way % 2 ? "R0" : "MY"}]
        }
    }
    set gap [expr {[lindex $starts 2] - [lindex $starts 1] - $bank_width}]
    log_step "directory: 16 ways in 4 banks, [format %.2f $bank_width] um a bank, [format %.2f $gap] um at the centre"
    return [expr {$bottom + $height}]
}

# Find the centre x of a set of pins
proc pins_centre {patterns} {
    set sum 0.0
    set count 0
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$term getName]]} {
                set box [[lindex [$term getBPins] 0] getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
                break
            }
        }
    }
    if {!$count} { error "no pins match $patterns" }
    return [ord::dbu_to_microns [expr {round($sum / $count)}]]
}

# Place the line buffer as a mirrored pair under the memory response data, line bits 255:0 on the west side
proc place_line_buffer {} {
    global line_buffer_channel north_band_depth macro_halo
    set halves [find_macros {u_line_buffer.*g_sram\[(\d+)\].*u_macro$}]
    if {[dict size $halves] != 2} { error "line buffer: found [dict size $halves] macros, expected 2" }
    lassign [core_box] left bottom right top
    lassign [macro_size [dict get $halves 0]] width height
    set centre [pins_centre {mem_rsp_data*}]
    set y [snap [expr {$top - $north_band_depth - $macro_halo - $height}] 2.16]
    set west [snap [expr {$centre - $line_buffer_channel / 2.0 - $width}] 0.054]
    set east [snap [expr {$centre + $line_buffer_channel / 2.0}] 0.054]
    put_macro [dict get $halves 0] $west $y MY
    put_macro [dict get $halves 1] $east $y R0
    log_step "line buffer: pair at x [format %.2f $west] to [format %.2f [expr {$east + $width}]], y [format %.2f $y]"
    return [expr {$east + $width}]
}

# Fence the slots under the invalidation pins, sized from the slot cells' area, with the slot state macros east of it
proc place_slots {directory_top line_buffer_east} {
    global slot_fence_density slot_fence_max_density slot_state_channel north_band_depth macro_halo
    set block [ord::get_db_block]
    lassign [core_box] left bottom right top

    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_slots?* [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    if {![llength $members]} { error "slots: no cell under u_slots" }
    foreach inst [slot_readers $members] {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }

    # Centre the fence under the invalidation pins at its density, between the line buffer and the slot state
    # macros at the core's east edge. A fence that cannot get its density there stops the floorplan.
    set rows [find_macros {u_slot_state.*g_sram\[(\d+)\].*u_macro$}]
    if {[dict size $rows] != 3} { error "slot state: found [dict size $rows] macros, expected 3" }
    lassign [macro_size [dict get $rows 0]] macro_width macro_height
    set low [snap [expr {$directory_top + 2 * $macro_halo}] 0.27]
    set high [snap [expr {$top - $north_band_depth}] 0.27]
    set height [expr {$high - $low}]
    set west_limit [expr {$line_buffer_east + 2 * $macro_halo + 2.0}]
    set east_limit [expr {$right - $macro_width - $slot_state_channel}]
    set width [expr {min($area / $slot_fence_density / $height, $east_limit - $west_limit)}]
    set centre [pins_centre {inv_*}]
    set west [expr {max($centre - $width / 2.0, $west_limit)}]
    set west [snap [expr {min($west, $east_limit - $width)}] 0.054]
    set east [snap [expr {$west + $width}] 0.054]
    set density [expr {$area / (($east - $west) * $height)}]
    if {$density > $slot_fence_max_density} {
        error [format "slots: %.0f um2 of cells need %.0f um of fence width at most %.2f dense, %.0f um is free" \
            $area [expr {$area / $slot_fence_max_density / $height}] $slot_fence_max_density [expr {$east_limit - $west_limit}]]
    }

    set region [odb::dbRegion_create $block slots_fence]
    odb::dbBox_create $region [ord::microns_to_dbu $west] [ord::microns_to_dbu $low] \
                              [ord::microns_to_dbu $east] [ord::microns_to_dbu $high]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region slots]
    foreach inst $members { $group addInst $inst }
    log_step [format "slots: %d cells, %.0f um2, fence x %.2f to %.2f, y %.2f to %.2f, %.0f%% dense" [llength $members] \
        $area $west $east $low $high [expr {100.0 * $density}]]

    # Stack the slot state macros in the middle band with their pins facing the fence
    set x [snap [expr {$east + $slot_state_channel}] 0.054]
    set stack [expr {3 * $macro_height + 2 * 2 * $macro_halo}]
    set y [snap [expr {($low + $high - $stack) / 2.0}] 2.16]
    for {set index 0} {$index < 3} {incr index} {
        put_macro [dict get $rows $index] $x $y R0
        set y [expr {$y + $macro_height + 2 * $macro_halo}]
        set y [expr {ceil($y / 2.16 - 1e-9) * 2.16}]
    }
    log_step "slot state: 3 macros at x [format %.2f $x]"
}

# The logic that selects one slot's fields (the walk engine's, memory port's and response ports' slot
# multiplexers) reads a bit of every slot. Left outside the fence it crowds the fence's edge, and every slot
# bit crosses the edge. Find the gates whose inputs come mostly from the slots or from gates found before,
# level by level for the depth of a slot multiplexer, so that they sit inside the fence beside the slots.
proc slot_readers {members} {
    global slot_reader_levels slot_reader_share
    set inside [dict create]
    foreach inst $members { dict set inside [$inst getName] 1 }
    set found {}
    for {set level 1} {$level <= $slot_reader_levels} {incr level} {
        set added {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[dict exists $inside [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
            set inputs 0
            set from_slots 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr inputs
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [dict exists $inside [[$driver getInst] getName]]} { incr from_slots }
            }
            if {$inputs > 0 && $from_slots >= $slot_reader_share * $inputs} { lappend added $inst }
        }
        foreach inst $added { dict set inside [$inst getName] 1 }
        lappend found {*}$added
        log_step "slots: level $level adds [llength $added] gates that read the slots"
        if {![llength $added]} break
    }
    set modules [dict create]
    foreach inst $found {
        set name [string map {\\ ""} [$inst getName]]
        set module [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
        dict incr modules $module
    }
    log_step "slots: [llength $found] gates join the fence: $modules"
    return $found
}

# Repair buffers join no group, so those that repair left inside the fence would be legalized outside it,
# far from their nets. Give each cell that stands inside a fence and in no group to that fence's group.
proc adopt_fence_cells {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set adopted 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
        log_step "[$region getName]: $adopted new cells join the fence"
    }
}
