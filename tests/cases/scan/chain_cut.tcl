# Scan case: chain 5 cut in its middle
# expect: chain 5 gave an unknown scan_out
# The scan input of the middle flop is moved to a net that nothing drives.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_verilog $::env(CASE_SOURCE)
link_design tinian_ptw
set block [ord::get_db_block]

# Find the scan inputs that a net reaches, through buffers and the inverter pairs of timing repair
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Walk chain 5 from its scan input
set order {}
set loads [scan_loads [[$block findBTerm "scan_in\[5\]"] getNet]]
while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    lappend order $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
}
if {[llength $order] < 2} { error "chain_cut: chain 5 has [llength $order] flops" }

# Cut the chain at the middle flop
set flop [lindex $order [expr {[llength $order] / 2}]]
set si [$flop findITerm SI]
$si disconnect
$si connect [odb::dbNet_create $block scan_cut]
puts "chain_cut: chain 5 has [llength $order] flops, cut before [$flop getName]"
write_verilog $::env(CASE_NETLIST)
