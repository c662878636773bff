# Equivalence case: the memory request valid register loads its next state inverted
# expect: NOT-EQUIVALENT
# An inverter is placed before the D pin of the register, which drives mem_req_valid.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_verilog $::env(CASE_SOURCE)
link_design tinian_ptw
set block [ord::get_db_block]

# Find the register
set flops {}
foreach inst [$block getInsts] {
    if {[string match {u_mem_port.req_valid_q$*} [string map {\\ ""} [$inst getName]]]} { lappend flops $inst }
}
if {[llength $flops] != 1} { error "inverted_request: [llength $flops] registers named u_mem_port.req_valid_q" }
set flop [lindex $flops 0]

# Put an inverter between the D pin and its net
set d [$flop findITerm D]
set net [$d getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_inverter]
set inverted [odb::dbNet_create $block case_inverted]
$d disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$d connect $inverted
puts "inverted_request: D of [$flop getName] inverted"
write_verilog $::env(CASE_NETLIST)
