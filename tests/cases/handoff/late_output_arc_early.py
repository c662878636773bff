# Model case: the late FF clock to output arcs of mem_req_valid 20 ps too small, its early arcs kept
# corner: FF
# expect: mem_req_valid clock_to_output: model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Shift the delay tables of the late arcs alone, which carry no sdf_cond
start, end = pin_group(text, "mem_req_valid")
body = text[start:end]
shifted = 0
for timing in timing_groups(body):
    if 'sdf_cond' not in timing and re.search(r'timing_type : (rising|falling)_edge;', timing):
        new, count = shift_delay_tables(timing, -20)
        body = body.replace(timing, new)
        shifted += count
if not shifted:
    sys.exit("late_output_arc_early: mem_req_valid has no late delay table")
write_case(text, start, end, body, target)
print(f"late_output_arc_early: {shifted} late delay tables of mem_req_valid 20 ps earlier in {target}")
