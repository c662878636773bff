# Tinian-PTW metal-only change

source flow/setup.tcl
source flow/placement_checksum.tcl
set change_dir $::env(CHANGE_DIR)
set route [expr {[info exists ::env(CHANGE_ROUTE)] && $::env(CHANGE_ROUTE)}]
set database [expr {[info exists ::env(CHANGE_DATABASE)] ? $::env(CHANGE_DATABASE) : "$build_dir/final.odb"}]
file mkdir $change_dir
set started [clock milliseconds]

proc seconds_since {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read the release and hold it to the committed checksum
log_step "change: reading $database"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }
set block [ord::get_db_block]
set release_list [expr {[info exists ::env(CHANGE_RELEASE_LIST)] ? $::env(CHANGE_RELEASE_LIST) : "$build_dir/final_cells.txt"}]
hold_placement $::env(RELEASE_CHECKSUM) $change_dir/cells.txt $release_list
write_def $change_dir/release.def

# Check the release against the rules, so that the change is judged on violations of its own
proc violation_keys {path} {
    set keys {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
            set sources [lsort [regexp -all -inline {\S+} $text]]
        } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
            lappend keys [list $type $sources $box]
        }
    }
    close $channel
    return $keys
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
if {$route} {
    drt::check_drc -output_file $change_dir/release_drc.txt
    set release_violations [violation_keys $change_dir/release_drc.txt]
    log_step "change: [llength $release_violations] DRC violations in the release"
}
set figures [dict create read [seconds_since $started]]

# Nets that the change files reconnect, in the order touched
set change_nets {}
proc touch_net {net} {
    if {$net eq "NULL"} return
    set name [$net getName]
    if {$name ni $::change_nets} { lappend ::change_nets $name }
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "change: no instance $name"
}

proc find_iterm {instance pin} {
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL"} { error "change: $instance has no pin $pin" }
    return $iterm
}

# Lift dont_touch around the edit and set it again, since the floorplan marks the tie pairs and spares so
proc move_iterm {iterm net} {
    set objects [list [$iterm getInst]]
    foreach object [list [$iterm getNet] $net] {
        if {$object ne "NULL"} { lappend objects $object }
    }
    set marked [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }

    touch_net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
        touch_net $net
    }
    foreach object $objects flag $marked { $object setDoNotTouch $flag }
}

# Identification code: bit N takes its net from u_high (H) or u_low (L) of its pair
proc set_id_code {value} {
    set digits [string map {_ ""} $value]
    if {![regexp {^0[xX][0-9a-fA-F]{1,8}$} $digits]} {
        error "set_id_code: $value is not a 32-bit hex value such as 0xB5E36D2B"
    }
    set code [expr {$digits}]
    if {!($code & 1)} { error "set_id_code: bit 0 of $value is 0, and IEEE 1149.1 holds it at 1" }
    set flipped {}
    for {set bit 1} {$bit < 32} {incr bit} {
        set high [find_iterm "u_tap.u_id_cells.g_bit\[$bit\].u_high" H]
        set low [find_iterm "u_tap.u_id_cells.g_bit\[$bit\].u_low" L]
        set high_loads [expr {[$high getNet] eq "NULL" ? 0 : [llength [[$high getNet] getITerms]] - 1}]
        set low_loads [expr {[$low getNet] eq "NULL" ? 0 : [llength [[$low getNet] getITerms]] - 1}]
        if {($high_loads > 0) == ($low_loads > 0)} {
            error "set_id_code: bit $bit has loads on both or neither cell of its pair"
        }
        set wanted [expr {($code >> $bit) & 1}]
        if {$wanted == ($high_loads > 0)} continue

        # Swap the two nets between the outputs, so that the bit net leaves the old cell for the other
        lassign [expr {$wanted ? [list $low $high] : [list $high $low]}] old new
        set bit_net [$old getNet]
        set spare_net [$new getNet]
        move_iterm $old NULL
        move_iterm $new $bit_net
        if {$spare_net ne "NULL"} { move_iterm $old $spare_net }
        lappend flipped $bit
    }
    log_step "change: identification code $value, [llength $flipped] bits flipped ([join $flipped {, }])"
}

# Spare cells: spare_GROUP_INDEX, with their inputs on spare_GROUP_tie
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

proc nearest_spare {master x y} {
    set best ""
    set best_distance inf
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie $name]} continue
        if {![string match ${master}_ASAP7_* [[$inst getMaster] getName]] || [spare_used $inst]} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "nearest_spare: no free $master spare" }
    return $best
}

proc connect_spare_pin {instance pin net_name} {
    if {![string match spare_* $instance]} { error "connect_spare_pin: $instance is not a spare cell" }
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    move_iterm [find_iterm $instance $pin] $net
}

# A spare's input goes back to its group's tie, so that it never floats
proc disconnect_pin {instance pin} {
    set iterm [find_iterm $instance $pin]
    set tie NULL
    if {[regexp {^(spare_[^_]+)_[0-9]+$} $instance -> group] && [$iterm isInputSignal]} {
        set tie [[find_iterm ${group}_tie L] getNet]
    }
    move_iterm $iterm $tie
}

# Apply the committed changes in name order, then any extra files
set change_files [lsort [glob -nocomplain eco/*.tcl]]
if {[info exists ::env(CHANGE_FILES)]} { lappend change_files {*}$::env(CHANGE_FILES) }
foreach path $change_files {
    log_step "change: applying $path"
    source $path
}
dict set figures change [seconds_since $started]
log_step "change: [llength $change_files] change files touch [llength $change_nets] nets"
set channel [open $change_dir/nets.txt w]
puts $channel [join $change_nets \n]
close $channel

# Write the changed netlist without the cells that carry no logic
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $change_dir/final.v
log_step "change: netlist in $change_dir/final.v"

# Take the old wiring off the changed nets
foreach name $change_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $change_dir/unrouted.def
dict set figures unrouted [seconds_since $started]

# Hold every other net as special wiring, so that the router neither moves nor reroutes it
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
if {$route} {
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $change_nets} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    log_step "change: $held nets held as special wiring"
    dict set figures held [seconds_since $started]
}

# Route the changed nets alone on M1 to M3
set change_layers M1-M3
set violations 0
if {$route && [llength $change_nets]} {
    set_routing_layers -signal $change_layers -clock $change_layers
    global_route -critical_nets_percentage 0 -verbose
    dict set figures global [seconds_since $started]
    detailed_route -bottom_routing_layer [lindex [split $change_layers -] 0] \
        -top_routing_layer [lindex [split $change_layers -] 1] -no_timing \
        -output_drc $change_dir/route_drc.txt -droute_end_iter $route_iterations -verbose 1
    set violations [count_violations $change_dir/route_drc.txt]
    dict set figures detailed [seconds_since $started]
    log_step "change: $violations router violations"
}

# Measure each changed net's wire by layer
set net_lines {}
set unrouted {}
set off_layers {}
foreach name $change_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL"} {
        if {$pins > 1} { lappend unrouted $name }
        lappend net_lines [format "%-48s %2d pins  %s" $name $pins [expr {$pins > 1 ? "unrouted" : "no wire needed"}]]
        continue
    }
    set lengths [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M1 M2 M3} && $name ni $off_layers} { lappend off_layers $name }
        set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer $long
    }
    set by_layer [lmap layer [lsort [dict keys $lengths]] {
        format "%s %.2f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]
    }]
    lappend net_lines [format "%-48s %2d pins  %7.2f um  %s" $name $pins [ord::dbu_to_microns [$wire getLength]] \
        [join $by_layer ", "]]
}

# Splice the new wiring into the unrouted layout, whose other wiring is the release's, and read it back
if {$route} {
    write_def $change_dir/routed.def
    exec python3 flow/change_def.py splice $change_dir/unrouted.def $change_dir/routed.def $change_dir/nets.txt \
        $change_dir/final.def
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $change_dir/final.def
    set block [ord::get_db_block]
    write_def $change_dir/final.def
} else {
    file rename -force $change_dir/unrouted.def $change_dir/final.def
}
write_db $change_dir/final.odb
dict set figures written [seconds_since $started]

# Check the whole changed layout against the rules and for opens. A violation counts against the change when the
# release lacks it or it names a changed net.
if {$route} {
    drt::check_drc -output_file $change_dir/final_drc.txt
    set final_violations [violation_keys $change_dir/final_drc.txt]
    set new_violations {}
    foreach key $final_violations {
        set named [lmap source [lindex $key 1] { expr {[string range $source 4 end] in $change_nets} }]
        if {$key ni $release_violations || 1 in $named} { lappend new_violations $key }
    }
    set wiring_faults [check_wiring]
    dict set figures checked [seconds_since $started]
}

# Hold every net outside the change to the release's wiring
set compare [catch {exec python3 flow/change_def.py compare $change_dir/release.def $change_dir/final.def \
    $change_dir/nets.txt} comparison]
puts $comparison
dict set figures compared [seconds_since $started]

# Report
set channel [open $change_dir/change.txt w]
puts $channel "change files: [join $change_files {, }]"
if {$route} {
    puts $channel "nets touched: [llength $change_nets], routed on $change_layers"
    if {[llength $net_lines]} { puts $channel [join $net_lines \n] }
    puts $channel "router violations: $violations"
    puts $channel "whole layout: [llength $final_violations] DRC violations, [llength $release_violations] in the release,\
        [llength $new_violations] of the change's own, $wiring_faults wiring faults"
    foreach key $new_violations {
        lassign $key type sources box
        puts $channel "change violation: $type, [join $sources], $box"
    }
} else {
    puts $channel "nets touched: [llength $change_nets], left unrouted"
    if {[llength $change_nets]} { puts $channel [join $change_nets \n] }
}
puts $channel [join [lsearch -all -inline -regexp [split $comparison \n] {^(PASS|FAIL|change_def: [0-9]+ nets with)}] \n]
puts $channel "seconds from the start: [join [lmap {step time} $figures {string cat "$step $time"}] {, }]"
close $channel
log_step "change: report in $change_dir/change.txt"

# Stop on every fault at once
set faults {}
if {$compare} { lappend faults "nets outside the change differ from the release" }
if {$route} {
    if {[llength $unrouted]} { lappend faults "[llength $unrouted] changed nets are left unrouted" }
    if {[llength $off_layers]} { lappend faults "[llength $off_layers] changed nets have wire above M3" }
    if {[llength $new_violations]} { lappend faults "[llength $new_violations] DRC violations of the change's own" }
    if {$wiring_faults} { lappend faults "$wiring_faults wiring faults" }
}
if {[llength $faults]} {
    log_step "change: FAIL, [join $faults {, }]"
    error "change: the changed layout fails its checks"
}
log_step "change: [expr {$route ? {routed} : {unrouted}}] layout in $change_dir/final.def and final.odb"
