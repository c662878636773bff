# Tinian-PTW spare cells and identification-code ties

# Collect the fixed cells of each row as {xmin xmax} spans, so that hand-placed cells can step round the taps
proc fixed_spans {} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# Find the row that holds a point, or "" where no row piece does
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return ""
}

# Find the first start at or east of x, on the row's sites, where a run of the given width meets no fixed cell and
# stays on the row and inside the limits. Returns "" if there is none within the reach.
proc free_run {row x width spans reach {limits {}}} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site}]
    set taken [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    lassign [concat $limits [list [$box xMin] [$box xMax]]] low high
    set low [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
    for {} {$start + $width <= $high && $start - $x <= $reach} {incr start $site} {
        if {$start < $low} continue
        set clear 1
        foreach span $taken {
            if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} { return $start }
    }
    return ""
}

proc place_fixed {inst x row status} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus $status
}

proc row_index_of {row} {
    return [lsearch -exact [[ord::get_db_block] getRows] $row]
}

# Place the identification code's tie pairs in one fixed cluster above the directory, just west of the channel
# between banks 1 and 2. The clock trunk leaves clk through that channel, so a later change of the code reroutes
# no wire beside it.
proc place_id_ties {} {
    global id_cluster_pairs_per_row id_cluster_gap macro_halo
    set block [ord::get_db_block]
    set pairs {}
    for {set bit 1} {$bit < 32} {incr bit} {
        set high [$block findInst "u_tap.u_id_cells.g_bit\\\[$bit\\\].u_high"]
        set low [$block findInst "u_tap.u_id_cells.g_bit\\\[$bit\\\].u_low"]
        if {$high eq "NULL" || $low eq "NULL"} { error "id ties: bit $bit has no tie pair" }
        lappend pairs [list $bit $high $low]
    }

    # Find the channel and the row above the directory's halo
    set ways [find_macros {g_bank\[(\d+)\].*g_way\[(\d+)\].*u_macro$}]
    set west_bank [[dict get $ways {1 3}] getBBox]
    set east_bank [[dict get $ways {2 0}] getBBox]
    set channel_west [ord::dbu_to_microns [expr {max([$west_bank xMax], [[[dict get $ways {1 2}] getBBox] xMax])}]]
    set channel_east [ord::dbu_to_microns [expr {min([$east_bank xMin], [[[dict get $ways {2 1}] getBBox] xMin])}]]
    set directory_top [ord::dbu_to_microns [$west_bank yMax]]

    set pair_width [expr {[[[lindex $pairs 0 1] getMaster] getWidth] + [[[lindex $pairs 0 2] getMaster] getWidth]}]
    set step [expr {$pair_width + [ord::microns_to_dbu $id_cluster_gap]}]
    set cluster_width [expr {$id_cluster_pairs_per_row * $step}]
    set east [ord::microns_to_dbu [expr {$channel_west - $macro_halo - $id_cluster_gap}]]
    set west [expr {$east - $cluster_width}]
    set spans [fixed_spans]

    # Fill every second row from the first one clear of the halo, eight pairs a row
    set row ""
    for {set lift 0} {$row eq "" && $lift < 8} {incr lift} {
        set row [row_at [expr {$west + 1}] [ord::microns_to_dbu [expr {$directory_top + $macro_halo + 0.05 + 0.27 * $lift}]]]
    }
    if {$row eq ""} { error "id ties: no row above the directory at the cluster" }
    set first_y [[$row getBBox] yMin]
    set rows [[ord::get_db_block] getRows]
    set index [row_index_of $row]
    set placed 0
    while {$placed < [llength $pairs]} {
        set row [lindex $rows $index]
        set x $west
        for {set slot 0} {$slot < $id_cluster_pairs_per_row && $placed < [llength $pairs]} {incr slot} {
            set start [free_run $row $x $pair_width $spans [ord::microns_to_dbu 2.0]]
            if {$start eq ""} { error "id ties: no room for a pair in row [$row getName] at x [ord::dbu_to_microns $x]" }
            lassign [lindex $pairs $placed] bit high low
            place_fixed $high $start $row FIRM
            place_fixed $low [expr {$start + [[$high getMaster] getWidth]}] $row FIRM
            set x [expr {$start + $step}]
            incr placed
        }
        incr index 2
    }
    log_step [format "id ties: 31 pairs fixed at x %.2f to %.2f from y %.2f, %.2f um west of the clock channel at %.2f to %.2f" \
        [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] [ord::dbu_to_microns $first_y] \
        [expr {$channel_west - [ord::dbu_to_microns $east]}] $channel_west $channel_east]
}

# Keep the tie pairs and their nets through every repair
proc keep_id_ties {} {
    set cells [get_cells -quiet {u_tap.u_id_cells.g_bit*}]
    if {[llength $cells] != 62} { error "id ties: found [llength $cells] tie cells, expected 62" }
    set_dont_touch $cells
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { set_dont_touch $net }
        }
    }
}

# Centres of the spare groups: a grid over the standard-cell area, and one more group in each square of the
# grid's pitch over the slot fence and over the north band
proc spare_centres {} {
    global spare_pitch north_band_depth
    lassign [core_box] left bottom right top
    set centres {}
    for {set y [expr {$bottom + $spare_pitch / 2.0}]} {$y < $top} {set y [expr {$y + $spare_pitch}]} {
        for {set x [expr {$left + $spare_pitch / 2.0}]} {$x < $right} {set x [expr {$x + $spare_pitch}]} {
            lappend centres [list grid $x $y]
        }
    }
    set fence [lindex [[lindex [[ord::get_db_block] getRegions] 0] getBoundaries] 0]
    set areas [list fence [lmap value [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] { ord::dbu_to_microns $value }]]
    lappend areas north [list $left [expr {$top - $north_band_depth}] $right $top]
    foreach {kind area} $areas {
        lassign $area x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
        set lines [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set line 0} {$line < $lines} {incr line} {
                lappend centres [list $kind [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                                              [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
            }
        }
    }
    return $centres
}

# Place one spare group in two neighbouring rows near its centre, inside the fence's box or wholly outside it as
# the centre is. Rows cut short by macros are passed over: the directory's and the line buffer's pin channels hold
# the memories' input logic, and the channel at the core's south centre holds the TAP and the clock root.
proc place_spare_group {members x y spans fence_box} {
    set widths [lmap row_members $members { tcl::mathop::+ {*}[lmap inst $row_members { [$inst getMaster] getWidth }] }]
    set width [tcl::mathfunc::max {*}$widths]
    lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
    set inside [expr {$x >= $fence_x0 && $x < $fence_x1 && $y >= $fence_y0 && $y < $fence_y1}]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set reach [ord::microns_to_dbu 3.0]
    set shortest [ord::microns_to_dbu $::spare_shortest_row]

    # Try rows and shifts from the centre outwards until two rows, one above the other, take the group
    foreach row_step {0 -1 1 -2 2 -4 4 -6 6 -8 8 -12 12 -16 16} {
        foreach shift {0 -6 6 -12 12 -18 18} {
            set start_x [expr {$x - $width / 2 + [ord::microns_to_dbu $shift]}]
            set centre_x [expr {$start_x + $width / 2}]
            set lower [row_at $centre_x [expr {$y + $row_step * $row_height}]]
            if {$lower eq "" || [[$lower getBBox] dx] < $shortest} continue
            set upper [row_at $centre_x [expr {[[$lower getBBox] yMax] + 1}]]
            if {$upper eq "" || [[$upper getBBox] dx] < $shortest} continue
            set starts {}
            foreach row [list $lower $upper] row_width $widths {
                set row_box [$row getBBox]
                if {$inside} {
                    if {[$row_box yMin] < $fence_y0 || [$row_box yMax] > $fence_y1} break
                    set start [free_run $row $start_x $row_width $spans $reach [list $fence_x0 $fence_x1]]
                } else {
                    set start [free_run $row $start_x $row_width $spans $reach]
                    if {$start ne "" && [$row_box yMax] > $fence_y0 && [$row_box yMin] < $fence_y1 \
                            && $start < $fence_x1 && $start + $row_width > $fence_x0} {
                        set start ""
                    }
                }
                if {$start eq ""} break
                lappend starts $start
            }
            if {[llength $starts] != 2} continue

            foreach row [list $lower $upper] row_members $members start $starts row_width $widths {
                dict lappend spans [[$row getBBox] yMin] [list $start [expr {$start + $row_width}]]
                set position $start
                foreach inst $row_members {
                    place_fixed $inst $position $row FIRM
                    incr position [[$inst getMaster] getWidth]
                }
            }
            return [list $spans $inside]
        }
    }
    return ""
}

# Add the spare groups after the first global placement. Gate inputs and flop data go low through the group's tie
# cell and outputs stay open. The flops take the register tree's clock and scan_en, and join the chains when they
# are stitched, so that they keep a clock leaf and a chain place for a later fix.
proc add_spare_groups {} {
    global spare_gates spare_flop spare_flops spare_tie spare_shortest_row
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the clock and scan enable nets of the scan flops on the register tree
    set clock_use [dict create]
    set enable_use [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [ungated_clock_root $clock] eq "clk"} { dict incr clock_use [$clock getName] }
        set enable [[$inst findITerm SE] getNet]
        if {$enable ne "NULL"} { dict incr enable_use [$enable getName] }
    }
    if {![dict size $clock_use] || ![dict size $enable_use]} { error "spares: no scan flop on the register tree" }
    set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_use] 0]]
    set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_use] 0]]

    set scan_tie [$block findNet scan_tie_low]
    if {$scan_tie eq "NULL"} { error "spares: no scan_tie_low net to hold SI until the chains are stitched" }

    set fence [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
    set fence_box [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
    set fence_group [lindex [[lindex [$block getRegions] 0] getGroups] 0]
    set spans [fixed_spans]

    set group 0
    set counts [dict create grid 0 fence 0 north 0]
    set cells 0
    set area 0.0
    foreach centre [spare_centres] {
        lassign $centre kind x y
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        set row [row_at $x $y]
        if {$kind eq "grid" && ($row eq "" || [[$row getBBox] dx] < [ord::microns_to_dbu $spare_shortest_row])} continue

        # Create the group's cells
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [lindex [signal_iterms $tie] 0] connect $low
        set gates {}
        set flops {}
        set index 0
        foreach {master count} $spare_gates {
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
                foreach iterm [signal_iterms $inst] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                lappend gates $inst
                incr index
            }
        }
        for {set copy 0} {$copy < $spare_flops} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${group}_$index]
            [$inst findITerm D] connect $low
            [$inst findITerm SI] connect $scan_tie
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm CLK] connect $clock_net
            lappend flops $inst
            incr index
        }

        # Lay the gates in one row and the flops, tie, inverters and buffers in the row above
        set lower {}
        set upper [concat $flops [list $tie]]
        foreach inst $gates {
            if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} { lappend upper $inst } else { lappend lower $inst }
        }
        set placed [place_spare_group [list $lower $upper] $x $y $spans $fence_box]
        if {$placed eq ""} {
            foreach inst [concat $gates $flops [list $tie]] { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $low
            log_step [format "spares: no room for a %s group near x %.1f, y %.1f" $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            continue
        }
        lassign $placed spans inside
        if {$inside} {
            foreach inst [concat $gates $flops [list $tie]] { $fence_group addInst $inst }
        }
        dict incr counts $kind
        foreach inst [concat $gates $flops [list $tie]] {
            incr cells
            set area [expr {$area + [area_um2 [$inst getMaster]]}]
        }
        incr group
    }
    log_step [format "spares: %d groups (%d on the grid, %d more in the fence, %d more in the north band), %d cells, %.1f um2" \
        $group [dict get $counts grid] [dict get $counts fence] [dict get $counts north] $cells $area]
    return $group
}

# Keep the spare gates, their ties and the tie nets through every repair. The spare flops stay free, because the
# clock tree builder stops on an untouchable flop.
proc keep_spare_gates {} {
    set cells [get_cells -quiet {spare_*}]
    set gates {}
    foreach cell $cells {
        if {![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} { lappend gates $cell }
    }
    if {![llength $gates]} { error "spares: no spare gate to keep" }
    set_dont_touch $gates
    set_dont_touch [get_nets -quiet {spare_*_low}]
    log_step "spares: [llength $gates] spare gates and ties kept through repair"
}
