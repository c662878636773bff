# Tinian-PTW memory BIST mode at the 1.15 GHz grade: the mode's own lines with the grade's period and budgets

set grade 1150
source constraints/mbist.sdc
