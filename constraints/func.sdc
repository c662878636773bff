# Tinian-PTW functional mode

set mode func
source constraints/grades.sdc
source constraints/clocks.sdc

# Hold scan off, because scan_en is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Hold the BIST engine off, because its select register is low outside memory test. On a QN pin the register shows its complement.
set bist_select [get_pins -of_objects [get_cells -hierarchical *u_mbist*select_q*] -filter "direction == output"]
set_case_analysis [expr {[string match *QN [get_full_name $bist_select]] ? 1 : 0}] $bist_select

source constraints/interfaces.sdc
