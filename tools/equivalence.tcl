# Equivalence job for eqcheck
#
# Writes a copy of the netlist without the scan outputs, which the reference lacks, and the job file beside it.
# Inputs come from the environment (tools/equivalence.mk).

set netlist $::env(EQUIV_NETLIST)
set folder $::env(EQUIV_DIR)
set removed $::env(EQUIV_REMOVE_PORTS)

proc fail {text} {
    puts "equivalence: $text"
    exit 1
}

# Copy the netlist, with the removed outputs turned into wires
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices {^\s*(?:/\*.*?\*/\s*|//[^\n]*\n\s*)*module\s+([^\s(]+)\s*\(} $text match name]} {
    fail "no module in $netlist"
}
set top [string range $text {*}$name]
set header_start [expr {[lindex $match 1] + 1}]
set header_end [string first ");" $text $header_start]
if {$header_end < 0} { fail "no module header in $netlist" }
set ports {}
foreach port [split [string range $text $header_start [expr {$header_end - 1}]] ,] {
    set port [string trim $port]
    if {$port ni $removed} { lappend ports $port }
}
set body [string range $text [expr {$header_end + 2}] end]
foreach port $removed {
    set count [regsub "\n(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+[string map {[ \\[ ] \\]} $port]\\s*;" $body \
        "\n\\1wire\\2 $port;" body]
    if {$count != 1} { fail "no output $port in $netlist" }
}
file mkdir $folder/in
set channel [open $folder/in/netlist.v w]
puts -nonewline $channel "module $top ([join $ports ",\n    "]);$body"
close $channel
puts "equivalence: $netlist copied without [join $removed {, }]"

# Write the job
set libraries {}
foreach library $::env(EQUIV_LIBERTY) { lappend libraries '$library' }
set clocks {}
foreach clock $::env(EQUIV_CLOCKS) { lappend clocks '$clock' }
set constants {}
foreach {port value} $::env(EQUIV_CONSTANTS) { lappend constants "$port: $value" }
set boxes {}
if {[file exists $folder/in/reference.v.boxes]} { set boxes ", 'in/reference.v.boxes'" }
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v'$boxes\]"
puts $channel "  - \['in/netlist.v'$boxes\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $libraries {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: dont_care"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: {[join $constants {, }]}"
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $::env(EQUIV_BUDGET)"
puts $channel "threads: $::env(EQUIV_THREADS)"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
puts "equivalence: job in $folder/job.yaml"
