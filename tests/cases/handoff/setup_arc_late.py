# Model case: the setup arcs of inv_valid 50 ps too large
# expect: inv_valid setup: model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Raise every value of the pin's setup tables
start, end = pin_group(text, "inv_valid")
body = text[start:end]
shifted = 0
for timing in timing_groups(body):
    if 'setup_rising' in timing:
        body = body.replace(timing, shift_values(timing, 50))
        shifted += 1
if not shifted:
    sys.exit("setup_arc_late: inv_valid has no setup arc")
write_case(text, start, end, body, target)
print(f"setup_arc_late: {shifted} setup arcs of inv_valid 50 ps later in {target}")
