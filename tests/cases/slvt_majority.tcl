# Routed cell check case: most cells swapped to SLVT
# check: flow/check_cells.tcl
# expect: FAIL slvt_share

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CASE_SOURCE)

# Swap every LVT and RVT cell that has an SLVT twin of the same size
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "case: $swapped cells swapped to SLVT"
write_def $::env(CASE_DEF)
