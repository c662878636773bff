# Clock check case: a request port register clocked late
# check: flow/check_clocks.tcl
# expect: FAIL port_registers_clk

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CASE_SOURCE)

# Put six buffers between the clock tree and the clock pin of one request port register
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[string match {g_req?0?.u_req_port.vpn_q?0?*} [string map {\\ ""} [$inst getName]]]} {
        set register $inst
        break
    }
}
if {$register eq ""} { error "case: no request port register found" }
set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$register getLocation] x y
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "case: [string map {\\ ""} [$register getName]] clocked through 6 buffers"
write_def $::env(CASE_DEF)
