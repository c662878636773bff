# Tinian-PTW static IR drop

source flow/tinian_ptw/settings.tcl
set database $::env(IR_DATABASE)
set power_file $::env(IR_POWER)
set sources_file $::env(IR_SOURCES)
set limits_file $::env(IR_LIMITS)
set out_dir $::env(IR_OUT)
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

# Set the layer resistances in the platform's units, M8 and M9 raised for dishing.
# Without a Liberty file the session's units are ohms and metres, and setRC.tcl then reads 1e9 times too low.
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

# Scale every instance to the analysis load, SRAMs with their stated power added
set total 0.0
set macro_total 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    set power [dict get $watts $name]
    if {[dict exists $macro_watts $master]} {
        set power [expr {$power + [dict get $macro_watts $master]}]
        set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
    }
    set power [expr {$power * $ir_load_scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    dict unset watts $name
}
if {[llength $missing] || [dict size $watts]} {
    error "ir: the layout and $power_file differ in [llength $missing] and [dict size $watts] instances\
        ([lrange $missing 0 2] [lrange [dict keys $watts] 0 2])"
}
log_step [format "load %.2f mW at %.2f times, SRAMs %.2f mW before scaling" \
    [expr {$total * 1e3}] $ir_load_scale [expr {$macro_total * 1e3}]]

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

# Write the analysis report header
set report [open $out_dir/ir.rpt w]
puts $report "Static IR drop of [$block getName]"
puts $report ""
puts $report "layout            $database"
puts $report "instance powers   $power_file"
puts $report "feed points       $sources_file"
puts $report [format "load              %.2f mW (%.2f times the virus run, SRAMs included)" [expr {$total * 1e3}] $ir_load_scale]
puts $report [format "M8, M9            %.2f times the extraction rules" $ir_layer_derate]
puts $report "supply            $ir_supply V, limit $limit_pct %"

set failed 0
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

    # Hold the net at each feed point, over a square of the strap's width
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

    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv

    # Find the worst pin and the hot tiles
    set channel [open $out_dir/$net.voltage.csv]
    gets $channel
    set worst 0.0
    set worst_pin ""
    set tiles [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {abs($voltage - $level)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_pin [list [string map {\\ {}} $instance] $x $y]
        }
        set tile [list [expr {int($x / $ir_tile)}] [expr {int($y / $ir_tile)}]]
        if {![dict exists $tiles $tile] || $drop > [dict get $tiles $tile]} { dict set tiles $tile $drop }
    }
    close $channel
    if {$worst_pin eq ""} { error "ir: the analysis of $net gave no voltages" }
    set percent [expr {100.0 * $worst / $ir_supply}]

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
        $verdict $net [expr {$worst * 1e3}] $percent $limit_pct {*}$worst_pin]
    puts $line
    puts $report ""
    puts $report $line
    puts $report ""
    puts $report "Hot tiles of $ir_tile um, worst first"
    puts $report [format "%-18s %10s %8s" "tile (um)" "drop (mV)" "(%)"]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $tiles]
    foreach {tile drop} [lrange $ranked 0 19] {
        lassign $tile column row
        set place [format "%.0f-%.0f, %.0f-%.0f" [expr {$column * $ir_tile}] [expr {($column + 1) * $ir_tile}] \
            [expr {$row * $ir_tile}] [expr {($row + 1) * $ir_tile}]]
        puts $report [format "%-18s %10.2f %8.2f" $place [expr {$drop * 1e3}] [expr {100.0 * $drop / $ir_supply}]]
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
close $report
log_step "report in $out_dir/ir.rpt"

if {$failed} {
    exit 1
}
