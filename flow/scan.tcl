# Tinian-PTW scan insertion

proc signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend found $iterm
    }
    return $found
}

proc is_buffer_or_inverter {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Find the port that clocks a pin, through buffers, inverters and clock gates, or "" if there is none
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} { return [[lindex $terms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer_or_inverter $master]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_excluded {name} {
    global scan_exclude
    set name [string map {\\ ""} $name]
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Tell a synchronizer's first stage. It is a clk flop named as one, or one whose data cone, within a few gates,
# starts at a register of another clock or at an asynchronous input.
proc is_first_stage {inst} {
    global scan_first_stages
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $scan_first_stages {
        if {[string match $pattern $name]} { return 1 }
    }
    set queue [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[$term getName] in {rst_n trst_n tms tdi}} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set clock [$source findITerm CLK]
        if {$clock ne "NULL"} {
            if {[clock_source $clock] ni {"" clk}} { return 1 }
            continue
        }
        if {$depth >= 4 || [[$source getMaster] isBlock]} continue
        foreach iterm [signal_iterms $source] {
            if {[$iterm isInputSignal]} { lappend queue [list [$iterm getNet] [expr {$depth + 1}]] }
        }
    }
    return 0
}

# Swap each scannable clk flop for its scan twin. SE goes to scan_en, and SI to a tie cell until the chains are stitched.
proc swap_scan_flops {} {
    global scan_swap scan_tie_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }
    set tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [lindex [signal_iterms $tie] 0] connect $tie_net

    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm D] eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL"} continue
        if {[clock_source $clock] ne "clk"} continue
        set name [$inst getName]
        if {[is_excluded $name]} continue
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> kind flavour]} continue
        if {![dict exists $scan_swap $kind]} {
            if {![string match SDF* $kind]} { lappend left "$name ($kind)" }
            continue
        }
        set twin [$db findMaster [dict get $scan_swap $kind]$flavour]
        set nets [dict create]
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $tie_net
        incr swapped
    }
    log_step "scan: swapped $swapped flops for scan flops"
    if {[llength $left]} {
        log_step "scan: [llength $left] clk flops have no scan twin, such as [lrange $left 0 4]"
    }
    return $swapped
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items given as {key x y} so that the chain climbs the west half and comes down the east half, serpentine
# by bands of rows in each, and so starts and ends near the south edge. Items given as {key x y arrival} go from
# the latest clock arrival to the earliest within each band.
proc serpentine {items} {
    set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set rise {}
    set fall {}
    foreach item $items {
        if {[lindex $item 1] < $middle} { lappend rise $item } else { lappend fall $item }
    }
    set order {}
    set band_height [ord::microns_to_dbu 8.64]
    foreach half [list $rise $fall] direction {up down} {
        set bands [dict create]
        foreach item $half {
            dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set band [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} { set band [lreverse $band] }
            if {[llength [lindex $band 0]] > 3} { set band [lsort -real -decreasing -index 3 $band] }
            foreach item $band { lappend order [lindex $item 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc order_strip {flops} {
    return [serpentine [lmap flop $flops { concat [list $flop] [inst_centre $flop] }]]
}

# Order one strip of flops by clock leaf, so that neighbours on a chain share a leaf net and its arrival. The
# leaves follow the serpentine by their centres, latest first within a band, so that where a chain steps to
# another leaf it mostly steps to an earlier one and SI hold is met. The flops of a leaf follow the nearest one left.
proc order_strip_by_leaf {flops arrivals} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach flop $members {
            lassign [inst_centre $flop] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$x / $count}] [expr {$y / $count}] [dict get $arrivals $leaf]]
    }
    set order {}
    set last ""
    foreach leaf [serpentine $centres] {
        set left [lmap flop [dict get $leaves $leaf] { concat [list $flop] [inst_centre $flop] }]
        while {[llength $left]} {
            set best 0
            if {$last ne ""} {
                lassign $last last_x last_y
                set best_distance ""
                set index 0
                foreach item $left {
                    set distance [expr {abs([lindex $item 1] - $last_x) + abs([lindex $item 2] - $last_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
            }
            set item [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order [lindex $item 0]
            set last [lrange $item 1 2]
        }
    }
    return $order
}

# End a chain on its last flop that is no synchronizer's first stage
proc end_off_first_stage {order chain} {
    if {![is_first_stage [lindex $order end]]} { return $order }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index < 0} { error "scan: chain $chain holds only first stages" }
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
    return $order
}

# Split the scan flops into strips of equal count from west to east, one a chain
proc scan_strips {} {
    global scan_chains
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    set count [llength $flops]
    if {!$count} { error "scan: no scan flops to stitch" }
    set flops [lmap item [lsort -integer -index 0 [lmap flop $flops { list [lindex [inst_centre $flop] 0] $flop }]] {
        lindex $item 1
    }]
    set strips {}
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
        lappend strips [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $strips
}

proc write_chain_line {channel chain order} {
    puts $channel [format "%2d scan_in\[%d\] scan_out\[%d\] %5d %s %s" $chain $chain $chain [llength $order] \
        [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
}

# Join the flops of one chain in order: the net of scan_in[i]'s buffer to the first SI, each QN to the next SI, and
# the last QN to the input of scan_out[i]'s buffer
# Find the net that feeds a chain's first SI, following scan_in[i] through the buffers that placement left or
# added. Repair at placement can remove the stitched input buffer or put another one ahead of it.
proc chain_head_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} break
        set net $output
    }
    return $net
}

proc connect_chain {chain order} {
    global scan_buffer_master
    set block [ord::get_db_block]
    set net [chain_head_net $chain]
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "scan_chain_[string map {\\ ""} [$flop getName]]"] }
        set net [$qn getNet]
    }
    # Take over the port's last buffer, but not an inverter, which repair may have paired with another that the
    # new chain end would then leave out, inverting the chain
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] getFirstInput]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} { remove_dead_drivers $driver }
        set name scan_out_buffer_$chain
        for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} { set name scan_out_buffer_${chain}_$index }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
    }
}

# Take a driver off its net and remove it, with the buffers and inverters before it that then drive nothing
proc remove_dead_drivers {driver} {
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set output [$driver getNet]
        $driver disconnect
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
        if {![is_buffer_or_inverter [$inst getMaster]]} return
        set net [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
        set driver [$net getFirstOutput]
    }
}

# Fix a port's buffer in the row nearest its pin, so that the pin sees one cell's input and not the wire to the
# chain's head, which gave four scan inputs 7 to 11 fF and a hold arc in the fast model that the block did not meet
proc place_beside_pin {buffer port} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set core [$block getCoreArea]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1), [$core yMax] - 1)}]
    set row [row_at $x $y]
    if {$row eq ""} { error "scan: no row beside $port" }
    set start [free_run $row [expr {$x - [[$buffer getMaster] getWidth] / 2}] [[$buffer getMaster] getWidth] \
        [fixed_spans] [ord::microns_to_dbu 10.0]]
    if {$start eq ""} { error "scan: no room for the buffer of $port" }
    place_fixed $buffer $start $row FIRM
}

# Stitch the scan flops into balanced chains by location, in strips of equal count from west to east, each from
# scan_in[i] to scan_out[i], and write the chain report
proc stitch_scan_chains {report} {
    global scan_chains scan_buffer_master
    set block [ord::get_db_block]
    set tie_net [$block findNet scan_tie_low]
    set channel [open $report w]
    puts $channel "# chain scan_in scan_out flops first last"
    set lengths {}
    set chain 0
    foreach strip [scan_strips] {
        set order [end_off_first_stage [order_strip $strip] $chain]

        # Buffer scan_in[i] for the chain's first SI
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] scan_in_buffer_$chain]
        set net [odb::dbNet_create $block scan_in_buffer_${chain}_net]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        place_beside_pin $buffer "scan_in\[$chain\]"
        connect_chain $chain $order

        lappend lengths [llength $order]
        write_chain_line $channel $chain $order
        incr chain
    }
    close $channel

    # Remove the tie cell, which served only until now
    if {[llength [$tie_net getITerms]] <= 1} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
    log_step "scan: stitched [expr [join $lengths +]] flops into $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Stitch the chains again once the clock tree stands, in the same strips but leaf by leaf. Chained by location
# alone, neighbours sit on different leaves with skew between them, and nearly every SI then needs hold cells.
proc restitch_scan_chains {report} {
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $arrivals $leaf]} continue
        set arrival [clock_arrival clk [plain_name [$inst getName]]/CLK]
        dict set arrivals $leaf [expr {$arrival eq "" ? 0.0 : $arrival}]
    }
    set channel [open $report w]
    puts $channel "# chain scan_in scan_out flops first last"
    set lengths {}
    set crossings 0
    set later 0
    set length 0
    set chain 0
    foreach strip [scan_strips] {
        set order [end_off_first_stage [order_strip_by_leaf $strip $arrivals] $chain]
        connect_chain $chain $order
        set previous ""
        set last ""
        foreach flop $order {
            set centre [inst_centre $flop]
            if {$last ne ""} {
                set length [expr {$length + abs([lindex $centre 0] - [lindex $last 0]) + abs([lindex $centre 1] - [lindex $last 1])}]
            }
            set last $centre
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr crossings
                if {[dict get $arrivals $leaf] > [dict get $arrivals $previous]} { incr later }
            }
            set previous $leaf
        }
        lappend lengths [llength $order]
        write_chain_line $channel $chain $order
        incr chain
    }
    close $channel
    log_step "scan: stitched the chains again by clock leaf, [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $crossings steps between leaves, $later of them to a later leaf, [format %.0f [ord::dbu_to_microns $length]] um from flop to flop"
}
