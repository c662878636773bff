# Model case: the pin req2_tag[7] left out
# expect: req2_tag[7] is missing from the model

import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Cut the pin's group out, from its name to its closing brace
start = text.index('pin("req2_tag[7]")')
depth = 0
for position in range(text.index('{', start), len(text)):
    if text[position] == '{':
        depth += 1
    elif text[position] == '}':
        depth -= 1
        if depth == 0:
            break
line_start = text.rindex('\n', 0, start) + 1
open(target, 'w').write(text[:line_start] + text[position + 2:])
print(f"pin_dropped: req2_tag[7] removed in {target}")
