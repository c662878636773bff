# Tinian-PTW synthesis script
# Run from the project root: the file list, include folders and output folder come from the environment (tools/tools.mk).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in every Vt, the standard cells first because the first library sets the units
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar the platform's cells, the flop without a scan twin, and SLVT, which layout repair brings in where slack needs it.
# Bar the full adder too: the layout tool's model writer leaves out its output-to-output arc (CON to SN), and the SS
# model of the 869 ps layout read the four paths from rsp<i>_ready through one full adder 4.7 to 6.9 ps optimistic.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL FAx1_ASAP7*}

# Keep every register of the RTL under its own name and polarity, so that scan, equivalence and sign-off find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep module paths in the cell names, for the floorplan's regions and the reports
set_keep_hierarchy -all -across

# Read the RTL
set files {}
set channel [open $::env(SYNTH_FILES)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel
set include_options {}
foreach folder $::env(SYNTH_INCLUDE) { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options {*}$files

# Constrain and build, keeping the inner stages that guide the equivalence check
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
