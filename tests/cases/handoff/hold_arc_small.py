# Model case: the FF hold arcs of inv_valid 20 ps too small
# corner: FF
# expect: inv_valid hold: model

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
    sys.exit(f"hold_arc_small: unbalanced group at {start}")


# Lower every value of the pin's hold tables
pin = text.index('pin("inv_valid")')
pin_end = group_end(text, pin)
body = text[pin:pin_end]
shifted = 0
for match in re.finditer(r'timing\(\)', body):
    timing = body[match.start():group_end(body, match.start())]
    if not re.search(r'timing_type : hold_(rising|falling);', timing):
        continue
    new = re.sub(r'values\("([^)]*)"\)',
                 lambda values: re.sub(r'-?\d+(\.\d+)?', lambda number: f"{float(number.group(0)) - 20:.2f}", values.group(0)),
                 timing)
    body = body.replace(timing, new)
    shifted += 1
if not shifted:
    sys.exit("hold_arc_small: inv_valid has no hold arc")
open(target, 'w').write(text[:pin] + body + text[pin_end:])
print(f"hold_arc_small: {shifted} hold arcs of inv_valid 20 ps smaller in {target}")
