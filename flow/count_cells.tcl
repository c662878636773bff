# Tinian-PTW cell growth by stage

source flow/setup.tcl
set stage $::env(STAGE)
set stages {place cts groute route eco final}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Tell the kind of a cell from its name and master. Ties, taps and fill are no additions.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set type [$master getName]
    set name [plain_name [$inst getName]]
    if {[$master isBlock]} { return macro }
    if {[string match TAPCELL* $type]} { return tap }
    if {[string match FILLER* $type] || [string match DECAP* $type]} { return fill }
    if {[string match TIE* $type]} { return tie }
    switch -regexp -- $name {
        {^(clkbuf|clkload|macro_clock_|port_clock_delay_)} { return clock }
        {^hold[0-9]} { return hold }
        {^(rebuffer|split|clone|remap|gate_clone)[0-9]} { return setup }
        {^(load|wire|max_cap|max_length|fanout)[0-9]*$} { return drive }
        {^(input|output)[0-9]} { return port }
        {^scan_(in|out)_buffer_} { return scan }
    }
    if {[is_buffer_or_inverter $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { return clock }
    }
    return logic
}

proc is_hold_cell {inst} {
    return [regexp {^hold[0-9]} [$inst getName]]
}

# Class of a pin that a hold cell ends on
proc load_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        switch -glob -- $pin {
            wd_in* - w_mask_in* { return macro_data }
            addr_in* { return macro_address }
            default { return macro_enable }
        }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        switch -- $pin {
            SI { return scan_in }
            SE { return scan_enable }
            D { return data }
        }
    }
    return logic
}

# Follow a hold cell's output through further hold cells to the pins that it delays
proc hold_loads {inst} {
    set loads {}
    set queue [list $inst]
    set seen 0
    while {[llength $queue] && $seen < 256} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr seen
        set net [[$cell getFirstOutput] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] { lappend loads [list output_port [$term getName]] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_cell $load]} {
                lappend queue $load
            } else {
                lappend loads [list [load_class $iterm] "[plain_name [$load getName]]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $loads
}

# Tell whether a hold cell's input comes from an input port through buffers alone
proc fed_by_input_port {inst} {
    set net [[$inst getFirstInput] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        if {![is_buffer_or_inverter [$source getMaster]]} { return 0 }
        set net [[$source getFirstInput] getNet]
    }
    return 0
}

# Write every cell of this stage with its kind, and each hold cell with the class of the pins that it delays
log_step "count: reading the cells of $stage"
set table [report_path cells_$stage]
regsub {\.txt$} $table .tsv table
set channel [open $table w]
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    set class -
    if {$kind eq "hold"} {
        set classes [lsort -unique [lmap load [hold_loads $inst] { lindex $load 0 }]]
        set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : ([llength $classes] ? "mixed" : "open")}]
        if {$class eq "data" && [fed_by_input_port $inst]} { set class data_from_port }
    }
    puts $channel "[plain_name [$inst getName]]\t$kind\t$class"
}
close $channel

# Count the pins that hold cells end on, by class
set endpoints [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    foreach load [hold_loads $inst] { dict set endpoints [lindex $load 1] [lindex $load 0] }
}
set endpoint_counts [dict create]
dict for {pin class} $endpoints { dict incr endpoint_counts $class }
set channel [open [file rootname $table]_endpoints.tsv w]
dict for {class count} $endpoint_counts { puts $channel "$class\t$count" }
close $channel

# Read the tables of the stages written so far
proc read_table {path} {
    set cells [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name kind class
        dict set cells $name [list $kind $class]
    }
    close $channel
    return $cells
}
set kinds {logic port scan clock drive setup hold}
set classes {scan_in data data_from_port macro_data macro_address macro_enable output_port scan_enable logic mixed open}
set found {}
foreach name $stages {
    set path [file rootname [report_path cells_$name]].tsv
    if {[file exists $path]} { lappend found $name }
}

# Write the counts of each stage, what it added and removed by kind, and its hold cells by class
set lines [list "# cells by kind at each stage (ties, taps and fill left out)" \
    [format "%-7s %7s %s" stage total [join [lmap kind $kinds { format %7s $kind }] ""]]]
set added_lines [list "# cells added (+) and removed (-) by each stage, by kind" \
    [format "%-7s %7s %s" stage net [join [lmap kind $kinds { format %13s $kind }] ""]]]
set hold_lines [list "# hold cells by the class of the pins that they delay, present and added at each stage" \
    [format "%-7s %s" stage [join [lmap class $classes { format %15s $class }] ""]]]
set previous ""
foreach name $found {
    set cells [read_table [file rootname [report_path cells_$name]].tsv]
    set counts [dict create]
    set hold_counts [dict create]
    set hold_added [dict create]
    set added [dict create]
    set removed [dict create]
    set total 0
    dict for {cell item} $cells {
        lassign $item kind class
        if {$kind ni $kinds} continue
        dict incr counts $kind
        incr total
        if {$kind eq "hold"} { dict incr hold_counts $class }
        if {$previous ne "" && ![dict exists $previous $cell]} {
            dict incr added $kind
            if {$kind eq "hold"} { dict incr hold_added $class }
        }
    }
    if {$previous ne ""} {
        dict for {cell item} $previous {
            if {[lindex $item 0] in $kinds && ![dict exists $cells $cell]} { dict incr removed [lindex $item 0] }
        }
    }
    lappend lines [format "%-7s %7d %s" $name $total [join [lmap kind $kinds {
        format %7d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] }] ""]]
    if {$previous ne ""} {
        set net 0
        set fields {}
        foreach kind $kinds {
            set plus [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
            set minus [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : 0}]
            incr net [expr {$plus - $minus}]
            lappend fields [format %13s "+$plus/-$minus"]
        }
        lappend added_lines [format "%-7s %+7d %s" $name $net [join $fields ""]]
    }
    lappend hold_lines [format "%-7s %s" $name [join [lmap class $classes {
        set have [expr {[dict exists $hold_counts $class] ? [dict get $hold_counts $class] : 0}]
        set new [expr {[dict exists $hold_added $class] ? [dict get $hold_added $class] : 0}]
        format %15s "$have (+$new)" }] ""]]
    set previous $cells
}
lappend hold_lines "" "# pins delayed by hold cells at $stage, by class"
foreach class $classes {
    if {[dict exists $endpoint_counts $class]} { lappend hold_lines [format "%-15s %6d" $class [dict get $endpoint_counts $class]] }
}

set path [report_path cell_growth]
set channel [open $path w]
puts $channel [join [concat $lines {""} $added_lines {""} $hold_lines] \n]
close $channel
puts [join [concat $lines {""} $added_lines {""} $hold_lines] \n]
log_step "count: cell growth up to $stage in $path"
