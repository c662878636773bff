# Model case: the late FF clock to output arcs of mem_req_valid 20 ps too small, its early arcs kept
# corner: FF
# expect: mem_req_valid clock_to_output: model

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


# Find the group that opens at an index, up to its closing brace
def group_end(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"late_output_arc_early: unbalanced group at {start}")


# Shift the delay tables of the late arcs alone, which carry no sdf_cond
pin = text.index('pin("mem_req_valid")')
pin_end = group_end(text, pin)
body = text[pin:pin_end]
shifted = 0
for match in re.finditer(r'timing\(\)', body):
    timing = body[match.start():group_end(body, match.start())]
    if 'sdf_cond' in timing or not re.search(r'timing_type : (rising|falling)_edge;', timing):
        continue
    new = timing
    for table in re.finditer(r'cell_(rise|fall)\(\w+\)', timing):
        old = timing[table.start():group_end(timing, table.start())]
        values = re.sub(r'-?\d+\.\d+|-?\d+(?=[,"])', lambda number: f"{float(number.group(0)) - 20:.2f}",
                        old.split('{', 1)[1])
        new = new.replace(old, old.split('{', 1)[0] + '{' + values)
        shifted += 1
    body = body.replace(timing, new)
if not shifted:
    sys.exit("late_output_arc_early: mem_req_valid has no late delay table")
open(target, 'w').write(text[:pin] + body + text[pin_end:])
print(f"late_output_arc_early: {shifted} late delay tables of mem_req_valid 20 ps earlier in {target}")
