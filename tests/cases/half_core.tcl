# Routed cell check case: the core cut to its lower half
# check: flow/check_cells.tcl
# expect: FAIL utilization

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CASE_SOURCE)

# Remove the rows of the upper half, so that the core that the rows span is half as high
set block [ord::get_db_block]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $middle} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "case: $removed rows removed"
write_def $::env(CASE_DEF)
