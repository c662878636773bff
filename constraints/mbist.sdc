# Tinian-PTW memory BIST mode

set mode mbist
source constraints/grades.sdc
source constraints/clocks.sdc

# Hold scan off, because scan_en is low while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST engine on, because its select register is high while BIST drives the macros. On a QN pin the register shows its complement.
set bist_select [get_pins -of_objects [get_cells -hierarchical *u_mbist*select_q*] -filter "direction == output"]
set_case_analysis [expr {[string match *QN [get_full_name $bist_select]] ? 0 : 1}] $bist_select

source constraints/interfaces.sdc
