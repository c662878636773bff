# Model case: the pin req2_tag[7] left out
# expect: req2_tag[7] is missing from the model

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Cut the pin's group out, from its line to its closing brace
start, end = pin_group(text, "req2_tag[7]")
line_start = text.rindex('\n', 0, start) + 1
write_case(text, line_start, end + 1, "", target)
print(f"pin_dropped: req2_tag[7] removed in {target}")
