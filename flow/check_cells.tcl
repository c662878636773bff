# Tinian-PTW routed cell check

set design tinian_ptw
source flow/$design/settings.tcl
puts "check_cells: reading $::env(CHECK_DEF)"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
proc um2 {master} { return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}] }

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# Sum cells, taps and macros, leaving out fill
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + [um2 $master]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Hold the routed utilization to its band around the target
set utilization [expr {100.0 * $area / $core_area}]
lassign $routed_utilization_band low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f %% of %.0f um2 routed, band %.1f to %.1f %% around the target of %.1f %%" \
        $utilization $core_area $low $high $utilization_target]

# Hold SLVT to its share of the cells
set share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f %% of %d cells SLVT, limit %.0f %%" $share $cells $slvt_limit]

if {$failures} {
    puts "check_cells: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_cells: all checks passed on $::env(CHECK_DEF)"
