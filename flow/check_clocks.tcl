# Tinian-PTW clock check at one corner

set design tinian_ptw
source flow/$design/settings.tcl
source flow/scan.tcl
source flow/clocks.tcl
proc log_step {text} { puts "check_clocks: $text" }
set corner $::env(CHECK_CORNER)
# The grade's functional constraints, which give the period that the port registers' bar is a share of
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
puts "check_clocks: reading $::env(CHECK_DEF) at $corner under $constraints"

# Read the layout, the cells of this corner, its parasitics and the functional constraints with the tree built
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
foreach flavour $flavours {
    dict for {group release} $liberty_releases {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
    }
}
foreach macro $macro_masters { read_liberty $platform_dir/lib/NLDM/$macro.lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $constraints
read_spef $::env(CHECK_SPEF)

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# Hold the port registers to the bar around the mean arrival of all registers of their clock
set pins [port_register_pins]
foreach clock {clk tck} {
    set own {}
    foreach pin $pins {
        if {[clock_arrival $clock $pin] ne ""} { lappend own $pin }
    }
    lassign [port_register_offsets $clock $own] mean offsets
    set period [get_property [get_clocks $clock] period]
    set bar [expr {$port_skew_share * $period}]
    if {![llength $offsets]} {
        verdict port_registers_$clock 0 "no port registers found"
        continue
    }
    lassign [lindex $offsets 0] low low_pin
    lassign [lindex $offsets end] high high_pin
    verdict port_registers_$clock [expr {max(-$low, $high) <= $bar}] \
        [format "%d registers from %+.1f to %+.1f ps of the mean insertion delay %.1f ps, bar %.1f ps (%s, %s)" \
            [llength $offsets] $low $high $mean $bar $low_pin $high_pin]
}

# Hold the slew at register clock pins to its limit at the typical corner
if {$corner eq "TT"} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    verdict clock_slew [expr {$worst <= $clock_slew_limit}] \
        [format "%.1f ps at %s, limit %.0f ps" $worst $worst_pin $clock_slew_limit]
}

if {$failures} {
    puts "check_clocks: $failures checks failed at $corner"
    exit 1
}
puts "check_clocks: all checks passed at $corner"
