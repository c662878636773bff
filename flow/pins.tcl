# Tinian-PTW pins

# Read the pin order as a dict of edge to port names, west to east
proc read_pin_order {path} {
    set order [dict create north {} south {}]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line edge port
        dict lappend order $edge $port
    }
    close $channel
    return $order
}

# Find the track of a vertical layer nearest to x, in microns
proc nearest_track {layer x} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
    set dbu [ord::microns_to_dbu $x]
    set track [expr {$origin + round(double($dbu - $origin) / $step) * $step}]
    return [ord::dbu_to_microns $track]
}

# Place each edge's pins in order, centred on the edge, alternating layers at a fixed pitch.
# The first pin goes where the tracks of both layers come closest (every pitch from a track of the first layer),
# so that pins of the second layer are within a few nm of the pitch. The south edge is centred on clk.
proc place_ordered_pins {} {
    global pin_order_file pin_layers pin_pitch pin_depth
    set order [read_pin_order $pin_order_file]
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]

    set listed {}
    foreach edge {north south} {
        set pins [dict get $order $edge]
        set count [llength $pins]
        set first [expr {$width / 2.0 - $pin_pitch * ($count - 1) / 2.0}]
        if {$edge eq "south"} {
            set centre [lsearch -exact $pins clk]
            set first [expr {$width / 2.0 - $pin_pitch * $centre}]
        }
        set origin [nearest_track [lindex $pin_layers 0] 0.0]
        set first [expr {$origin + round(($first - $origin) / $pin_pitch) * $pin_pitch}]
        set y [expr {$edge eq "north" ? $height - $pin_depth / 2.0 : $pin_depth / 2.0}]
        set index 0
        foreach pin $pins {
            set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
            set x [nearest_track $layer [expr {$first + $pin_pitch * $index}]]
            set shape [expr {$layer eq "M5" ? 0.024 : 0.032}]
            place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $shape $pin_depth]
            lappend listed $pin
            incr index
        }
        log_step "placed $count $edge pins from x [format %.3f $first]"
    }

    # Refuse a netlist whose ports differ from the order
    set ports [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
    set missing {}
    foreach port $ports {
        if {$port ni $listed} { lappend missing $port }
    }
    set extra {}
    foreach pin $listed {
        if {$pin ni $ports} { lappend extra $pin }
    }
    if {[llength $missing] || [llength $extra]} {
        error "pin order and netlist differ: not ordered [lrange $missing 0 9], not in the netlist [lrange $extra 0 9]"
    }
}
