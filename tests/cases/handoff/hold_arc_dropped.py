# Model case: the FF hold arc of mem_rsp_valid left out, its setup arc kept
# corner: FF
# expect: mem_rsp_valid has no hold arc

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
    sys.exit(f"hold_arc_dropped: unbalanced group at {start}")


# Cut out each timing group of the pin that holds a hold table
pin = text.index('pin("mem_rsp_valid")')
pin_end = group_end(text, pin)
body = text[pin:pin_end]
dropped = 0
for match in reversed(list(re.finditer(r'timing\(\)', body))):
    end = group_end(body, match.start())
    if re.search(r'timing_type : hold_(rising|falling);', body[match.start():end]):
        line_start = body.rindex('\n', 0, match.start()) + 1
        body = body[:line_start] + body[end + 1:]
        dropped += 1
if not dropped:
    sys.exit("hold_arc_dropped: mem_rsp_valid has no hold arc")
open(target, 'w').write(text[:pin] + body + text[pin_end:])
print(f"hold_arc_dropped: {dropped} hold arcs of mem_rsp_valid removed in {target}")
