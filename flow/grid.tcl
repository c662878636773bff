# Tinian-PTW power grid

# List the bump sites as {net x y}, on a square pitch centred on the die with VDD and VSS in a checkerboard
proc bump_sites {} {
    global bump_pitch
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set columns [expr {int(floor($width / $bump_pitch))}]
    set rows [expr {int(floor($height / $bump_pitch))}]
    set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
    set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
        }
    }
    return $sites
}

proc strap {layer setting {offset ""}} {
    lassign $setting width spacing pitch stock_offset
    if {$offset eq ""} { set offset $stock_offset }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Write a feed point on the centre line of each M9 strap of a bump's net that lies wholly under its pad, level with the bump
proc write_bump_feeds {path} {
    global bump_pad
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
    set channel [open $path w]
    puts $channel "# net layer x y (um): a feed point on each M9 strap of the net under a bump's pad, level with the bump"
    foreach site [bump_sites] {
        lassign $site net x y
        set bump_x [ord::microns_to_dbu $x]
        set bump_y [ord::microns_to_dbu $y]
        set centres {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                if {$bump_y < [$box yMin] || $bump_y > [$box yMax]} continue
                if {[$box xMin] < $bump_x - $reach || [$box xMax] > $bump_x + $reach} continue
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {![llength $centres]} { error "grid: no M9 strap of $net under the bump at $x $y" }
        foreach centre [lsort -integer -unique $centres] {
            puts $channel [format "%s M9 %.3f %.3f" $net [ord::dbu_to_microns $centre] $y]
        }
    }
    close $channel
}

# Read the added straps as {pattern layer width spacing pitch offset}
proc read_straps {path} {
    set straps {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 6} { error "grid: $path: a strap needs pattern, layer, width, spacing, pitch and offset: $line" }
        lappend straps $fields
    }
    close $channel
    return $straps
}

# Lay the added straps in one macro grid a pattern, a pair of straps at each pitch from the macro's west or
# south edge. The macros leave the shared macro grid for this one, so it joins their pins to M5 as well.
proc add_local_straps {} {
    global straps_file macro_halo
    set grids [dict create]
    foreach strap [read_straps $straps_file] {
        lassign $strap pattern layer width spacing pitch offset
        if {![dict exists $grids $pattern]} {
            set grid straps[dict size $grids]
            define_pdn_grid -name $grid -voltage_domains {CORE} -macro -instances [list $pattern] \
                -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
            add_pdn_connect -grid $grid -layers {M4 M5}
            dict set grids $pattern [dict create grid $grid layers {}]
        }
        set grid [dict get $grids $pattern grid]
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        dict with grids $pattern { lappend layers $layer }
        log_step "grid: $layer straps of $width um at $pitch um over $pattern"
    }

    # Join each strap to the layers above and below it, with the core grid's cut pitches
    dict for {pattern entry} $grids {
        set grid [dict get $entry grid]
        set pairs {}
        foreach layer [dict get $entry layers] {
            set level [string range $layer 1 end]
            lappend pairs [list M[expr {$level - 1}] $layer] [list $layer M[expr {$level + 1}]]
        }
        foreach pair [lsort -unique $pairs] {
            if {$pair in {{M6 M7} {M7 M8}}} {
                add_pdn_connect -grid $grid -layers $pair -cut_pitch 0.078
            } else {
                add_pdn_connect -grid $grid -layers $pair
            }
        }
    }
}

proc build_grid {} {
    global rail_width m5_strap m6_strap m7_strap m8_strap m9_strap macro_masters macro_halo build_dir

    # Connect the supplies
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}

    # Draw the rails, the stock M5 and M6 straps, and sparse M7 straps under the power-only layers
    add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
    strap M5 $m5_strap
    strap M6 $m6_strap
    strap M7 $m7_strap
    strap M8 $m8_strap

    # Centre an M9 pair on each bump column, so that each pad covers straps of its own net.
    # The offset places the centre of the pair's first strap, which is the ground strap.
    lassign [core_box] left bottom right top
    lassign $m9_strap width spacing pitch
    set column [lindex [lsort -real [lmap site [bump_sites] { lindex $site 1 }]] 0]
    set offset [expr {fmod($column - $spacing / 2.0 - $width / 2.0 - $left, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    strap M9 $m9_strap [format %.3f $offset]

    # Add the local straps of the list over the macros that each line names. Their grids come ahead of the
    # shared macro grid, which then skips those macros with a warning.
    add_local_straps

    # Join the layers. The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing.
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # Join the macros' M4 supply pins to the M5 straps that cross them
    define_pdn_grid -name macros -voltage_domains {CORE} -macro -cells $macro_masters \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}

    pdngen

    write_bump_feeds $build_dir/bumps.txt
    log_step "grid: [llength [bump_sites]] bumps, M9 offset $offset"
}
