# Checksum case: one placed cell moved by three sites
# check: checksum
# expect: checksum: cell \S+ differs: release
# The release's own list is written first, so that the hold can name the moved cell.

source flow/setup.tcl
source flow/placement_checksum.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(CASE_SOURCE)
write_placement_list $::env(CASE_RELEASE_LIST)

# Move the first placed logic cell with a plain name three sites east
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {^[A-Za-z0-9_]+$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    $inst setLocation [expr {$x + 3 * $site_width}] $y
    puts "case: moved [$inst getName] ($master) by three sites"
    break
}
write_db $::env(CASE_DATABASE)
