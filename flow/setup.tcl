# Tinian-PTW layout setup

set design tinian_ptw
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
foreach part {pins macros grid scan reports} {
    source flow/$part.tcl
}

# Run the layout tool's hook for this point, if the tool layer has one
proc flow_hook {point} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set path [file join $::env(FLOW_HOOKS) $point.tcl]
    if {[file exists $path]} {
        puts "flow: hook $point"
        uplevel #0 [list source $path]
    }
}

proc log_step {text} {
    puts "flow: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read technology, cells and macros at the slow corner
proc read_libraries {} {
    global platform_dir slow_corner flavours macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach flavour $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${slow_corner}_nldm_*.lib.gz]
        }
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${slow_corner}_nldm_*.lib]
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# Read the constraints, the wire values and the cells that layout may not use
proc read_constraints {} {
    global platform_dir layout_sdc dont_use_cells
    read_sdc $layout_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# Keep signals at M7 and below, since M8 and M9 carry power alone (needs the tracks)
proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    global build_dir
    log_step "saving $stage"
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
