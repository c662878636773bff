#!/usr/bin/env python3
# Tinian-PTW timing model against the block's own port timing

import argparse
import bisect
import re
import sys


class Unparsed(Exception):
    pass


# Read a Liberty file into nested groups
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\'$]+|[(){}:;,]', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unparsed(f"line {line}: unexpected text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith('/*') or token == '\\\n'):
            yield token, line
        line += token.count('\n')
        position = match.end()


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][0] != value:
            found = stream[index] if index < len(stream) else ('end of file', '-')
            raise Unparsed(f"line {found[1]}: expected '{value}', found '{found[0]}'")
        index += 1

    def arguments():
        nonlocal index
        expect('(')
        values = []
        while index < len(stream) and stream[index][0] != ')':
            token = stream[index][0]
            if token != ',':
                if token in '{}:;':
                    raise Unparsed(f"line {stream[index][1]}: '{token}' in an argument list")
                values.append(unquote(token))
            index += 1
        expect(')')
        return values

    def body(group):
        nonlocal index
        expect('{')
        while index < len(stream) and stream[index][0] != '}':
            name, line = stream[index]
            if not re.match(r'^[A-Za-z_][A-Za-z0-9_]*$', name):
                raise Unparsed(f"line {line}: unexpected '{name}'")
            index += 1
            if index < len(stream) and stream[index][0] == ':':
                index += 1
                if index >= len(stream):
                    raise Unparsed(f"line {line}: {name} has no value")
                group.attributes[name] = unquote(stream[index][0])
                index += 1
                expect(';')
            elif index < len(stream) and stream[index][0] == '(':
                values = arguments()
                if index < len(stream) and stream[index][0] == '{':
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    expect(';')
                    group.complex.setdefault(name, []).append(values)
            else:
                raise Unparsed(f"line {line}: '{name}' is neither an attribute nor a group")
        expect('}')

    if not stream:
        raise Unparsed("empty file")
    name, line = stream[0]
    if name != 'library':
        raise Unparsed(f"line {line}: the file does not start with a library group")
    index = 1
    library = Group('library', arguments())
    body(library)
    if index != len(stream):
        raise Unparsed(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(text):
    try:
        return [float(value) for value in text.replace('\\', '').split(',') if value.strip()]
    except ValueError:
        raise Unparsed(f"values '{text[:40]}' are not numbers")


# Look up a table at a point, interpolating between its indices and extrapolating beyond them
class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else 'scalar')
        rows = [numbers(','.join(values)) for values in group.complex.get('values', [])]
        if not rows:
            raise Unparsed(f"table {group.kind} has no values")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.complex.get(f'index_{axis}') or (template or {}).get(f'index_{axis}')
            variable = (template or {}).get(f'variable_{axis}')
            if index is None:
                continue
            if variable is None:
                raise Unparsed(f"table {group.kind} uses template {group.arguments} without variable_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(','.join(index[0] if isinstance(index[0], list) else index)))
        if len(self.indices) == 2:
            self.values = rows if len(rows) > 1 else [rows[0][i:i + len(self.indices[1])]
                                                      for i in range(0, len(rows[0]), len(self.indices[1]))]
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
                raise Unparsed(f"table {group.kind} does not match its indices")
        elif len(self.indices) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            if len(self.values) != len(self.indices[0]):
                raise Unparsed(f"table {group.kind} does not match its index")
        else:
            self.values = rows[0]
            if len(self.values) != 1:
                raise Unparsed(f"scalar table {group.kind} has {len(self.values)} values")

    @staticmethod
    def segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])

    def at(self, point):
        values = [point[variable] for variable in self.variables]
        if not self.indices:
            return self.values[0]
        low, high, weight = self.segment(self.indices[0], values[0])
        if len(self.indices) == 1:
            return self.values[low] + weight * (self.values[high] - self.values[low])
        low2, high2, weight2 = self.segment(self.indices[1], values[1])
        row_low = self.values[low][low2] + weight2 * (self.values[low][high2] - self.values[low][low2])
        row_high = self.values[high][low2] + weight2 * (self.values[high][high2] - self.values[high][low2])
        return row_low + weight * (row_high - row_low)


def read_model(path, cell_name):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {}
    for template in library.children('lu_table_template'):
        entry = dict(template.attributes)
        for name, values in template.complex.items():
            entry[name] = values[0]
        templates[template.arguments[0]] = entry
    cells = [cell for cell in library.children('cell') if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == 'pin' else group.children('pin') if group.kind == 'bus' else []
        for pin in members:
            if len(pin.arguments) != 1:
                raise Unparsed(f"pin group with arguments {pin.arguments}")
            arcs = []
            for timing in pin.children('timing'):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append((timing.attributes, tables))
            pins[pin.arguments[0]] = {'direction': pin.attributes.get('direction'), 'arcs': arcs,
                                       'capacitance': float(pin.attributes.get('capacitance', 0.0))}
    return pins


def read_ports(path):
    rows = {}
    checks = None
    names = ('direction', 'check', 'clock', 'edge', 'value', 'endpoint', 'rise_slew', 'fall_slew', 'clock_slew', 'load',
             'underated')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('# corner '):
                words = line.split()
                if len(words) < 4 or words[3] != 'checks':
                    raise Unparsed(f"{path} line {number}: no checks in the corner line")
                checks = words[4:]
                continue
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 12:
                raise Unparsed(f"{path} line {number}: {len(fields)} fields, not 12")
            row = dict(zip(names, fields[1:]))
            if (fields[0], row['check']) in rows:
                raise Unparsed(f"{path} line {number}: {fields[0]} {row['check']} timed twice")
            rows[fields[0], row['check']] = row
    if checks is None:
        raise Unparsed(f"{path} names no corner and checks")
    if not rows:
        raise Unparsed(f"{path} lists no ports")
    return checks, rows


# Checks on the inputs and on the outputs. The sign turns the difference, model less block, into pessimism, which
# is positive where the model is safe for the level above: a larger setup or hold, a later latest output and an
# earlier earliest output.
CHECKS = {'setup': ('input', 1), 'hold': ('input', 1), 'clock_to_output': ('output', 1),
          'min_clock_to_output': ('output', -1)}


# The setup or hold that the model asks of an input, the worse of a rising and a falling input, each at its own slew
def model_constraint(arcs, port, check):
    found = []
    edge = 'rising' if port['edge'] == 'rise' else 'falling'
    for attributes, tables in arcs:
        if attributes.get('related_pin') != port['clock'] or attributes.get('timing_type') != f'{check}_{edge}':
            continue
        for table, slew in (('rise_constraint', 'rise_slew'), ('fall_constraint', 'fall_slew')):
            if table in tables:
                point = {'related_pin_transition': float(port['clock_slew']),
                         'constrained_pin_transition': float(port[slew])}
                found.append(tables[table].at(point))
    return max(found) if found else None


# The latest or earliest clock to output of the model, from the late or the early arcs (the early ones carry
# sdf_cond). The timer adds the output pin's own capacitance, which stands for the wire inside the block, to the
# load outside.
def model_clock_to_output(arcs, port, check, capacitance=0.0):
    found = []
    early = check == 'min_clock_to_output'
    for attributes, tables in arcs:
        if attributes.get('related_pin') != port['clock'] or ('sdf_cond' in attributes) != early:
            continue
        if attributes.get('timing_type') != ('rising_edge' if port['edge'] == 'rise' else 'falling_edge'):
            continue
        for table in ('cell_rise', 'cell_fall'):
            if table in tables:
                point = {'input_net_transition': float(port['clock_slew']),
                         'total_output_net_capacitance': float(port['load']) + capacitance}
                found.append(tables[table].at(point))
    if not found:
        return None
    return min(found) if early else max(found)


# Timing types of the model's arcs for each check
def arc_types(check):
    if check in ('setup', 'hold'):
        return (f'{check}_rising', f'{check}_falling')
    return ('rising_edge', 'falling_edge')


def has_arc(pin, check):
    for attributes, tables in pin['arcs']:
        if attributes.get('timing_type') in arc_types(check):
            if check in ('setup', 'hold') or ('sdf_cond' in attributes) == (check == 'min_clock_to_output'):
                return True
    return False


def limit(text):
    try:
        check, bounds = text.split('=')
        optimism, pessimism = (float(value) for value in bounds.split(','))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not CHECK=OPTIMISM,PESSIMISM")
    if check not in CHECKS:
        raise argparse.ArgumentTypeError(f"unknown check {check}")
    return check, optimism, pessimism


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('ports')
    parser.add_argument('--cell', default='tinian_ptw')
    parser.add_argument('--check', type=limit, action='append', required=True,
                        help='CHECK=OPTIMISM,PESSIMISM in ps, the bounds of the model against the block')
    parser.add_argument('--report', required=True)
    options = parser.parse_args()
    limits = {check: (optimism, pessimism) for check, optimism, pessimism in options.check}

    print(f"check_model: reading {options.model}")
    try:
        pins = read_model(options.model, options.cell)
        timed_checks, timed = read_ports(options.ports)
    except (Unparsed, OSError, ValueError) as error:
        print(f"check_model: unparsed: {error}")
        print("FAIL model: the model or the port timing cannot be read")
        return 1
    ports = {}
    for (name, check), row in timed.items():
        ports.setdefault(name, row['direction'])
    print(f"check_model: {len(pins)} pins in the model, {len(ports)} ports timed for {' '.join(timed_checks)}")

    failures = []
    for check in limits:
        if check not in timed_checks:
            failures.append(f"{check} is not timed in {options.ports}")
    rows = []
    skipped = {check: [] for check in limits}
    for name in sorted(ports, key=natural):
        direction = ports[name]
        if name not in pins:
            failures.append(f"{name} is missing from the model")
            rows.append((name, '-', '-', '-', '-', '-', 'MISSING'))
            continue
        pin = pins[name]
        if pin['direction'] != direction:
            failures.append(f"{name} is an {pin['direction']} in the model and an {direction} in the netlist")
        if (name, 'clock') in timed:
            for check in limits:
                if CHECKS[check][0] == direction:
                    skipped[check].append((name, 'clock port'))
            rows.append((name, 'clock', '-', '-', '-', '-', 'skipped, clock port'))
            continue
        if not any(CHECKS[check][0] == direction for check in limits):
            rows.append((name, '-', '-', '-', '-', '-', f"no {direction} check at this corner"))
            continue
        for check, (optimism, pessimism) in limits.items():
            if CHECKS[check][0] != direction:
                continue
            port = timed.get((name, check))
            if port is None:
                failures.append(f"{name} {check}: not timed in the block")
                rows.append((name, check, '-', '-', '-', '-', 'NOT TIMED'))
                continue
            if port['value'] == 'unparsed':
                failures.append(f"{name} {check}: the block's timing of this port could not be read")
                rows.append((name, check, '-', '-', '-', '-', 'UNPARSED'))
                continue
            if port['value'] == 'none':
                if has_arc(pin, check):
                    failures.append(f"{name} has a {check} arc in the model, but no timed path in the block")
                    rows.append((name, check, '-', '-', '-', '-', 'ARC IN MODEL'))
                else:
                    skipped[check].append((name, 'no timed path in the block and no arc in the model'))
                    rows.append((name, check, '-', '-', '-', '-', 'skipped, no path and no arc'))
                continue
            block = float(port['value'])
            if check in ('setup', 'hold'):
                model = model_constraint(pin['arcs'], port, check)
            else:
                underated = model_clock_to_output(pin['arcs'], port, check, pin['capacitance'])
                model = None if underated is None else underated * block / float(port['underated'])
            if model is None:
                failures.append(f"{name} has no {check} arc to the {port['edge']} of {port['clock']} in the model")
                rows.append((name, check, port['clock'], f"{block:.1f}", '-', '-', 'NO ARC'))
                continue
            difference = model - block
            margin = CHECKS[check][1] * difference
            verdict = 'ok' if -optimism <= margin <= pessimism else 'OUT'
            if verdict != 'ok':
                side = 'optimistic' if margin < 0 else 'pessimistic'
                failures.append(f"{name} {check}: model {model:.1f} ps, block {block:.1f} ps, {difference:+.1f} ps, "
                                f"{side}")
            rows.append((name, check, port['clock'], f"{block:.1f}", f"{model:.1f}", f"{difference:+.1f}", verdict))

    extra = sorted(set(pins) - set(ports), key=natural)
    for name in extra:
        failures.append(f"{name} is in the model but not a port of the netlist")

    # Sum up each check: the ports compared, their extremes, and the ports skipped with the reason
    summary = []
    for check, (optimism, pessimism) in limits.items():
        compared = [row for row in rows if row[1] == check and row[6] in ('ok', 'OUT')]
        if compared:
            low = min(compared, key=lambda row: CHECKS[check][1] * float(row[5]))
            high = max(compared, key=lambda row: CHECKS[check][1] * float(row[5]))
            summary.append(f"{check}: {len(compared)} ports compared, model less block {low[5]} ps ({low[0]}) "
                           f"to {high[5]} ps ({high[0]}), most optimistic first")
        else:
            summary.append(f"{check}: no port compared")
        bounds = (f"-{optimism} to +{pessimism}" if CHECKS[check][1] > 0 else f"-{pessimism} to +{optimism}")
        summary.append(f"{check}: model less block allowed from {bounds} ps")
        reasons = {}
        for name, reason in skipped[check]:
            reasons.setdefault(reason, []).append(name)
        for reason, names in reasons.items():
            summary.append(f"{check}: {len(names)} ports skipped, {reason}: {' '.join(names)}")
        if not compared:
            failures.append(f"{check}: no port compared")

    with open(options.report, 'w') as handle:
        handle.write(f"Timing model {options.model} against the block's own port timing in {options.ports}\n")
        handle.write("A positive difference is a later time in the model. The model may be pessimistic, never\n")
        handle.write("optimistic beyond the bound: smaller setup or hold, or an earlier latest or later earliest output.\n\n")
        for line in summary:
            handle.write(line + '\n')
        handle.write(f"\n{'port':28} {'check':20} {'clock':6} {'block (ps)':>11} {'model (ps)':>11} "
                     f"{'difference':>11}  verdict\n")
        for row in rows:
            handle.write(f"{row[0]:28} {row[1]:20} {row[2]:6} {row[3]:>11} {row[4]:>11} {row[5]:>11}  {row[6]}\n")
        if failures:
            handle.write('\n')
            for line in failures:
                handle.write(f"FAIL {line}\n")
    for line in summary:
        print(f"check_model: {line}")
    for line in failures[:20]:
        print(f"check_model: {line}")
    if len(failures) > 20:
        print(f"check_model: {len(failures) - 20} more in {options.report}")
    print(f"check_model: every port's pair in {options.report}")
    if failures:
        print(f"FAIL model: {len(failures)} ports or checks outside their bounds, missing or unread")
        return 1
    print(f"PASS model: every port of {', '.join(limits)} within its bounds")
    return 0


if __name__ == '__main__':
    sys.exit(main())
