# Drop case: each rail fed at its first bump alone
# expect: FAIL VDD
# Made from the sign-off feed points, so that the case follows the floorplan.

lassign $argv sources_file case_file
set channel [open $sources_file]
set text [read $channel]
close $channel

# Keep the points of each list's first bump, which lie within a pad of the first point
set kept [list "# Drop case with one bump a rail, from $sources_file"]
set first ""
foreach line [split $text \n] {
    if {[string match #* $line]} continue
    if {[regexp {^(\w+) = \[} $line -> net]} {
        set first ""
    } elseif {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        if {$first eq ""} { set first [list $x $y] }
        lassign $first first_x first_y
        if {abs($x - $first_x) > 16.0 || abs($y - $first_y) > 16.0} continue
    }
    lappend kept $line
}

set channel [open $case_file w]
puts $channel [join $kept \n]
close $channel
puts "case: [regexp -all {\["M9"} [join $kept]] feed points kept in $case_file"
