# Tinian-PTW scan shift mode

set mode shift
set clk_period 10000
source constraints/clocks.sdc

# Hold scan on, because scan_en is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
