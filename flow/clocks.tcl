# Tinian-PTW clock tree helpers

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Take the macros off the clock before the tree is built, so that the tree balances the registers alone
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        lappend detached [list $inst [$net getName]]
        $pin disconnect
    }
    log_step "cts: [llength $detached] macro clock pins taken off the tree"
    return $detached
}

# Find the clock port that drives a net through tree buffers alone, or "" where a clock gate or other logic intervenes
proc ungated_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} { return [[lindex $terms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![is_buffer_or_inverter [$inst getMaster]]} { return "" }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

# Find the nets of a register tree: the outputs of its buffers that no clock gate precedes
proc register_tree_nets {clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_buffer_or_inverter [$inst getMaster]]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set input [[$inst getFirstInput] getNet]
        if {$input eq "NULL" || [ungated_clock_root $input] ne $clock} continue
        lappend nets [list [$output getNet] $inst]
    }
    return $nets
}

# Buffers added along a macro's clock feed beyond the one beside the tree: one for each twice the reach of wire
proc macro_clock_hops {distance reach} {
    return [expr {$distance > $reach ? int(ceil($distance / (2.0 * $reach))) : 0}]
}

# Aim of one macro's clock, in ps from the mean arrival: the first pattern of the aims that matches, or the default
proc macro_clock_aim_of {name aims default} {
    foreach {pattern aim} $aims {
        if {[string match $pattern $name]} { return $aim }
    }
    return $default
}

# Nearest pin of a net to a point, as {distance x y} in database units
proc nearest_net_pin {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin_x $pin_y] }
    }
    return $best
}

# Hang each macro's clock pin on the register tree beside it, through a buffer of its own. The buffer is fed from
# the tree net whose arrival, with the buffers and the wire of the feed, comes nearest the macro's aim (an
# offset from the mean arrival of the registers), among the nets with a pin within four times the reach. The first
# buffer stands at that pin, so that the wire to the macro hangs on buffers, not on the tree. A macro a little
# ahead of its registers has easier hold at its inputs.
proc attach_macro_clocks {detached master reach aims default_aim buffer_delay hop_delay wire_delay} {
    set trees [dict create]
    set lines {}
    set index 0
    foreach item $detached {
        lassign $item inst root
        if {![dict exists $trees $root]} {
            set mean [mean_clock_arrival $root]
            set candidates {}
            foreach entry [register_tree_nets $root] {
                lassign $entry net driver
                set arrival [clock_arrival $root [plain_name [$driver getName]]/[[[$driver getFirstOutput] getMTerm] getName]]
                if {$arrival ne ""} { lappend candidates [list $net $driver [expr {$arrival - $mean}]] }
            }
            dict set trees $root $candidates
        }
        set name [plain_name [$inst getName]]
        set aim [macro_clock_aim_of $name $aims $default_aim]
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y

        # Score each net by its miss of the aim, with a small price on distance to prefer the nearer of two
        set best ""
        set best_score 0
        foreach candidate [dict get $trees $root] {
            lassign $candidate net driver offset
            lassign [nearest_net_pin $net $x $y] tap tap_x tap_y
            set distance [ord::dbu_to_microns $tap]
            if {$distance > 4 * $reach} continue
            set delay [expr {$buffer_delay + $hop_delay * [macro_clock_hops $distance $reach] + $wire_delay * $distance}]
            set predicted [expr {$offset + $delay}]
            set score [expr {abs($predicted - $aim) + 0.05 * $distance}]
            if {$best eq "" || $score < $best_score} {
                set best [list $net $offset $distance $tap_x $tap_y $predicted]
                set best_score $score
            }
        }
        if {$best eq ""} { error "cts: no net of the $root tree near $name" }
        lassign $best feed offset distance start_x start_y predicted
        $pin connect $feed

        # A feed beyond the reach gets more buffers along the way, the last beside the pin, so that no buffer
        # drives more than twice the reach of wire and the pin sees the slew of a short one
        set hops [macro_clock_hops $distance $reach]
        set load $name/clk
        set load_term $pin
        for {set step $hops} {$step >= 0} {incr step -1} {
            set share [expr {$hops ? double($step) / $hops : 0.0}]
            set buffer_x [expr {round($start_x + $share * ($x - $start_x))}]
            set buffer_y [expr {round($start_y + $share * ($y - $start_y))}]
            incr index
            insert_buffer -buffer_cell $master -load_pins [list $load] \
                -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]] \
                -buffer_name macro_clock_$index -net_name macro_clock_net_$index
            # The new buffer drives the load's net; its input is the next load
            set buffer [[[$load_term getNet] getFirstOutput] getInst]
            set load_term [$buffer getFirstInput]
            set load [plain_name [$buffer getName]]/[[$load_term getMTerm] getName]
        }
        lappend lines [list $name $aim $predicted [format "fed from %s at %+.1f ps of the mean, %.1f um away, %d buffers" \
            [$feed getName] $offset $distance [expr {$hops + 1}]]]
    }
    log_step "cts: [llength $detached] macro clock pins hung on the register tree"
    return $lines
}

# Report each macro's clock against its aim once the feeds stand, and warn where one misses its window
proc check_macro_clocks {lines window} {
    set mean [mean_clock_arrival clk]
    set report {}
    foreach line $lines {
        lassign $line name aim predicted text
        set arrival [clock_arrival clk $name/clk]
        set offset [expr {$arrival eq "" ? "" : $arrival - $mean}]
        lappend report [format "%s: aim %+.1f ps, foreseen %+.1f ps, found %+.1f ps of the mean, %s" \
            $name $aim $predicted $offset $text]
        foreach {pattern low high} $window {
            if {[string match $pattern $name] && ($offset < $low || $offset > $high)} {
                puts "Warning: $name clock at [format %+.1f $offset] ps of the mean, outside $low to $high ps"
            }
        }
    }
    return $report
}

# Find the registers on port paths, by the clock pin of each, for the clock that reaches it. Clock ports and
# scan_en, which every mode holds constant, start no port path. Clock gates are no registers here.
proc port_register_pins {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk tck scan_en}} continue
        lappend inputs $port
    }
    set pins [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
    set found [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_full_name $cell] eq "" || [get_property $cell is_macro]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {$clock_pin eq ""} continue
        dict set found [get_full_name [lindex $clock_pin 0]] 1
    }
    return [lsort [dict keys $found]]
}

# Arrival of the rising clock at a register pin, midway between early and late, or "" if the clock is not found
proc clock_arrival {clock pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    sta::redirect_string_begin
    report_arrival {*}$options -digits 3 $pin
    set text [sta::redirect_string_end]
    set number {-?[0-9.]+}
    if {[regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late] ||
        [regexp "\\($clock \\^\\) r \\S+ f ($number):($number)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Offsets of the port registers of one clock from its mean arrival, as a sorted list of {offset pin}
proc port_register_offsets {clock pins {scene ""}} {
    set mean [expr {$scene eq "" ? [mean_clock_arrival $clock] : [mean_clock_arrival $clock $scene]}]
    set offsets {}
    foreach pin $pins {
        set arrival [clock_arrival $clock $pin $scene]
        if {$arrival eq ""} continue
        lappend offsets [list [expr {$arrival - $mean}] $pin]
    }
    return [list $mean [lsort -real -index 0 $offsets]]
}

# Mean offset of a group of register clock pins from the clock's mean arrival, at one scene if given
proc group_offset {clock pins mean {scene ""}} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [clock_arrival $clock $pin $scene] - $mean}] }
    return [expr {$total / [llength $pins]}]
}

# Delay the port registers that the tree clocks early, one leaf net at a time, with a buffer in front of their
# clock pins, so that they sit at the mean arrival that their port budgets count from. Each group takes the buffer
# that brings it nearest the mean, and none where every buffer would overshoot.
proc aim_port_registers {clock pins tolerance masters} {
    lassign [port_register_offsets $clock $pins] mean offsets
    set early [dict create]
    foreach item $offsets {
        lassign $item offset pin
        if {$offset >= -$tolerance} continue

        # Pass by the memories' clock pins, since their feeds set their own aims
        if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} continue
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set index 0
    set delayed 0
    dict for {net loads} $early {
        set best ""
        set best_offset [group_offset $clock $loads $mean]
        foreach master $masters {
            incr index
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
                -buffer_name port_clock_delay_$index -net_name port_clock_delay_net_$index]
            estimate_parasitics -placement
            set offset [group_offset $clock $loads $mean]
            remove_buffers [list [get_full_name $buffer]]
            if {abs($offset) < abs($best_offset)} {
                set best $master
                set best_offset $offset
            }
        }
        if {$best ne ""} {
            incr index
            insert_buffer -buffer_cell $best -load_pins [get_pins $loads] \
                -buffer_name port_clock_delay_$index -net_name port_clock_delay_net_$index
            incr delayed
        }
    }
    estimate_parasitics -placement
    log_step [format "cts: %s mean arrival %.1f ps, %d port registers, %d of %d early leaf groups delayed" \
        $clock $mean [llength $offsets] $delayed [dict size $early]]
    return $delayed
}

# Delay the clock of the leaf groups whose registers capture the paths that have less setup slack than the aim on
# the routed layout. The tree is aimed on estimated wires, and on extracted ones the take queue's port registers
# fell short of the memory response tag's paths (run b2). A group takes one buffer in front of its clock pins, the
# one that gives the largest shift that keeps the group within the tolerance after the mean, every register of
# the group launching with the margin in hand, and its data pins the hold margin. Clock gates and memories keep
# the aims of the tree.
proc delay_early_captures {clock scene aim tolerance masters launch_margin hold_margin} {
    set mean [mean_clock_arrival $clock $scene]
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $aim] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {$clock_pin eq ""} continue
        set need [expr {$aim - [get_property $path slack]}]
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        if {![dict exists $nets $net] || [dict get $nets $net] < $need} { dict set nets $net $need }
    }
    set index 0
    set delayed 0
    dict for {net need} $nets {
        # Take the whole leaf, registers only
        set loads {}
        set plain 1
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]
                    || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
                set plain 0
                break
            }
            lappend loads $pin
        }
        if {!$plain || $loads eq {}} continue

        # Bound the shift by the tolerance, the launch slack and the hold slack of the data pins
        set offset [group_offset $clock $loads $mean $scene]
        set room [expr {$tolerance - $offset}]
        foreach pin $loads {
            set cell [get_cells -of_objects [get_pins $pin]]
            set launch [lindex [find_timing_paths -from $cell -path_delay max] 0]
            if {$launch ne ""} { set room [expr {min($room, [get_property $launch slack] - $launch_margin)}] }
            foreach data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"] {
                set capture [lindex [find_timing_paths -to $data -path_delay min] 0]
                if {$capture ne ""} { set room [expr {min($room, [get_property $capture slack] - $hold_margin)}] }
            }
        }
        if {$room <= 0} continue

        # Try each buffer and keep the largest shift within the room
        set best ""
        set best_shift 0.0
        foreach master $masters {
            incr index
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
                -buffer_name capture_clock_delay_$index -net_name capture_clock_delay_net_$index]
            set shift [expr {[group_offset $clock $loads $mean $scene] - $offset}]
            remove_buffers [list [get_full_name $buffer]]
            if {$shift > $best_shift && $shift <= $room} {
                set best $master
                set best_shift $shift
            }
        }
        if {$best eq ""} continue
        incr index
        insert_buffer -buffer_cell $best -load_pins [get_pins $loads] \
            -buffer_name capture_clock_delay_$index -net_name capture_clock_delay_net_$index
        incr delayed
        log_step [format "eco: %s, %d registers at %+.1f ps of the mean, %.1f ps short of the aim, delayed %.1f ps by %s" \
            $net [llength $loads] $offset $need $best_shift $best]
    }
    log_step "eco: $delayed of [dict size $nets] leaf groups of late captures delayed"
    return $delayed
}

# Write the skew, the latency and the port register offsets of every clock at every scene, and warn where a
# macro's clock lies outside its window
proc report_clocks {stage scenes {windows {}}} {
    set path [report_path ${stage}_clocks]
    set channel [open $path w]
    set pins [port_register_pins]
    foreach scene $scenes {
        foreach clock {clk tck} {
            set own {}
            foreach pin $pins {
                if {[clock_arrival $clock $pin $scene] ne ""} { lappend own $pin }
            }
            lassign [port_register_offsets $clock $own $scene] mean offsets
            if {![llength $offsets]} {
                puts $channel [format "%-5s %-4s mean %.1f ps, no port registers" $scene $clock $mean]
                continue
            }
            lassign [lindex $offsets 0] low low_pin
            lassign [lindex $offsets end] high high_pin
            puts $channel [format "%-5s %-4s mean %.1f ps, %d port registers from %+.1f to %+.1f ps (%s, %s)" \
                $scene $clock $mean [llength $offsets] $low $high $low_pin $high_pin]
        }
        set mean [mean_clock_arrival clk $scene]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set name [plain_name [$inst getName]]
            set arrival [clock_arrival clk $name/clk $scene]
            if {$arrival eq ""} continue
            set offset [expr {$arrival - $mean}]
            puts $channel [format "%-5s macro %s clock at %+.1f ps of the mean" $scene $name $offset]
            foreach {pattern low high} $windows {
                if {[string match $pattern $name] && ($offset < $low || $offset > $high)} {
                    puts "Warning: $name clock at [format %+.1f $offset] ps of the mean at $scene, outside $low to $high ps"
                }
            }
        }
        sta::redirect_string_begin
        report_clock_skew -scenes $scene -digits 1
        puts $channel [sta::redirect_string_end]
    }
    close $channel
    log_step "clock report in $path"
}

# Give each line-buffer data pin that misses hold one delay cell, the smallest that meets the margin at the hold
# corners (the fast one sets it), and no larger than the slow corner's setup allows. These pins take the memory response from ports
# with a 0 ps minimum input delay, and general hold repair stacked about two cells on each.
proc insert_intake_delays {masters margin setup_margin} {
    global macro_halo hold_corners
    set pins [get_pins {u_line_buffer.g_sram*.u_sram.u_macro/wd_in*}]
    if {[llength $pins] != 512} { error "intake: found [llength $pins] line-buffer data pins, expected 512" }
    set inserted {}
    set index 0
    foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $hold_corners] 0]
        if {$path eq ""} { error "intake: no hold path into [get_full_name $pin]" }
        if {[get_property $path slack] >= $margin} continue

        # Put the cell just outside the macro's halo, level with its pin
        set iterm [sta::sta_to_db_pin $pin]
        set macro [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set outside [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
        set x [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? [$macro xMin] - $outside : [$macro xMax] + $outside}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        insert_buffer -buffer_cell [lindex $masters 0] -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name intake_delay_$index -net_name intake_delay_net_$index
        lappend inserted [list $pin [get_full_name [get_cells [[[[$iterm getNet] getFirstOutput] getInst] getName]]] 0]
        incr index
    }
    estimate_parasitics -placement

    # Step each cell up the list while hold still misses, and step it back where setup at SS then misses
    set held {}
    for {set round 1} {$round < [llength $masters]} {incr round} {
        set grown {}
        set next {}
        foreach item $inserted {
            lassign $item pin name size
            if {$name ni $held && $size + 1 < [llength $masters]
                    && [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $hold_corners] 0] slack] < $margin} {
                incr size
                replace_cell [get_cells $name] [lindex $masters $size]
                lappend grown $name
            }
            lappend next [list $pin $name $size]
        }
        set inserted $next
        if {![llength $grown]} break
        estimate_parasitics -placement
        set next {}
        set shrunk 0
        foreach item $inserted {
            lassign $item pin name size
            if {$name in $grown
                    && [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0] slack] < $setup_margin} {
                incr size -1
                replace_cell [get_cells $name] [lindex $masters $size]
                lappend held $name
                incr shrunk
            }
            lappend next [list $pin $name $size]
        }
        set inserted $next
        if {$shrunk} { estimate_parasitics -placement }
    }

    set counts [dict create]
    set missed 0
    foreach item $inserted {
        lassign $item pin name size
        dict incr counts [lindex $masters $size]
        if {[get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $hold_corners] 0] slack] < $margin} { incr missed }
    }
    # Keep the cells through every later repair. Setup repair at high effort otherwise took 232 of the 512 out
    # again as buffers that cost setup, and hold repair put general hold cells in their place (runs/closure_1150.rst).
    foreach item $inserted {
        set_dont_touch [get_cells [lindex $item 1]]
    }
    log_step "intake: [llength $inserted] delay cells on the line-buffer data pins ($counts), $missed still short of hold, kept"
}

# Give every clock gate one stronger, faster master before the tree is built. The netlist's gate (ICGx1, RVT)
# drove its branch's root buffer slowly, and the tree clocked the slot request gates up to 230 ps before their
# registers, which their enables paid for at 869 ps (runs/closure_1150.rst).
proc size_clock_gates {master} {
    set library_cell [lindex [get_lib_cells */$master] 0]
    if {$library_cell eq ""} { error "cts: no clock gate cell $master" }
    set count 0
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[[$gate getMaster] getName] ne $master} {
            replace_cell [get_cells [plain_name [$gate getName]]] $library_cell
            incr count
        }
    }
    log_step "cts: $count clock gates sized to $master"
}
