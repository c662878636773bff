# Model case: the FF hold arcs of inv_valid 20 ps too small
# corner: FF
# expect: inv_valid hold: model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Lower every value of the pin's hold tables
start, end = pin_group(text, "inv_valid")
body = text[start:end]
shifted = 0
for timing in timing_groups(body):
    if re.search(r'timing_type : hold_(rising|falling);', timing):
        body = body.replace(timing, shift_values(timing, -20))
        shifted += 1
if not shifted:
    sys.exit("hold_arc_small: inv_valid has no hold arc")
write_case(text, start, end, body, target)
print(f"hold_arc_small: {shifted} hold arcs of inv_valid 20 ps smaller in {target}")
