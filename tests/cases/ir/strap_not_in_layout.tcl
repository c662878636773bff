# Drop case: an added strap that the layout does not hold
# expect: FAIL strap
# Made from the straps list with one line more, over the line buffer memories, which carry no added strap. The
# analysis cannot derate a strap that it cannot find, so it must refuse the list rather than skip the line.

lassign $argv sources_file case_file straps_file case_straps
if {$case_straps eq ""} { error "case: give the straps list and the case's own list after the feed points" }

# Keep the feed points as they are
file copy -force $sources_file $case_file

# Add the line to a copy of the straps list
set channel [open $straps_file]
set text [read $channel]
close $channel
set channel [open $case_straps w]
puts -nonewline $channel $text
puts $channel {^u_line_buffer\..* M6 0.288 0.096 2.7 1.35}
close $channel
puts "case: one strap line over the line buffer memories added in $case_straps"
