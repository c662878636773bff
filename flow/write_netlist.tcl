# Tinian-PTW netlist from a layout database

source flow/setup.tcl
set stage $::env(STAGE)
set netlist $::env(NETLIST)

# Read the stage with its stitched scan chains
read_libraries
read_db $build_dir/$stage.odb

# Leave out the cells that carry no logic
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_masters [$master getName] }
    }
}
log_step "netlist: writing $netlist from $stage.odb"
write_verilog -remove_cells $physical_masters $netlist
log_step "netlist: [llength [[ord::get_db_block] getInsts]] instances in $stage.odb"
