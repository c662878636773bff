# Model case: the early TT clock to output arcs of rsp0_valid 20 ps too large, its late arcs kept
# corner: TT
# expect: rsp0_valid min_clock_to_output: model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Shift the delay tables of the early arcs alone, which carry an sdf_cond
start, end = pin_group(text, "rsp0_valid")
body = text[start:end]
shifted = 0
for timing in timing_groups(body):
    if 'sdf_cond' in timing:
        new, count = shift_delay_tables(timing, 20)
        body = body.replace(timing, new)
        shifted += count
if not shifted:
    sys.exit("early_output_arc_late: rsp0_valid has no early delay table")
write_case(text, start, end, body, target)
print(f"early_output_arc_late: {shifted} early delay tables of rsp0_valid 20 ps later in {target}")
