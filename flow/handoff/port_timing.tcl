# Tinian-PTW port timing of the final netlist

set design tinian_ptw
source flow/$design/settings.tcl
set corner $::env(PORT_CORNER)
set netlist $::env(PORT_NETLIST)
set spef $::env(PORT_SPEF)
set output $::env(PORT_OUT)
set checks [expr {[info exists ::env(PORT_CHECKS)] ? $::env(PORT_CHECKS) : {setup clock_to_output}}]
foreach check $checks {
    if {$check ni {setup hold clock_to_output min_clock_to_output}} { error "port_timing: unknown check $check" }
}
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

# Find the clock port's own drive delay of each edge, early and late, at the first pin inside the block
set clock_drive {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set clock_net [get_nets $name]
    set inside [lindex [get_pins -of_objects $clock_net -filter "direction == input"] 0]
    lassign [arrival_tag $inside "($name ^) "] rise_early rise_late
    lassign [arrival_tag $inside "($name v) "] - - fall_early fall_late
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
        if {$value eq "" || $value eq "---"} { error "port_timing: no arrival of $name at [get_full_name $inside]" }
    }
    set fall_early [expr {$fall_early - $period / 2.0}]
    set fall_late [expr {$fall_late - $period / 2.0}]
    dict set clock_drive $name [list $rise_early $rise_late $fall_early $fall_late $period]
    log_step [format "clock %s enters at %s, drive %.2f to %.2f ps rising, %.2f to %.2f ps falling" $name \
        [get_full_name $inside] $rise_early $rise_late $fall_early $fall_late]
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

# Give the setup or hold that the worst path from an input port needs at the block's pins. Setup is the data time
# from the port pin to the endpoint, plus the endpoint's setup, less the capture clock's arrival from the clock
# pin. Hold is that clock arrival plus the endpoint's hold, less the data time.
proc input_check {port check} {
    global clock_drive
    set delay_type [expr {$check eq "setup" ? "max" : "min"}]
    with_output_to_variable text [list report_checks -from [get_ports $port] -path_delay $delay_type \
        -format full_clock_expanded -fields {slew} -digits 3]
    if {![regexp {Startpoint: \S+ \(input port clocked by (\S+)\)} $text -> launch_clock]} { return {} }
    regexp {Endpoint: (\S+)} $text -> endpoint
    set part data
    set port_time ""
    set arrival ""
    set library ""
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
        } elseif {$check eq "setup" && $description in {"library setup time" "library recovery time"}} {
            set library [expr {-[lindex $numbers end-1]}]
        } elseif {$check eq "hold" && $description in {"library hold time" "library removal time"}} {
            set library [lindex $numbers end-1]
        } elseif {$description in {max_delay min_delay}} {
            set exception 1
        }
    }
    if {$port_time eq "" || $arrival eq "" || $library eq ""} { return [unparsed $port $text] }

    # A path under set_max_delay -ignore_clock_latency shows no capture clock, so take the endpoint's clock
    # arrival from the timer
    if {$exception} {
        if {$check ne "setup"} { return [unparsed $port "hold under a delay exception\n$text"] }
        set clock_name $launch_clock
        set edge [expr {[string match "*(falling edge-triggered*" $text] ? "fall" : "rise"}]
        set clock_pin [get_pins -quiet $endpoint/CLK]
        if {$clock_pin eq ""} { return [unparsed $port "no clock pin at $endpoint\n$text"] }
        set tag [expr {$edge eq "rise" ? "($clock_name ^) " : "($clock_name v) "}]
        lassign [arrival_tag $clock_pin $tag] rise_early rise_late fall_early
        set early [expr {$edge eq "rise" ? $rise_early : $fall_early}]
        if {$early eq "" || $early eq "---"} { return [unparsed $port "no $clock_name arrival at $endpoint/CLK\n$text"] }
        lassign [dict get $clock_drive $clock_name] drive_rise - drive_fall - period
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        set clock_pin_time $early
        set clock_in [expr {$edge eq "rise" ? $drive_rise : $drive_fall}]
    }
    if {$edge_time eq "" || $clock_in eq "" || $clock_pin_time eq "" || $edge eq ""} { return [unparsed $port $text] }
    set data [expr {$arrival - $port_time}]
    set clock [expr {$clock_pin_time - $edge_time - $clock_in}]
    set value [expr {$check eq "setup" ? $data + $library - $clock : $clock + $library - $data}]
    return [list $clock_name $value $endpoint $edge]
}

# Give the latest or earliest clock to output time at an output port, from the clock pin
proc output_delay {port check} {
    global clock_drive
    foreach clock [dict keys $clock_drive] {
        lassign [dict get $clock_drive $clock] drive_rise_early drive_rise_late drive_fall_early drive_fall_late period
        foreach {tag edge edge_time} [list "($clock ^) " rise 0.0 "($clock v) " fall [expr {$period / 2.0}]] {
            lassign [arrival_tag [get_ports $port] $tag] rise_early rise_late fall_early fall_late
            if {$check eq "clock_to_output"} {
                set values [list $rise_late $fall_late]
                set drive [set drive_${edge}_late]
            } else {
                set values [list $rise_early $fall_early]
                set drive [set drive_${edge}_early]
            }
            set worst ""
            foreach value $values {
                if {$value eq "" || $value eq "---"} continue
                if {$worst eq "" || ($check eq "clock_to_output" ? $value > $worst : $value < $worst)} { set worst $value }
            }
            if {$worst ne ""} { return [list $clock [expr {$worst - $edge_time - $drive}] - $edge] }
        }
    }
    return {}
}

# Time every port as sign-off does, one row a port and check
set results {}
set counts {}
set pattern [expr {[info exists ::env(PORT_ONLY)] ? $::env(PORT_ONLY) : "*"}]
set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
log_step "[llength $ports] ports, checks $checks"
set timed 0
foreach port $ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {[dict exists $clock_drive $port]} {
        lappend results [list $port $direction clock $port - - - - - - - -]
        continue
    }
    set listed 0
    foreach check $checks {
        set input [expr {$check in {setup hold}}]
        if {$input != ($direction eq "input")} continue
        set listed 1
        set slew_type [expr {$check in {setup clock_to_output} ? "max" : "min"}]
        set rise_slew [get_property $object slew_${slew_type}_rise]
        set fall_slew [get_property $object slew_${slew_type}_fall]
        set found [expr {$input ? [input_check $port $check] : [output_delay $port $check]}]
        if {![llength $found]} {
            dict incr counts "$check none"
            lappend results [list $port $direction $check - - none - $rise_slew $fall_slew - - -]
            continue
        }
        lassign $found clock value endpoint edge
        if {$value eq "unparsed"} {
            dict incr counts "$check unparsed"
            lappend results [list $port $direction $check - - unparsed - $rise_slew $fall_slew - - -]
            continue
        }
        dict incr counts $check

        # Take the clock slew that each check sees, early for setup and the earliest output, late for the others
        set clock_type [expr {$check in {setup min_clock_to_output} ? "min" : "max"}]
        set clock_slew [get_property [get_ports $clock] slew_${clock_type}_$edge]
        set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : "-"}]
        lappend results [list $port $direction $check $clock $edge [format %.3f $value] $endpoint $rise_slew $fall_slew \
            $clock_slew $load -]
    }

    # List a port that no check of this corner times, so that the model's pin is still matched
    if {!$listed} { lappend results [list $port $direction untimed - - - - - - - - -] }
    if {[incr timed] % 250 == 0} { log_step "$timed ports timed" }
}
dict for {key count} $counts { log_step "$key: $count ports" }

# Time the outputs again without the derates. The model holds its delay arcs without them, and the level that
# integrates the block applies its own derate to the model's arcs, so the check needs the ratio.
unset_timing_derate
with_output_to_variable summary { report_wns }
set ratios {}
set channel [open $output w]
puts $channel "# port direction check clock edge value_ps endpoint rise_slew_ps fall_slew_ps clock_slew_ps load_ff underated_ps"
puts $channel "# corner $corner checks $checks"
foreach fields $results {
    lassign $fields port direction check
    if {$check in {clock_to_output min_clock_to_output} && [string is double -strict [lindex $fields 5]]} {
        set underated [format %.3f [lindex [output_delay $port $check] 1]]
        lset fields end $underated
        dict lappend ratios $check [expr {[lindex $fields 5] / $underated}]
    }
    puts $channel [join $fields \t]
}
close $channel
dict for {check values} $ratios {
    set values [lsort -real $values]
    log_step [format "%s over underated: %.4f to %.4f" $check [lindex $values 0] [lindex $values end]]
}
log_step "ports in $output"
