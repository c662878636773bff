# Tinian-PTW static IR drop

source flow/tinian_ptw/settings.tcl
set database $::env(IR_DATABASE)
set power_file $::env(IR_POWER)
set sources_file $::env(IR_SOURCES)
set limits_file $::env(IR_LIMITS)
set out_dir $::env(IR_OUT)
if {[info exists ::env(IR_STRAPS)] && $::env(IR_STRAPS) ne ""} { set straps_file $::env(IR_STRAPS) }
file mkdir $out_dir
set_thread_count $threads

proc log_step {text} {
    puts "ir: $text"
}

# Read the layout
log_step "reading $database"
if {[file extension $database] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the layer resistances in the platform's units, M8 and M9 raised for dishing. The macros' Liberty files give
# the session its units first: without one they are ohms and metres, setRC.tcl then reads 1e9 times too low, and
# OpenROAD refuses set_cmd_units.
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set_cmd_units -resistance kOhm -distance um
source $platform_dir/setRC.tcl
dict for {layer resistance} $ir_layer_resistance {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $ir_layer_derate}]
}
foreach layer {M1 M7 M8 M9} {
    set tech_layer [$tech findLayer $layer]
    set square [$tech_layer getResistance]
    if {$square < 0.1 || $square > 2.0} { error "ir: $layer reads $square ohm a square, so the resistance units are wrong" }
    log_step [format "%s %.4f ohm a square" $layer $square]
}

# Polishing loss of an added strap, on the 100 nm film of "Chemical mechanical planarization overview", since
# the kit gives no metal thickness. Dishing starts at 10 um and reaches 50 nm at 100 um (its paragraph on
# dishing), growing with the logarithm of the width ("Modeling CMP for copper dual damascene interconnects",
# the copper-dishing model). The thickness spreads over 15 nm inside the 30 to 70% density window and over
# 50 nm outside it (the paragraph on dummy fill), and a strap can lie half of that below the nominal thickness.
set film_nm 100.0
set isolation_window 100.0
proc strap_derate {width density} {
    global film_nm
    if {$width > 100.0} { return "" }
    set dishing [expr {$width > 10.0 ? 50.0 * log10($width / 10.0) : 0.0}]
    set spread [expr {$density >= 0.30 && $density <= 0.70 ? 15.0 : 50.0}]
    set loss [expr {$dishing + $spread / 2.0}]
    return [list $dishing [expr {$spread / 2.0}] [expr {$film_nm / ($film_nm - $loss)}]]
}

# Find the added straps of the list: shapes of the line's layer and width centred on a matching macro.
# The grid runs each strap on to the next strap across it, so a strap can reach past the macro by up to an M8 pitch.
set straps {}
set failed_straps {}
set seen [dict create]
set channel [open $straps_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set line [string trim $line]
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields pattern layer width
    if {[llength $fields] != 6} {
        lappend failed_straps "$line: a strap needs pattern, layer, width, spacing, pitch and offset"
        continue
    }
    if {$layer ni {M5 M6 M7}} {
        lappend failed_straps "$line: added straps are local straps on M5 to M7"
        continue
    }
    if {[dict exists $seen $pattern $layer $width]} {
        lappend failed_straps "$line: another line lays straps of this layer and width over the same macros"
        continue
    }
    dict set seen $pattern $layer $width 1
    set width_dbu [ord::microns_to_dbu $width]
    set reach [ord::microns_to_dbu [expr {$macro_halo + [lindex $m8_strap 2]}]]
    set shapes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp -- $pattern [$inst getName]]} continue
        set outline [$inst getBBox]
        foreach net {VDD VSS} {
            foreach wire [[$block findNet $net] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    if {abs(min([$box getDX], [$box getDY]) - $width_dbu) > 1} continue
                    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$centre_x < [$outline xMin] || $centre_x > [$outline xMax]} continue
                    if {$centre_y < [$outline yMin] || $centre_y > [$outline yMax]} continue
                    if {[$box xMin] < [$outline xMin] - $reach || [$box xMax] > [$outline xMax] + $reach} continue
                    if {[$box yMin] < [$outline yMin] - $reach || [$box yMax] > [$outline yMax] + $reach} continue
                    lappend shapes [list $net $wire $box]
                }
            }
        }
    }
    set shapes [lsort -unique $shapes]
    if {![llength $shapes]} {
        lappend failed_straps "$line: no such strap in the layout, so its derate cannot be applied"
        continue
    }
    lappend straps [dict create line $line pattern $pattern layer $layer width $width shapes $shapes]
}
close $channel

# Measure each strap line's metal density on its layer, signal wires and supply straps alike, over its straps
# grown by half the isolation window on each side and kept within the die
set die [$block getDieArea]
set half [ord::microns_to_dbu [expr {$isolation_window / 2.0}]]
set windows {}
foreach strap $straps {
    set left [$die xMax]
    set bottom [$die yMax]
    set right [$die xMin]
    set top [$die yMin]
    foreach shape [dict get $strap shapes] {
        set box [lindex $shape 2]
        set left [expr {min($left, [$box xMin] - $half)}]
        set bottom [expr {min($bottom, [$box yMin] - $half)}]
        set right [expr {max($right, [$box xMax] + $half)}]
        set top [expr {max($top, [$box yMax] + $half)}]
    }
    lappend windows [list [dict get $strap layer] [expr {max($left, [$die xMin])}] [expr {max($bottom, [$die yMin])}] \
        [expr {min($right, [$die xMax])}] [expr {min($top, [$die yMax])}]]
}
proc add_overlap {areas_name windows layer x0 y0 x1 y1} {
    upvar $areas_name areas
    set index 0
    foreach window $windows {
        lassign $window window_layer left bottom right top
        if {$window_layer eq $layer} {
            set dx [expr {min($x1, $right) - max($x0, $left)}]
            set dy [expr {min($y1, $top) - max($y0, $bottom)}]
            if {$dx > 0 && $dy > 0} { lset areas $index [expr {[lindex $areas $index] + double($dx) * $dy}] }
        }
        incr index
    }
}
set areas [lrepeat [llength $windows] 0.0]
if {[llength $straps]} {
    set layers [lsort -unique [lmap window $windows { lindex $window 0 }]]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
                add_overlap areas $windows [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
                add_overlap areas $windows [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Narrow each added strap about its centre line by its derate, which raises its resistance by the same factor
set index 0
foreach strap $straps {
    lassign [lindex $windows $index] layer left bottom right top
    set density [expr {[lindex $areas $index] / (double($right - $left) * ($top - $bottom))}]
    set derate [strap_derate [dict get $strap width] $density]
    if {$derate eq ""} {
        lappend failed_straps "[dict get $strap line]: no derate for this width"
        lset straps $index {}
        incr index
        continue
    }
    lassign $derate dishing thinning factor
    set drawn {}
    foreach shape [dict get $strap shapes] {
        lassign $shape net wire box
        set tech_layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lappend drawn [list $net $x0 $y0 $x1 $y1]
        set kept [expr {round(min($x1 - $x0, $y1 - $y0) / $factor)}]
        if {$x1 - $x0 < $y1 - $y0} {
            set x0 [expr {($x0 + $x1 - $kept) / 2}]
            set x1 [expr {$x0 + $kept}]
        } else {
            set y0 [expr {($y0 + $y1 - $kept) / 2}]
            set y1 [expr {$y0 + $kept}]
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $tech_layer $x0 $y0 $x1 $y1 STRIPE
    }
    lset straps $index [dict merge $strap [dict create density $density dishing $dishing thinning $thinning \
        factor $factor kept [ord::dbu_to_microns $kept] drawn $drawn]]
    log_step [format "%d %s straps of %s um over %s, density %.0f %%, derate %.3f, analysed at %.3f um" \
        [llength [dict get $strap shapes]] $layer [dict get $strap width] [dict get $strap pattern] \
        [expr {100.0 * $density}] $factor [ord::dbu_to_microns $kept]]
    incr index
}
foreach failure $failed_straps {
    puts "FAIL strap $failure"
}
if {[llength $failed_straps]} {
    exit 1
}

# Read the limit and the SRAM powers from the limits file
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> limit_pct]} {
    error "ir: $limits_file gives no ir_drop_pct"
}
if {![regexp {\[power\.macro_mw\]\n((?:[^\[\n][^\n]*\n)*)} $limits_text -> macro_lines]} {
    error "ir: $limits_file gives no power.macro_mw"
}
set macro_watts [dict create]
foreach {-> master milliwatts} [regexp -all -inline -line {^\s*(\w+)\s*=\s*([0-9.]+)} $macro_lines] {
    dict set macro_watts $master [expr {$milliwatts / 1e3}]
}

# Read the power of each instance from the virus run
set channel [open $power_file]
gets $channel header
if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "ir: $power_file has an unknown header: $header"
}
set watts [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $channel
log_step "[dict size $watts] instance powers from $power_file"

# Find the clock tree's buffers and gates, whose activity the simulation gives exactly
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}

# Keep a margin for glitches, which the zero-delay simulation misses, and for the spread between seeds
set glitch_allowance 0.25
set seed_spread 0.1e-3

# Scale every instance to the analysis load, SRAMs with their stated power added to their own Liberty power.
# The glitch load is the allowance on every cell outside the memories and the clock tree.
set loads {}
set total 0.0
set glitch_total 0.0
set macro_total 0.0
set macro_liberty 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    set power [dict get $watts $name]
    set glitch [expr {$glitch_allowance * $power}]
    if {[dict exists $macro_watts $master]} {
        set macro_liberty [expr {$macro_liberty + $power}]
        set power [expr {$power + [dict get $macro_watts $master]}]
        set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
        set glitch 0.0
    } elseif {[dict exists $clock_drivers [$inst getName]]} {
        set glitch 0.0
    }
    lappend loads [$inst getName] [expr {$power * $ir_load_scale}] [expr {$glitch * $ir_load_scale}]
    set total [expr {$total + $power * $ir_load_scale}]
    set glitch_total [expr {$glitch_total + $glitch * $ir_load_scale}]
    dict unset watts $name
}
if {[llength $missing] || [dict size $watts]} {
    error "ir: the layout and $power_file differ in [llength $missing] and [dict size $watts] instances\
        ([lrange $missing 0 2] [lrange [dict keys $watts] 0 2])"
}
log_step [format "load %.2f mW at %.2f times, SRAMs %.2f mW stated and %.2f mW from their Liberty before scaling" \
    [expr {$total * 1e3}] $ir_load_scale [expr {$macro_total * 1e3}] [expr {$macro_liberty * 1e3}]]

# Read the feed points of each net from the sign-off sources
set channel [open $sources_file]
set sources_text [read $channel]
close $channel
set feeds [dict create]
foreach net {VDD VSS} {
    if {![regexp "\n$net = \\\[(\[^=\]*)\n\\\]" $sources_text -> body]} { error "ir: $sources_file has no $net list" }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $body] {
        dict lappend feeds $net [list $layer $x $y]
    }
}

# Hold each net at its feed points only, each a square of the strap's width
foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    set level [expr {$net eq "VDD" ? $ir_supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $level

    # Turn the block pins into plain wires, so that only the feed points hold the net at its level
    set pin_wire [odb::dbSWire_create $supply_net ROUTED]
    foreach term [$supply_net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }

    set vsrc [open $out_dir/$net.vsrc w]
    foreach feed [dict get $feeds $net] {
        lassign $feed layer x y
        set point_x [ord::microns_to_dbu $x]
        set point_y [ord::microns_to_dbu $y]
        set width ""
        foreach wire [$supply_net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
                    set width [ord::dbu_to_microns [expr {min([$box getDX], [$box getDY])}]]
                }
            }
        }
        if {$width eq ""} { error "ir: the feed point $layer $x $y lies on no wire of $net" }
        puts $vsrc "$x,$y,$width,$level"
    }
    close $vsrc
    log_step "$net fed at [llength [dict get $feeds $net]] points"
}

# Solve one net and return its worst drop as {drop instance x y} and the worst drop of each tile
proc solve_net {net level prefix} {
    global out_dir ir_tile
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$prefix$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$prefix$net.current.csv
    set channel [open $out_dir/$prefix$net.voltage.csv]
    gets $channel
    set worst [list 0.0 "" 0 0]
    set tiles [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $level)}]
        if {$drop > [lindex $worst 0]} { set worst [list $drop [string map {\\ {}} $instance] $x $y] }
        set tile [list [expr {int($x / $ir_tile)}] [expr {int($y / $ir_tile)}]]
        if {![dict exists $tiles $tile] || $drop > [dict get $tiles $tile]} { dict set tiles $tile $drop }
    }
    close $channel
    if {[lindex $worst 1] eq ""} { error "ir: the analysis of $net gave no voltages" }
    return [list $worst $tiles]
}

# Solve the glitch load alone first. The drop is linear in the load, so its worst drop is what glitches can add.
foreach {instance power glitch} $loads {
    set_pdnsim_inst_power -inst $instance -power $glitch
}
set glitch_worst 0.0
foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $ir_supply : 0.0}]
    lassign [solve_net $net $level glitch_] worst
    log_step [format "%s worst drop of the glitch load %.2f mV at %s" $net [expr {[lindex $worst 0] * 1e3}] [lindex $worst 1]]
    set glitch_worst [expr {max($glitch_worst, [lindex $worst 0])}]
}
set margin [expr {$glitch_worst + $seed_spread}]
set limit [expr {$limit_pct / 100.0 * $ir_supply}]
set aim [expr {$limit - $margin}]

# Write the analysis report header
set report [open $out_dir/ir.rpt w]
puts $report "Static IR drop of [$block getName]"
puts $report ""
puts $report "layout            $database"
puts $report "instance powers   $power_file"
puts $report "feed points       $sources_file"
puts $report "added straps      $straps_file"
puts $report [format "load              %.2f mW (%.2f times the virus run, SRAMs included)" [expr {$total * 1e3}] $ir_load_scale]
puts $report [format "M8, M9            %.2f times the extraction rules" $ir_layer_derate]
puts $report "supply            $ir_supply V, limit $limit_pct %"
puts $report ""
puts $report [format "The SRAMs count about twice: the stated %.2f mW is added to the %.2f mW that their own Liberty gives," \
    [expr {$macro_total * 1e3}] [expr {$macro_liberty * 1e3}]]
puts $report "which errs high."
puts $report ""
puts $report "Margin for the estimates"
puts $report [format "  glitches, %2.0f %% of the cells outside the memories and the clock tree (%.2f mW)" \
    [expr {100 * $glitch_allowance}] [expr {$glitch_total * 1e3}]]
puts $report [format "    worst drop of that load alone  %6.2f mV" [expr {$glitch_worst * 1e3}]]
puts $report [format "  spread between seeds             %6.2f mV" [expr {$seed_spread * 1e3}]]
puts $report [format "  margin                           %6.2f mV, so each tile must stay within %.2f mV (%.2f %%)" \
    [expr {$margin * 1e3}] [expr {$aim * 1e3}] [expr {100.0 * $aim / $ir_supply}]]
puts $report ""
puts $report "Added straps, each narrowed by its derate"
puts $report [format "%-24s %-5s %6s %6s %8s %8s %8s %7s %8s" pattern layer "um" shapes density "dish nm" "thin nm" derate analysed]
foreach strap $straps {
    puts $report [format "%-24s %-5s %6.3f %6d %7.0f%% %8.1f %8.1f %7.3f %8.3f" [dict get $strap pattern] \
        [dict get $strap layer] [dict get $strap width] [llength [dict get $strap shapes]] [expr {100.0 * [dict get $strap density]}] \
        [dict get $strap dishing] [dict get $strap thinning] [dict get $strap factor] [dict get $strap kept]]
}
if {![llength $straps]} { puts $report "none" }

# Solve each net at the full load
foreach {instance power glitch} $loads {
    set_pdnsim_inst_power -inst $instance -power $power
}
set failed 0
set above 0
foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $ir_supply : 0.0}]
    lassign [solve_net $net $level ""] worst tiles
    lassign $worst drop worst_instance worst_x worst_y
    set percent [expr {100.0 * $drop / $ir_supply}]

    # Find the largest currents in the top straps and their vias
    set channel [open $out_dir/$net.current.csv]
    gets $channel
    set largest [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] layer_from x_from y_from layer_to x_to y_to current
        set kind [expr {$layer_from eq $layer_to ? $layer_from : "$layer_from-$layer_to"}]
        if {$kind ni {M7 M8 M9 M7-M8 M8-M7 M8-M9 M9-M8}} continue
        set kind [string map {M8-M7 M7-M8 M9-M8 M8-M9} $kind]
        set current [expr {abs($current)}]
        if {![dict exists $largest $kind] || $current > [lindex [dict get $largest $kind] 0]} {
            dict set largest $kind [list $current $x_from $y_from]
        }
    }
    close $channel

    # Report the net
    set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%s %s worst drop %.2f mV (%.2f %%, limit %s %%) at %s (%.1f, %.1f)" \
        $verdict $net [expr {$drop * 1e3}] $percent $limit_pct $worst_instance $worst_x $worst_y]
    puts $line
    puts $report ""
    puts $report $line
    puts $report ""
    puts $report "Hot tiles of $ir_tile um, worst first"
    puts $report [format "%-18s %10s %8s" "tile (um)" "drop (mV)" "(%)"]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $tiles]
    foreach {tile tile_drop} [lrange $ranked 0 19] {
        lassign $tile column row
        set place [format "%.0f-%.0f, %.0f-%.0f" [expr {$column * $ir_tile}] [expr {($column + 1) * $ir_tile}] \
            [expr {$row * $ir_tile}] [expr {($row + 1) * $ir_tile}]]
        set note [expr {$tile_drop > $aim ? "  above the margin" : ""}]
        puts $report [format "%-18s %10.2f %8.2f%s" $place [expr {$tile_drop * 1e3}] [expr {100.0 * $tile_drop / $ir_supply}] $note]
    }
    foreach {tile tile_drop} $ranked {
        if {$tile_drop > $aim} { incr above }
    }
    puts $report ""
    puts $report "Largest currents in the top straps and vias"
    puts $report [format "%-8s %12s %20s" "layer" "current (mA)" "at (um)"]
    foreach kind {M7 M7-M8 M8 M8-M9 M9} {
        if {![dict exists $largest $kind]} continue
        lassign [dict get $largest $kind] current x y
        puts $report [format "%-8s %12.3f %20s" $kind [expr {$current * 1e3}] "($x, $y)"]
        log_step [format "%s largest %s current %.3f mA at (%s, %s)" $net $kind [expr {$current * 1e3}] $x $y]
    }
}
puts $report ""
puts $report "Tiles above the margin: $above"
close $report

# Write the outlines that the drop maps draw over the voltages
set channel [open $out_dir/outlines.txt w]
puts $channel "# Outlines for the drop maps (um)"
puts $channel [format "die %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
puts $channel [format "scale %.3f %.3f" [expr {$limit * 1e3}] [expr {$aim * 1e3}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $channel [format "macro %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach strap $straps {
    foreach shape [dict get $strap drawn] {
        lassign $shape net x0 y0 x1 y1
        puts $channel [format "strap %s %.3f %.3f %.3f %.3f" $net [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
            [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
}
dict for {net points} $feeds {
    foreach point $points {
        puts $channel "feed $net [lrange $point 1 2]"
    }
}
close $channel
log_step [format "margin %.2f mV, %d tiles above %.2f mV" [expr {$margin * 1e3}] $above [expr {$aim * 1e3}]]
log_step "report in $out_dir/ir.rpt"

if {$failed} {
    exit 1
}
