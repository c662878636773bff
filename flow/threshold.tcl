# Tinian-PTW threshold voltage share

# Share of SLVT among the standard cells, taps left out, as the routed check counts it
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    }
    return [expr {100.0 * $slvt / max(1, $cells)}]
}

# Setup slack at the output of an instance, or "" where it has no timed output
proc output_slack {inst} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} { return "" }
    set pin [get_pins -quiet [plain_name [$inst getName]]/[[$output getMTerm] getName]]
    if {$pin eq ""} { return "" }
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? "" : $slack}]
}

# Give SLVT cells with the most setup slack back their LVT twin, in rounds, until the share is at most the aim.
# Repair at high effort used SLVT on cells with 35 to 150 ps in hand (runs/closure_1150.rst), and took the share
# over the 25% that the specification allows. A cell changes only with more than the margin of slack in hand, read
# again before each round, so that no path that needs it loses it.
proc limit_slvt {aim margin {round_size 1000}} {
    set start [slvt_share]
    set swapped 0
    for {set round 0} {[slvt_share] > $aim && $round < 40} {incr round} {
        set candidates {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_SL $name] || [string match ICG* $name]} continue
            set slack [output_slack $inst]
            if {$slack ne "" && $slack > $margin} { lappend candidates [list $slack $inst] }
        }
        if {![llength $candidates]} break
        set count 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {$count >= $round_size} break
            set inst [lindex $candidate 1]
            set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
            set library_cell [lindex [get_lib_cells -quiet */$twin] 0]
            if {$library_cell eq ""} continue
            replace_cell [get_cells [plain_name [$inst getName]]] $library_cell
            incr count
        }
        if {!$count} break
        incr swapped $count
    }
    log_step [format "threshold: SLVT %.1f%% to %.1f%% of the cells, %d cells to LVT with over %.0f ps in hand" \
        $start [slvt_share] $swapped $margin]
}
