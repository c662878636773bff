# Model case: the early TT clock to output arcs of rsp0_valid 20 ps too large, its late arcs kept
# corner: TT
# expect: rsp0_valid min_clock_to_output: model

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
    sys.exit(f"early_output_arc_late: unbalanced group at {start}")


# Shift the delay tables of the early arcs alone, which carry an sdf_cond
pin = text.index('pin("rsp0_valid")')
pin_end = group_end(text, pin)
body = text[pin:pin_end]
shifted = 0
for match in re.finditer(r'timing\(\)', body):
    timing = body[match.start():group_end(body, match.start())]
    if 'sdf_cond' not in timing:
        continue
    new = timing
    for table in re.finditer(r'cell_(rise|fall)\(\w+\)', timing):
        old = timing[table.start():group_end(timing, table.start())]
        values = re.sub(r'-?\d+\.\d+|-?\d+(?=[,"])', lambda number: f"{float(number.group(0)) + 20:.2f}",
                        old.split('{', 1)[1])
        new = new.replace(old, old.split('{', 1)[0] + '{' + values)
        shifted += 1
    body = body.replace(timing, new)
if not shifted:
    sys.exit("early_output_arc_late: rsp0_valid has no early delay table")
open(target, 'w').write(text[:pin] + body + text[pin_end:])
print(f"early_output_arc_late: {shifted} early delay tables of rsp0_valid 20 ps later in {target}")
