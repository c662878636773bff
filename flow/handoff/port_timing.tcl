# Tinian-PTW port timing of the final netlist

set design tinian_ptw
source flow/$design/settings.tcl
set corner $::env(PORT_CORNER)
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF)
set output $::env(PORT_OUT)
proc log_step {text} { puts "port_timing: $text" }

# Read the cells of this corner, the netlist, the functional constraints with the tree built, and the wires
log_step "reading $netlist and $spef at $corner"
foreach flavour $flavours {
    dict for {group release} $liberty_releases {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
    }
}
foreach macro $macro_masters { read_liberty $platform_dir/lib/NLDM/$macro.lib }
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

# Take the output loads from the constraints as read
set constraints_copy [file rootname $output].sdc
write_sdc $constraints_copy
set loads {}
set channel [open $constraints_copy]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports \{(\S+)\}\]} $line -> value port]} { dict set loads $port $value }
}
close $channel
log_step "[dict size $loads] output loads"

# Split one report line into its leading numbers and its description
proc report_line {line} {
    set numbers {}
    set words [regexp -all -inline {\S+} $line]
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
        lappend numbers [lindex $words 0]
        set words [lrange $words 1 end]
    }
    return [list $numbers [join $words " "]]
}

# Read early and late arrival times of one clock edge tag at a pin, as {rise_early rise_late fall_early fall_late}
proc arrival_tag {pin tag} {
    with_output_to_variable text [list report_arrival $pin]
    foreach line [split $text \n] {
        if {[string first $tag $line] == 0} {
            set values [regexp -all -inline {[-\d.]+:[-\d.]+|---:---} [string range $line [string length $tag] end]]
            if {[llength $values] != 2} break
            set result {}
            foreach value $values {
                lassign [split $value :] early late
                lappend result $early $late
            }
            return $result
        }
    }
    return {}
}

# Time the whole block once, so that the arrivals below are known
with_output_to_variable summary { report_wns }
log_step [string trim $summary]

# Find the clock port's own drive delay, early and late, at the first pin inside the block
set clock_drive {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set clock_net [get_nets $name]
    set inside [lindex [get_pins -of_objects $clock_net -filter "direction == input"] 0]
    lassign [arrival_tag $inside "($name ^) "] rise_early rise_late
    if {$rise_early eq "" || $rise_early eq "---"} { error "port_timing: no arrival of $name at [get_full_name $inside]" }
    dict set clock_drive $name [list $rise_early $rise_late [get_property $clock period]]
    log_step "clock $name enters at [get_full_name $inside], drive $rise_early to $rise_late ps"
}

# Keep a path that this script cannot read, and mark its port, so that the check fails on it
set unparsed_file [file rootname $output].unparsed.txt
file delete $unparsed_file
proc unparsed {port text} {
    global unparsed_file
    set channel [open $unparsed_file a]
    puts $channel "$port\n$text\n"
    close $channel
    log_step "unparsed path from $port, in $unparsed_file"
    return [list - unparsed - -]
}

# Give the setup that the worst path from an input port needs at the block's pins: the data time from the
# port pin to the endpoint, plus the endpoint's setup, less the capture clock's arrival from the clock pin
proc input_setup {port} {
    global clock_drive
    with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay max \
        -format full_clock_expanded -fields {slew} -digits 3]
    if {![regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> launch_clock]} { return {} }
    regexp {Endpoint: (\S+)} $text -> endpoint
    set part data
    set port_time ""
    set arrival ""
    set setup ""
    set edge_time ""
    set clock_in ""
    set clock_pin_time ""
    set clock_name ""
    set edge ""
    set exception 0
    foreach line [split $text \n] {
        lassign [report_line $line] numbers description
        if {![llength $numbers]} continue
        set time [lindex $numbers end]
        if {$part eq "data"} {
            if {$description eq "^ $port (in)" || $description eq "v $port (in)"} {
                set port_time $time
            } elseif {$description eq "data arrival time"} {
                set arrival $time
                set part required
            }
            continue
        }
        if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock_name edge]} {
            set edge_time $time
        } elseif {$clock_name ne "" && $clock_in eq "" && [regexp "^\[\\^v\] $clock_name \\(in\\)\$" $description]} {
            set clock_in [lindex $numbers end-1]
        } elseif {[regexp {^[\^v] \S+ \(} $description]} {
            set clock_pin_time $time
        } elseif {$description in {"library setup time" "library recovery time"}} {
            set setup [expr {-[lindex $numbers end-1]}]
        } elseif {$description eq "max_delay"} {
            set exception 1
        }
    }
    if {$port_time eq "" || $arrival eq "" || $setup eq ""} { return [unparsed $port $text] }

    # A path under set_max_delay -ignore_clock_latency shows no capture clock, so take the endpoint's clock
    # arrival from the timer
    if {$exception} {
        set clock_name $launch_clock
        set edge [expr {[string match "*(falling edge-triggered*" $text] ? "fall" : "rise"}]
        set clock_pin [get_pins -quiet $endpoint/CLK]
        if {$clock_pin eq ""} { return [unparsed $port "no clock pin at $endpoint\n$text"] }
        set tag [expr {$edge eq "rise" ? "($clock_name ^) " : "($clock_name v) "}]
        lassign [arrival_tag $clock_pin $tag] rise_early rise_late fall_early
        set early [expr {$edge eq "rise" ? $rise_early : $fall_early}]
        if {$early eq "" || $early eq "---"} { return [unparsed $port "no $clock_name arrival at $endpoint/CLK\n$text"] }
        set edge_time [expr {$edge eq "rise" ? 0.0 : [lindex [dict get $clock_drive $clock_name] 2] / 2.0}]
        set clock_pin_time $early
        set clock_in [lindex [dict get $clock_drive $clock_name] 0]
    }
    if {$edge_time eq "" || $clock_in eq "" || $clock_pin_time eq "" || $edge eq ""} { return [unparsed $port $text] }
    set value [expr {($arrival - $port_time) + $setup - ($clock_pin_time - $edge_time - $clock_in)}]
    return [list $clock_name $value $endpoint $edge]
}

# Give the latest clock to output time at an output port, from the clock pin
proc output_delay {port} {
    global clock_drive
    foreach clock [dict keys $clock_drive] {
        lassign [dict get $clock_drive $clock] early late period
        foreach {tag edge edge_time} [list "($clock ^) " rise 0.0 "($clock v) " fall [expr {$period / 2.0}]] {
            lassign [arrival_tag [get_ports $port] $tag] rise_early rise_late fall_early fall_late
            set worst ""
            foreach value [list $rise_late $fall_late] {
                if {$value eq "" || $value eq "---"} continue
                if {$worst eq "" || $value > $worst} { set worst $value }
            }
            if {$worst ne ""} { return [list $clock [expr {$worst - $edge_time - $late}] - $edge] }
        }
    }
    return {}
}

# Time every port as sign-off does
set results {}
set counts {setup 0 clock_to_output 0 none 0}
set pattern [expr {[info exists ::env(PORT_ONLY)] ? $::env(PORT_ONLY) : "*"}]
set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
log_step "[llength $ports] ports"
foreach port $ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {[dict exists $clock_drive $port]} {
        dict set results $port [list $direction $port - clock - - - - - -]
        continue
    }
    set rise_slew [get_property $object slew_max_rise]
    set fall_slew [get_property $object slew_max_fall]
    if {$direction eq "input"} {
        set found [input_setup $port]
        set kind setup
    } else {
        set found [output_delay $port]
        set kind clock_to_output
    }
    if {![llength $found]} {
        dict incr counts none
        dict set results $port [list $direction - - none - - $rise_slew $fall_slew - -]
        continue
    }
    lassign $found clock value endpoint edge
    if {$value eq "unparsed"} {
        dict incr counts none
        dict set results $port [list $direction - - unparsed - - $rise_slew $fall_slew - -]
        continue
    }
    dict incr counts $kind
    set clock_slew [get_property [get_ports $clock] [expr {$kind eq "setup" ? "slew_min_$edge" : "slew_max_$edge"}]]
    set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : "-"}]
    dict set results $port [list $direction $clock $edge $kind [format %.3f $value] $endpoint $rise_slew $fall_slew $clock_slew $load]
    if {[dict get $counts $kind] % 250 == 0} { log_step "[dict get $counts $kind] ports timed for $kind" }
}
log_step "setup of [dict get $counts setup] inputs, clock to output of [dict get $counts clock_to_output] outputs, [dict get $counts none] ports without a path"

# Time the outputs again without the derates. The model holds its delay arcs without them, and the level that
# integrates the block applies its own derate to the model's arcs, so the check needs the ratio.
unset_timing_derate
with_output_to_variable summary { report_wns }
set ratios {}
set channel [open $output w]
puts $channel "# port direction clock edge kind value_ps endpoint rise_slew_ps fall_slew_ps clock_slew_ps load_ff underated_ps"
dict for {port fields} $results {
    set underated -
    if {[lindex $fields 3] eq "clock_to_output"} {
        set underated [format %.3f [lindex [output_delay $port] 1]]
        lappend ratios [expr {[lindex $fields 4] / $underated}]
    }
    puts $channel [join [concat [list $port] $fields [list $underated]] \t]
}
close $channel
if {[llength $ratios]} {
    set ratios [lsort -real $ratios]
    log_step [format "clock to output over underated: %.4f to %.4f" [lindex $ratios 0] [lindex $ratios end]]
}
log_step "ports in $output"
