# Liberty edits for the damaged model cases

import re
import sys

NUMBER = re.compile(r'-?\d+\.\d+|-?\d+(?=[,"])')


def group_end(text, start):
    """Index just past the group that opens at or after start."""
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit(f"liberty_edit: unbalanced group at {start}")


def pin_group(text, pin):
    """Start and end of a pin's group."""
    start = text.index(f'pin("{pin}")')
    return start, group_end(text, start)


def timing_groups(body):
    """Each timing group of a pin's body, as text."""
    for match in re.finditer(r'timing\(\)', body):
        yield body[match.start():group_end(body, match.start())]


def shift_values(group, delta):
    """Shift every number of every values() table of a group."""
    return re.sub(r'values\("([^)]*)"\)',
                  lambda values: re.sub(r'-?\d+(\.\d+)?', lambda number: f"{float(number.group(0)) + delta:.2f}",
                                        values.group(0)),
                  group)


def shift_delay_tables(group, delta):
    """Shift the cell_rise and cell_fall tables of a group, and count them."""
    count = 0
    for table in re.finditer(r'cell_(rise|fall)\(\w+\)', group):
        old = group[table.start():group_end(group, table.start())]
        head, tail = old.split('{', 1)
        group = group.replace(old, head + '{' + NUMBER.sub(lambda number: f"{float(number.group(0)) + delta:.2f}", tail))
        count += 1
    return group, count


def read_case():
    source, target = sys.argv[1:3]
    return open(source).read(), target


def write_case(text, start, end, body, target):
    open(target, 'w').write(text[:start] + body + text[end:])
