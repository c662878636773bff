# Floorplan check case: a north pin moved to the west edge
# expect: FAIL pins
# Made from the placed layout, so that every other check still sees a good floorplan.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CASE_SOURCE)

# Move the pin of req0_valid onto M6 at the middle of the west edge
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm req0_valid] getBPins] 0]
foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
set middle [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M6] 0 $middle 200 [expr {$middle + 32}]
write_def $::env(CASE_DEF)
