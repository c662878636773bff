# Model case: the clock to output arcs of rsp1_valid 50 ps too small
# expect: rsp1_valid clock_to_output: model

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
    sys.exit(f"output_arc_early: unbalanced group at {start}")


# Shift the delay tables of every clock arc of the pin, early and late
pin = text.index('pin("rsp1_valid")')
pin_end = group_end(text, pin)
body = text[pin:pin_end]
shifted = 0
for match in re.finditer(r'cell_(rise|fall)\(\w+\)', body):
    table = body[match.start():group_end(body, match.start())]
    new = re.sub(r'-?\d+\.\d+|-?\d+(?=[,"])', lambda number: f"{float(number.group(0)) - 50:.2f}", table.split('{', 1)[1])
    body = body.replace(table, table.split('{', 1)[0] + '{' + new)
    shifted += 1
if not shifted:
    sys.exit("output_arc_early: rsp1_valid has no delay table")
open(target, 'w').write(text[:pin] + body + text[pin_end:])
print(f"output_arc_early: {shifted} delay tables of rsp1_valid 50 ps earlier in {target}")
