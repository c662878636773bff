# Tinian-PTW floorplan and scan check

# Hold a placed DEF and the flow's settings to the floorplan and scan targets (openroad, from the project root)

set design tinian_ptw
source flow/$design/settings.tcl
source flow/pins.tcl
source flow/scan.tcl
proc log_step {text} { puts "check: $text" }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc plain {name} { return [string map {\\ ""} $name] }

# Tell whether any signal net has routed wire
proc any_routed_net {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Check for a 2:1 die with its long edges north and south
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict die [expr {abs($aspect - $die_aspect) < 0.005}] [format "%.2f x %.2f um, width over height %.3f" [um [$die dx]] [um [$die dy]] $aspect]

# Hold the utilization (cells, taps and macros over the core) to its window. On a placed layout the tree, hold
# buffers and repair still add 8 to 24% of the cell area, up to about 5 points, so it may lie up to 6 points under
# the routed target of 63%, never over it. A routed layout is held to the routed band.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
set routed [any_routed_net $block]
if {$routed} {
    lassign $routed_utilization_band low high
    set stage "routed, band"
} else {
    lassign $placed_utilization_window low high
    set stage "placed, window"
}
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f %% %s %.1f to %.1f %% for a routed target of %.1f %%" $utilization $stage $low $high $utilization_target]

# Hold SLVT to a quarter of the cells
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, $counted)}]
verdict threshold_mix [expr {$share <= $slvt_limit}] [format "%.1f %% of %d cells SLVT, limit %.0f %%" $share $counted $slvt_limit]

# Check that macros lie inside the core, overlap nothing and have no cells or rows in their halos
set inside 1
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set inside 0
        puts "  [plain [$inst getName]] lies outside the core"
    }
}
verdict macros_in_core $inside "[llength $macros] macros"

set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
set overlaps 0
set rows_in_halo 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} { incr overlaps }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr rows_in_halo }
    }
    set macro_box($inst) [list $x1 $y1 $x2 $y2]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $macro_box($macro) x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            lappend intruders [plain [$inst getName]]
            break
        }
    }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
verdict macro_keepout [expr {![llength $intruders] && !$rows_in_halo}] \
    "[llength $intruders] cells and $rows_in_halo rows within $macro_halo um of a macro [lrange $intruders 0 4]"

# Check for rows by each macro's pin edge with room for a few hold buffers on every input
set buffer_master [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
set reach [expr {round($hold_reach * $dbu)}]
set short {}
foreach inst $macros {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set x1 [$box xMax]; set x2 [expr {[$box xMax] + $reach}]
    } else {
        set x1 [expr {[$box xMin] - $reach}]; set x2 [$box xMin]
    }
    set room 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set width [expr {min($x2, [$rbox xMax]) - max($x1, [$rbox xMin])}]
        set height [expr {min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin])}]
        if {$width > 0 && $height > 0} { set room [expr {$room + [um $width] * [um $height]}] }
    }
    if {$room < $inputs * $hold_buffers_per_input * $buffer_area} { lappend short [plain [$inst getName]] }
}
verdict hold_room [expr {![llength $short]}] \
    "rows within $hold_reach um of the pins for $hold_buffers_per_input buffers an input: [llength $short] macros short [lrange $short 0 2]"

# Check that each mirrored pair faces its pins across its own channel
proc named_macros {pattern} {
    set found [dict create]
    foreach inst $::macros {
        if {[regexp $pattern [plain [$inst getName]] -> first second]} {
            dict set found [string trim "$first $second"] $inst
        }
    }
    return $found
}
proc pins_east {inst} { return [expr {[$inst getOrient] in {MY R180}}] }
proc facing_pair {west east channel} {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    return [expr {[pins_east $west] && ![pins_east $east] && abs($gap - $channel) < 0.1}]
}
set ways [named_macros {g_bank\[(\d+)\].*g_way\[(\d+)\].*u_macro$}]
set pairs_ok [expr {[dict size $ways] == 16}]
for {set bank 0} {$bank < 4 && $pairs_ok} {incr bank} {
    foreach {west east} {0 1 2 3} {
        if {![facing_pair [dict get $ways "$bank $west"] [dict get $ways "$bank $east"] $directory_channel]} { set pairs_ok 0 }
    }
    set west_edge [[[dict get $ways "$bank 0"] getBBox] xMin]
    set west_of_centre [expr {$west_edge < [$die xMax] / 2}]
    if {$west_of_centre != ($bank < 2)} { set pairs_ok 0 }
}
verdict directory_orientation $pairs_ok "16 ways, banks 0 and 1 west of the centre, each pair facing a $directory_channel um channel"
set halves [named_macros {u_line_buffer.*g_sram\[(\d+)\].*u_macro$}]
verdict line_buffer_orientation [expr {[dict size $halves] == 2 && [facing_pair [dict get $halves 0] [dict get $halves 1] $line_buffer_channel]}] \
    "line bits 255:0 west, the pair facing a $line_buffer_channel um channel"
set rows [named_macros {u_slot_state.*g_sram\[(\d+)\].*u_macro$}]
set rows_ok [expr {[dict size $rows] == 3}]
dict for {index inst} $rows { if {[pins_east $inst]} { set rows_ok 0 } }
verdict slot_state_orientation $rows_ok "3 macros with their pins facing west to the slot fence"
set south_top [expr {[$core yMin] + round($south_band_depth * $dbu)}]
set north_bottom [expr {[$core yMax] - round($north_band_depth * $dbu)}]
set bands_ok 1
dict for {key inst} $ways { if {[[$inst getBBox] yMax] > $south_top} { set bands_ok 0 } }
foreach inst $macros { if {[[$inst getBBox] yMax] > $north_bottom} { set bands_ok 0 } }
verdict bands $bands_ok "directory within the south $south_band_depth um, no macro in the north $north_band_depth um"

# Check that every cell of u_slots lies inside the fence
set fence_ok 0
set outside 0
foreach region [$block getRegions] {
    if {[$region getName] ne "slots_fence"} continue
    set box [lindex [$region getBoundaries] 0]
    set fence_ok 1
    foreach inst [$block getInsts] {
        if {![string match u_slots?* [plain [$inst getName]]]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} { incr outside }
    }
}
verdict slot_fence [expr {$fence_ok && !$outside}] "$outside slot cells outside the fence"

# Check each edge's pins against the frozen order, the alternating layers and the pitch
set order [read_pin_order $pin_order_file]
set pins_ok 1
set problems {}
foreach edge {north south} {
    set placed {}
    foreach port [dict get $order $edge] {
        set term [$block findBTerm $port]
        if {$term eq "NULL"} { lappend problems "$port missing"; set pins_ok 0; continue }
        set bpin [lindex [$term getBPins] 0]
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
        if {!$on_edge} { lappend problems "$port not on the $edge edge"; set pins_ok 0 }
        lappend placed [list $port [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
    }
    set sorted [lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }]
    if {$sorted ne [dict get $order $edge]} { lappend problems "$edge pins out of order"; set pins_ok 0 }
    set index 0
    set previous ""
    foreach item $placed {
        lassign $item port x layer
        set expected [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        if {$layer ne $expected} { lappend problems "$port on $layer, not $expected"; set pins_ok 0 }
        if {$previous ne "" && abs([um [expr {$x - $previous}]] - $pin_pitch) > 0.01} {
            lappend problems "$port [format %.3f [um [expr {$x - $previous}]]] um from the pin before"
            set pins_ok 0
        }
        set previous $x
        incr index
    }
}
set stray 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box yMax] != [$die yMax] && [$box yMin] != [$die yMin]} { incr stray }
}
if {$stray} { lappend problems "$stray pins off the north and south edges"; set pins_ok 0 }
verdict pins $pins_ok "[llength [dict get $order north]] north and [llength [dict get $order south]] south pins in order [lrange $problems 0 4]"

# Check that every cell's supply pins are on the net of their kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr unconnected }
    }
}
verdict supplies [expr {!$unconnected}] "$unconnected supply pins off their nets"

# Check that signals stop at M7 and that the two top layers carry supplies alone
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_pins 0
foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$term getSigType] ni {POWER GROUND}} { incr high_pins }
        }
    }
}
set supply_ok 1
foreach layer $supply_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} { set supply_ok 0 }
}
# Refuse special wiring on signal nets (routed signal wires stop at the router's top layer, which the settings give)
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} { set supply_ok 0 }
}

# Count routed signal nets with wire or vias on the supply layers, from the DEF's regular nets
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set high_nets 0
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first >= 0 && $last > $first} {
    set layers [join $supply_layers |]
    foreach net [split [string range $text $first $last] ";"] {
        if {[regexp "(ROUTED|NEW|FIXED|COVER)\\s+($layers)\\s" $net]} { incr high_nets }
    }
}
unset text
verdict routing_layers [expr {!$high_pins && !$high_nets && $supply_ok && $top_signal eq "M7"}] \
    "signals on $signal_layers, $supply_layers for supplies alone; $high_pins signal pins and $high_nets routed signal nets above $top_signal"

# Trace the chains from scan_in[i] to scan_out[i]. Every clk flop but the excluded ones must be on one, the
# chains balanced within one flop, and none may end on a synchronizer's first stage.
proc follow_to_scan_input {net} {
    set seen 0
    set queue [list $net]
    while {[llength $queue] && $seen < 4096} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr seen
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[is_buffer_or_inverter [$inst getMaster]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return ""
}
proc follow_to_port {net} {
    set queue [list $net]
    set seen 0
    while {[llength $queue] && $seen < 4096} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr seen
        foreach term [$net getBTerms] { if {[$term getIoType] eq "OUTPUT"} { return [$term getName] } }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer_or_inverter [$inst getMaster]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} { lappend queue $out }
            }
        }
    }
    return ""
}
set lengths {}
set chain_problems {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL"} { lappend chain_problems "no scan_in\[$chain\]"; continue }
    set flop [follow_to_scan_input [$term getNet]]
    set length 0
    set last ""
    while {$flop ne "" && $length < 100000} {
        if {[dict exists $on_chain $flop]} { lappend chain_problems "chain $chain meets a flop twice"; break }
        dict set on_chain $flop $chain
        incr length
        set last $flop
        set out [[$flop findITerm QN] getNet]
        set next [follow_to_scan_input $out]
        if {$next eq ""} {
            set port [follow_to_port $out]
            if {$port ne "scan_out\[$chain\]"} { lappend chain_problems "chain $chain ends at '$port'" }
        }
        set flop $next
    }
    lappend lengths $length
    if {$last ne "" && [is_first_stage $last]} { lappend chain_problems "chain $chain ends on the first stage [plain [$last getName]]" }
}
set unscanned {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk" || [is_excluded [plain [$inst getName]]]} continue
    incr scan_flops
    if {![dict exists $on_chain $inst]} { lappend unscanned [plain [$inst getName]] }
}
set balanced [expr {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
verdict scan_chains [expr {$balanced && ![llength $chain_problems] && ![llength $unscanned] && $scan_flops > 0}] \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $scan_flops clk flops, [llength $unscanned] unscanned [lrange $unscanned 0 2] [lrange $chain_problems 0 2]"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
