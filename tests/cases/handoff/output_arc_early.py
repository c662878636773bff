# Model case: the clock to output arcs of rsp1_valid 50 ps too small
# expect: rsp1_valid clock_to_output: model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Shift the delay tables of every clock arc of the pin, early and late
start, end = pin_group(text, "rsp1_valid")
body, shifted = shift_delay_tables(text[start:end], -50)
if not shifted:
    sys.exit("output_arc_early: rsp1_valid has no delay table")
write_case(text, start, end, body, target)
print(f"output_arc_early: {shifted} delay tables of rsp1_valid 50 ps earlier in {target}")
