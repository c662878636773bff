# Net comparison case: one wire of a net outside the change moved by one track
# check: nets
# expect: FAIL nets
# Made from the release DEF by editing its text, and compared with the release for a change of no nets.

set channel [open $::env(CASE_SOURCE)]
set text [read $channel]
close $channel

# Shift the first point of the first routed net one M2 track east
set nets [string first "\nNETS " $text]
if {![regexp -start $nets -indices {\+ ROUTED \S+ \( (\d+) } $text -> x]} { error "case: no routed net in $::env(CASE_SOURCE)" }
set old [string range $text {*}$x]
set text [string replace $text {*}$x [expr {$old + 36}]]
set start [string last "\n    - " $text [lindex $x 0]]
regexp {^\n    - (\S+)} [string range $text $start end] -> net

set channel [open $::env(CASE_DEF) w]
puts -nonewline $channel $text
close $channel
puts "case: moved a wire of $net"
