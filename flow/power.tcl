# Tinian-PTW instance power

source flow/tinian_ptw/settings.tcl
set database $::env(POWER_DATABASE)
set activity_file $::env(POWER_ACTIVITY)
set power_file $::env(POWER_OUT)
set_thread_count $threads

# Read the typical corner, at which the drop is analysed
foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_*.lib]
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
puts "power: reading $database"
read_db $database

# Take the extracted wires of a routed layout, else estimate them from the placement. The grade's functional
# constraints give the clk period at which the activity is counted.
set mode func
set power_sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/func.sdc"}]
puts "power: constraints $power_sdc"
read_sdc $power_sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    puts "power: wires from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "power: wires estimated from the placement"
    estimate_parasitics -placement
}

# Annotate the simulated activity on each net's driver. read_saif matches none of the flat netlist's
# names that hold a dot, so the nets under the top instance are read here.
set clock_period [get_property [get_clocks clk] period]
set channel [open $activity_file]
set duration ""
set inside 0
set annotated 0
set unknown 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
        set inside [expr {$instance eq "dut"}]
        continue
    }
    if {!$inside || ![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)} $line -> name low high unknown_time toggles]} continue
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        incr unknown
        continue
    }
    set activity [expr {double($toggles) * $clock_period / $duration}]
    set duty [expr {double($high) / $duration}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set_power_activity -pins $drivers -activity $activity -duty $duty
    } else {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ports]} { set_power_activity -input_ports $ports -activity $activity -duty $duty }
    }
    incr annotated
}
close $channel
if {$duration eq "" || $annotated == 0} { error "power: no activity read from $activity_file" }
puts "power: activity of $annotated nets from $activity_file, $unknown names not in the layout"
report_activity_annotation

# Write the power of every instance in watts
set table [open $power_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage power
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        $internal $switching $leakage $power] \t]
    set total [expr {$total + $power}]
}
close $table
puts [format "power: %.2f mW over the instances, SRAMs without their stated power, in %s" [expr {$total * 1e3}] $power_file]
