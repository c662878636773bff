# Tinian-PTW layout setup

set design tinian_ptw
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
foreach part {pins macros grid scan reports clocks spares threshold} {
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

# Define one scene for each mode and corner, each mode under its own constraints, as sign-off times them. The
# modes differ at the ports, because each picks its own reference register for the port budgets, and its early
# arrival can lie 6 ps from another's.
proc define_mode_scenes {modes corners} {
    global slow_corner macro_masters
    foreach corner $corners {
        if {$corner ne $slow_corner && ![llength [get_libs -quiet *_${corner}_nldm_*]]} { read_cell_libraries $corner }
    }
    foreach mode $modes {
        set_mode $mode
        read_sdc [dict get $::mode_constraints $mode]
        foreach corner $corners {
            set libraries [lmap library [get_libs *_${corner}_nldm_*] { get_name $library }]
            define_scene ${mode}_$corner -mode $mode -liberty [concat $libraries $macro_masters]
        }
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

# Extract a routed DEF with the open extractor into a SPEF, as sign-off does. The layout tool's own extraction
# reads many nets 5 to 15% heavier and put route-4's setup 10 ps under sign-off's, and it reaches the timer only
# through a SPEF.
proc extract_wires {def spef} {
    global build_dir
    set log $build_dir/logs/extract_[file rootname [file tail $spef]].log
    log_step "extracting [file tail $def] into [file tail $spef]"
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -no_init -exit flow/extract.tcl > $log 2>@1
}

# Read each mode's constraints again once the wires are known. The port budgets count from the register nearest
# the mean clock arrival, which the constraints pick by the arrivals that they find, so read without wires they
# pick another register than sign-off does.
proc read_mode_constraints {modes} {
    foreach mode $modes {
        set_mode $mode
        read_sdc [dict get $::mode_constraints $mode]
    }
}

# Time every mode on the extracted wires of a routed DEF. One SPEF serves all corners, since the kit gives one
# set of rules.
proc read_extracted_wires {def modes} {
    set spef [file rootname $def].spef
    extract_wires $def $spef
    read_spef $spef
    read_mode_constraints $modes
}

# Repair hold with the delay cells freed for this repair alone. The layout tool's hook may add its own options.
proc repair_hold {} {
    global hold_margin hold_cells
    set ::hold_repair_options {}
    flow_hook hold_repair_begin
    set cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
    set_dont_use $cells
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
