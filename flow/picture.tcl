# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Hide the power grid and labels, and the routing too on a placed layout, so that cells and macros show
set layers {M8 M9 Pad V7 V8 V9}
if {![info exists ::env(PICTURE_ROUTED)]} { lappend layers M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 }
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list "Layers/$layer" false]
}
lappend hidden -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
lappend hidden -display_option {"Misc/Instances/Names" false}
save_image -resolution 0.5 {*}$hidden $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
