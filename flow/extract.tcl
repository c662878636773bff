# Tinian-PTW extraction of a routed DEF (openroad)

source flow/tinian_ptw/settings.tcl
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

# Read the technology, the cells and the macros, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def

# Give the cut layers the kit's via resistances, which the technology LEF leaves out. setRC.tcl states them in
# kOhm for the estimates alone.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $resistance}]
    }
}
close $channel

# Extract with the kit's single set of rules and write one SPEF, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: [file tail $def] to [file tail $spef]"
