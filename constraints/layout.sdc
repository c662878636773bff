# Tinian-PTW constraints for synthesis and layout
# The functional clock with scan_en and the BIST select left free, so that one set of constraints covers the paths of all three modes.

set mode layout
set clk_period 952
source constraints/clocks.sdc
source constraints/interfaces.sdc
