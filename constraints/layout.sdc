# Tinian-PTW constraints for synthesis and layout
# The functional clock with scan_en and the BIST select left free, so that one set of constraints covers the
# paths of all three modes and hold repair sees the shift paths. The layout is closed at the 1.15 GHz grade, whose period
# and budgets leave every register and port path less time than the 1.05 GHz grade's.

set mode layout
set grade 1150
source constraints/grades.sdc
source constraints/clocks.sdc
source constraints/interfaces.sdc

# Leave scan_en itself untimed, because every sign-off mode holds it constant (low in func and mbist, high in
# shift). Its tree then needs only the repairs of slew and load, not the speed of the functional clock.
set_false_path -from [get_ports scan_en]

# Hold every pin to the sign-off slew limit of 320 ps, which is tighter than the cells' own tables, so that
# repair buffers the long nets (scan_en among them) before routing rather than leaving them to the ECO
set_max_transition 320 [current_design]
