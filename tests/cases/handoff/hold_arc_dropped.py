# Model case: the FF hold arc of mem_rsp_valid left out, its setup arc kept
# corner: FF
# expect: mem_rsp_valid has no hold arc

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "handoff"))
from liberty_edit import group_end, pin_group, read_case, shift_delay_tables, shift_values, timing_groups, write_case

text, target = read_case()

# Cut each hold group out of the pin, from its line to its closing brace
start, end = pin_group(text, "mem_rsp_valid")
body = text[start:end]
dropped = 0
for timing in reversed(list(timing_groups(body))):
    if re.search(r'timing_type : hold_(rising|falling);', timing):
        position = body.index(timing)
        line_start = body.rindex('\n', 0, position) + 1
        body = body[:line_start] + body[position + len(timing) + 1:]
        dropped += 1
if not dropped:
    sys.exit("hold_arc_dropped: mem_rsp_valid has no hold arc")
write_case(text, start, end, body, target)
print(f"hold_arc_dropped: {dropped} hold arcs of mem_rsp_valid removed in {target}")
