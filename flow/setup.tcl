# Tinian-PTW layout setup

set design tinian_ptw
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
foreach part {pins macros grid scan reports clocks} {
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

# Read technology, cells and macros, at the slow corner unless another is named
proc read_libraries {{corner ""}} {
    global platform_dir slow_corner flavours macro_masters
    if {$corner eq ""} { set corner $slow_corner }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_cell_libraries $corner
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# Read the standard cells' Liberty of one corner, at the release dates that the platform uses for every corner
proc read_cell_libraries {corner} {
    global platform_dir flavours liberty_releases
    foreach flavour $flavours {
        dict for {group release} $liberty_releases {
            read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
        }
    }
}

# Define one scene a corner under the current mode, each with its own cells and the typical macros.
# The slow corner's cells are read already; the others are read here.
proc define_corner_scenes {corners} {
    global slow_corner macro_masters
    foreach corner $corners {
        if {$corner ne $slow_corner} { read_cell_libraries $corner }
        set libraries [lmap library [get_libs *_${corner}_nldm_*] { get_name $library }]
        define_scene $corner -liberty [concat $libraries $macro_masters]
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
