# Tinian-PTW grades: the clk period in func and mbist and the request, memory and invalidation port budgets, in ps
# A mode file sets grade to 1150 before it sources this file for the 1.15 GHz grade; without it, the 1.05 GHz grade.
# The request is taken and cleared here, since a session that reads several constraint files may share their
# variables, and the next file would otherwise inherit the grade.

set selected_grade [expr {[info exists grade] ? $grade : 1050}]
unset -nocomplain grade
switch -- $selected_grade {
    1050 {
        # The specification's period and budgets
        set clk_period 952
        set slice_budget 380
        set memory_budget 475
        set inval_budget 430
    }
    1150 {
        # 1 / 1.15 GHz rounded down. Each budget keeps its share of 952 ps, rounded up so that the block never gets
        # more than that share: 40% of 869 is 347.6 ps, 50% is 434.5 ps and 45.2% is 392.788 ps, held at 392.8.
        set clk_period 869
        set slice_budget 347.6
        set memory_budget 434.5
        set inval_budget 392.8
    }
    default {
        error "grades.sdc: no grade $selected_grade, only 1050 and 1150"
    }
}
