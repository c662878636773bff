# Tinian-PTW placement checksum

# Write one sorted line for each instance of the loaded block and return the count. DEF knows only FIXED for firm,
# locked and fixed cells, and reads FIXED back as firm, so all three are written as FIXED. A database then gives the
# same list whether it was read from .odb or DEF.
proc write_placement_list {path} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {FIRM LOCKED}} { set status FIXED }
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $status]
    }
    set channel [open $path w]
    foreach line [lsort $lines] {
        puts $channel [join $line " "]
    }
    close $channel
    return [llength $lines]
}

proc placement_digest {path} {
    return [lindex [exec sha256sum $path] 0]
}

# Read the digest and count of a checksum file, skipping its comment lines
proc read_checksum_file {path} {
    if {![file exists $path]} { error "checksum: $path is missing, so the release placement can't be held" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^([0-9a-f]{64})\s+([0-9]+) instances$} $line -> digest count]} {
            return [list $digest $count]
        }
    }
    error "checksum: $path holds no line of the form 'DIGEST COUNT instances'"
}

# Name the first line where two sorted lists part, by instance name
proc first_placement_difference {release_list list} {
    set release [open $release_list]
    set current [open $list]
    set result ""
    while {$result eq ""} {
        set release_end [expr {[gets $release release_line] < 0}]
        set current_end [expr {[gets $current current_line] < 0}]
        if {$release_end && $current_end} break
        if {$release_line eq $current_line} continue
        set release_name [lindex $release_line 0]
        set current_name [lindex $current_line 0]
        if {$release_end || (!$current_end && [string compare $current_name $release_name] < 0)} {
            set result "cell $current_name is not in the release ($current_line)"
        } elseif {$current_end || [string compare $release_name $current_name] < 0} {
            set result "cell $release_name of the release is missing"
        } else {
            set result "cell $current_name differs: release '$release_line', this database '$current_line'"
        }
    }
    close $release
    close $current
    return $result
}

# Hold the loaded block to the committed checksum. On a difference, name the first differing cell from the
# release's own list where that list is at hand.
proc hold_placement {checksum_file list release_list} {
    lassign [read_checksum_file $checksum_file] release_digest release_count
    set count [write_placement_list $list]
    set digest [placement_digest $list]
    if {$digest eq $release_digest && $count == $release_count} {
        log_step "checksum: PASS, $count instances match $checksum_file"
        return
    }
    log_step "checksum: FAIL, $count instances with sha256 $digest, where $checksum_file gives $release_count with $release_digest"
    if {[file exists $release_list] && [placement_digest $release_list] eq $release_digest} {
        log_step "checksum: [first_placement_difference $release_list $list]"
    } else {
        log_step "checksum: the release list $release_list is not at hand, so compare $list with the release's by hand"
    }
    error "checksum: the placement differs from the release, so no metal-only change can be made on it"
}

# Run on its own: write the release checksum and keep the sorted list beside the database
if {[info exists ::env(CHECKSUM_DATABASE)]} {
    source flow/setup.tcl
    set database $::env(CHECKSUM_DATABASE)
    set checksum_file $::env(CHECKSUM_FILE)
    set list [file rootname $database]_cells.txt

    # Read the database
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    log_step "checksum: reading $database"
    if {[file extension $database] eq ".def"} { read_def $database } else { read_db $database }

    # Write the list and the committed file
    set count [write_placement_list $list]
    set digest [placement_digest $list]
    set channel [open $checksum_file w]
    puts $channel "# Cells and placement of the release, written by flow/placement_checksum.tcl (make release-checksum)"
    puts $channel "# from [file tail $database], one sorted line per instance: name, master, x, y, orientation, status"
    puts $channel "$digest  $count instances"
    close $channel
    log_step "checksum: $count instances, sha256 $digest, in $checksum_file"
    log_step "checksum: sorted list in $list"
}
