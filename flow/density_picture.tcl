# Placed cell density picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros and the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Grid the cell area in 10 um bins with its scale beside it. Taps are left out, because they stand in every
# row piece and would colour an empty area. Macros count as full bins.
set bin 10
gui::set_heatmap Placement Taps 0
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild

# Hide wires, the power grid and labels, so that the density, macros and fence show
set options {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
lappend options -display_option {"Misc/Instances/Names" false}
lappend options -display_option {"Heat Maps/Placement Density" true}
save_image -resolution 0.3 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
