# Routed layer check case: a signal wire on M8
# check: flow/check_floorplan.tcl
# expect: FAIL routing_layers
# Made from the finished layout by editing its DEF text, so that every other check still sees a good layout.

set channel [open $::env(CASE_SOURCE)]
set text [read $channel]
close $channel

# Add an M8 segment to the first routed signal net
set nets [string first "\nNETS " $text]
set routed [string first "+ ROUTED " $text $nets]
if {$routed < 0} { error "case: no routed net in $::env(CASE_SOURCE)" }
set end [string first ";" $text $routed]
set text [string replace $text $end $end "\n      NEW M8 ( 100000 100000 ) ( 110000 * ) ;"]

set channel [open $::env(CASE_DEF) w]
puts -nonewline $channel $text
close $channel
puts "case: one signal net given an M8 wire"
