# IDCODE case: bit 7's net moved to the other tie cell of its pair, as a metal change to the wrong cell would leave it
# expect: IDCODE reads {wrong}, expected {expected}

import re
import sys

BIT = 7

source, target = sys.argv[1:3]
text = open(source).read()

# Find the pair's two cells and their output nets, with or without escaped brackets in the names
name = r'\\?\S*g_bit\\?\[' + str(BIT) + r'\\?\]\\?\.u_(high|low)'
cell = re.compile(r'\b(TIE(?:HI|LO)x\w+)\s+' + name + r'\s*\(\s*\.([HL])\s*\(\s*(\\\S+|[^()\s]*)\s*\)\s*\)\s*;')
found = list(cell.finditer(text))
kinds = sorted(match.group(2) for match in found)
if kinds != ['high', 'low']:
    print(f"bit7_moved: found {len(found)} cells of g_bit[{BIT}] in {source}, expected one u_high and one u_low")
    sys.exit(1)

# Swap the two nets, the later one first so that the earlier position holds
# An escaped name ends at white space, so one that replaces a plain name gets a space behind it.
first, second = found
nets = {match.group(2): match.group(4) for match in found}
for match, other in ((second, first), (first, second)):
    start, end = match.span(4)
    net = other.group(4)
    if net.startswith('\\') and not match.group(4).startswith('\\'):
        net += ' '
    text = text[:start] + net + text[end:]
open(target, 'w').write(text)
print(f"bit7_moved: g_bit[{BIT}].u_high now drives {nets['low']} and u_low drives {nets['high']}, in {target}")
