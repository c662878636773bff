# Tinian-PTW routed layout gate

set design tinian_ptw
source flow/$design/settings.tcl
puts "check_routing: reading $::env(CHECK_DEF)"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Read the open items, so that a listed miss is reported but does not fail
set channel [open signoff/pending]
set pending [lmap line [split [read $channel] \n] { lindex [split [string trim $line]] 0 }]
close $channel
set failures 0
proc verdict {key count detail} {
    if {$count == 0} {
        puts "PASS $key: $detail"
    } elseif {$key in $::pending} {
        puts "OPEN $key: $detail (listed in signoff/pending)"
    } else {
        puts "FAIL $key: $detail"
        incr ::failures
    }
}

# Count signal nets with two or more pins and no routed wire
set unrouted 0
set examples {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {[llength $examples] < 5} { lappend examples [$net getName] }
    }
}
verdict unrouted_nets $unrouted "$unrouted signal nets without wires [join $examples {, }]"

# Count the router's markers on the last routed database
set report $::env(CHECK_DRC)
if {![file exists $report]} {
    puts "FAIL router_violations: no router report $report"
    exit 1
}
set channel [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
verdict router_violations $markers "$markers markers in $report"

if {$failures} {
    puts "check_routing: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_routing: no unlisted miss on $::env(CHECK_DEF)"
