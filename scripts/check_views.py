#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_latency import Unreadable, section

BIT = re.compile(r'^(.+)\[(\d+)\]$')
EDGE_TOLERANCE_UM = 0.001


# LIBERTY

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token[1:-1] if token.startswith('"') else token


def read_group_body(tokens, position, group):
    while tokens[position] != '}':
        name = tokens[position]
        position += 1
        if tokens[position] == ':':
            group.attributes[name] = tokens[position + 1]
            position += 2
            if tokens[position] == ';':
                position += 1
            continue
        if tokens[position] != '(':
            raise Unreadable(f'unexpected {tokens[position]!r} after {name!r}')
        end = tokens.index(')', position)
        args = [token for token in tokens[position + 1:end] if token != ',']
        position = end + 1
        if tokens[position] == '{':
            child = Group(name, args)
            position = read_group_body(tokens, position + 1, child)
            group.groups.append(child)
        elif tokens[position] == ';':
            position += 1
    return position + 1


def read_liberty(path, cell_name):
    """Ports of the cell as {name: (direction, bits)}, bits None for a scalar."""
    try:
        tokens = list(liberty_tokens(open(path).read()))
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if len(tokens) < 4 or tokens[0] != 'library':
        raise Unreadable(f'{path} is not a Liberty library')
    library = Group('library', [])
    try:
        read_group_body(tokens, tokens.index('{') + 1, library)
    except (IndexError, ValueError) as error:
        raise Unreadable(f'cannot parse {path}: {error or "it ends early"}')

    types = {}
    for group in library.find('type'):
        low, high = sorted(int(group.attributes[key]) for key in ('bit_from', 'bit_to'))
        types[group.args[0]] = frozenset(range(low, high + 1))
    cells = [group for group in library.find('cell') if group.args == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f'{path} has no cell {cell_name}')

    ports = {}
    for pin in cells[0].find('pin'):
        ports[pin.args[0]] = (pin.attributes.get('direction'), None)
    for bus in cells[0].find('bus'):
        bus_type = bus.attributes.get('bus_type')
        if bus_type not in types:
            raise Unreadable(f'{path}: bus {bus.args[0]} has no type {bus_type}')
        ports[bus.args[0]] = (bus.attributes.get('direction'), types[bus_type])
    return ports


# LEF

def read_lef(path, macro):
    """Signal pins as {pin: (direction, [(layer, x0, y0, x1, y1)])}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    body = re.search(rf'^\s*MACRO {re.escape(macro)}\s*$(.*?)^\s*END {re.escape(macro)}\s*$', text, re.S | re.M)
    if not body:
        raise Unreadable(f'{path} has no macro {macro}')

    signals = {}
    for name, pin in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body.group(1), re.S | re.M):
        direction = re.search(r'DIRECTION (\w+) ;', pin)
        use = re.search(r'USE (\w+) ;', pin)
        rectangles = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                rectangles.append((layer, *map(float, words[1:5])))
        if not direction or not rectangles:
            raise Unreadable(f'{path}: pin {name} has no direction or no shape')
        if not use or use.group(1) not in ('POWER', 'GROUND'):
            signals[name] = (direction.group(1).lower(), rectangles)
    return signals


def bused(pins):
    """Bit pins folded into buses: {name: (direction, bits)}."""
    ports = {}
    for name, direction in pins.items():
        bit = BIT.match(name)
        if not bit:
            ports[name] = (direction, None)
            continue
        base, index = bit.group(1), int(bit.group(2))
        previous = ports.get(base, (direction, frozenset()))
        if previous[1] is None or previous[0] != direction:
            raise Unreadable(f'bus {base} mixes scalar or directions')
        ports[base] = (direction, previous[1] | {index})
    return ports


# NETLIST

def read_netlist(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    body = re.search(rf'^\s*module {re.escape(module)}\s*\((.*?)^\s*endmodule', text, re.S | re.M)
    if not body:
        raise Unreadable(f'{path} has no module {module}')
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body.group(1), re.M):
        bits = None if msb == '' else frozenset(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        for name in names.replace(',', ' ').split():
            ports[name] = (direction, bits)
    if not ports:
        raise Unreadable(f'{path}: module {module} declares no ports')
    return ports


# PIN ORDER OF THE NOTES

def list_table(body):
    """Rows of the first list-table in an RST body, each a list of cell texts."""
    rows = []
    for line in body.splitlines():
        row = re.match(r'^\s+\* - (.*)$', line)
        cell = re.match(r'^\s+- (.*)$', line)
        if row:
            rows.append([row.group(1)])
        elif rows and line.strip() and not line[0].isspace():
            break
        elif cell and rows:
            rows[-1].append(cell.group(1))
        elif rows and line.strip():
            rows[-1][-1] += ' ' + line.strip()
    return rows


def notes_pin_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    body = section(text, 'Pins')
    if body is None:
        raise Unreadable(f'{path} has no section Pins')
    rows = list_table(body)
    if len(rows) < 2:
        raise Unreadable(f'the Pins section of {path} has no pin table')
    header = rows[0]
    columns = [index for index, title in enumerate(header) if 'west to east' in title]
    if len(columns) != 1:
        raise Unreadable(f'the pin table of {path} has no column "west to east"')
    order = []
    for row in rows[1:]:
        for name in re.findall(r'``([^`]+)``', row[columns[0]]):
            bus = re.fullmatch(r'(\w+)\[(\d+)\.\.(\d+)\]', name)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += [f'{bus.group(1)}[{index}]' for index in range(first, last + step, step)]
            elif re.fullmatch(r'\w+', name):
                order.append(name)
            else:
                raise Unreadable(f'cannot read the pin entry {name!r} of {path}')
    return order


# CHECKS

def verdict(ok, text):
    print(f'{"PASS" if ok else "FAIL"} {text}')
    return ok


def check_pin_order(signals, notes):
    expected = notes_pin_order(notes)
    results = []

    off_edge = [name for name, (_, rectangles) in signals.items()
                if min(rectangle[2] for rectangle in rectangles) > EDGE_TOLERANCE_UM]
    results.append(verdict(not off_edge, f'south edge: {len(signals) - len(off_edge)} of {len(signals)} signal '
                                         f'pins reach y = 0' + (f', not {", ".join(off_edge[:5])}' if off_edge else '')))

    def centre(name):
        rectangles = signals[name][1]
        return sum((rectangle[1] + rectangle[3]) / 2 for rectangle in rectangles) / len(rectangles)

    found = sorted(signals, key=centre)
    missing = [name for name in expected if name not in signals]
    extra = [name for name in found if name not in set(expected)]
    results.append(verdict(not missing and not extra and len(expected) == len(set(expected)),
                           f'pin list: {len(expected)} pins in the notes, {len(found)} signal pins in the LEF'
                           + (f'; not in the LEF: {", ".join(missing[:5])}' if missing else '')
                           + (f'; not in the notes: {", ".join(extra[:5])}' if extra else '')))

    wrong = [index for index, (want, have) in enumerate(zip(expected, found)) if want != have]
    if wrong:
        first = wrong[0]
        text = (f'pin order: {len(wrong)} places differ, the first at index {first}: the notes give '
                f'{expected[first]}, the LEF has {found[first]} at x = {centre(found[first]):.3f} um')
    else:
        text = f'pin order: {len(found)} pins west to east as the notes give them, buses from bit 0 up'
    results.append(verdict(not wrong and not missing and not extra, text))
    return all(results)


def describe(port):
    direction, bits = port
    if bits is None:
        return direction
    return f'{direction} [{max(bits)}:{min(bits)}]' + ('' if bits == frozenset(range(len(bits))) else ' with gaps')


def check_ports(views):
    names = sorted(set().union(*(ports for ports in views.values())))
    differing = []
    for name in names:
        seen = {view: describe(ports[name]) if name in ports else 'missing' for view, ports in views.items()}
        if len(set(seen.values())) > 1:
            differing.append(f'{name}: ' + ', '.join(f'{view} {kind}' for view, kind in seen.items()))
    for line in differing:
        print(f'  {line}')
    counts = ', '.join(f'{view} {len(ports)}' for view, ports in views.items())
    return verdict(not differing, f'ports: {len(names)} ports and buses ({counts}), '
                                  f'{len(differing)} differ in name, direction or width')


def write_harness(path, module, ports):
    names = sorted(ports)
    with open(path, 'w') as out:
        out.write(f'module {module}_harness ({", ".join(names)});\n')
        for name in names:
            direction, bits = ports[name]
            width = f'[{max(bits)}:{min(bits)}] ' if bits is not None else ''
            out.write(f'  {direction} {width}{name};\n')
        connections = ', '.join(f'.{name}({name})' for name in names)
        out.write(f'  {module} u_block ({connections});\nendmodule\n')


# PORT TIMING

def read_port_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if not lines or lines[0].split()[:4] != ['port', 'direction', 'side', 'slack_ps']:
        raise Unreadable(f'{path} is not a port slack report')
    slacks = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[2] not in ('max', 'min'):
            raise Unreadable(f'{path}: cannot read {line!r}')
        try:
            slacks[(words[0], words[2])] = None if words[3] == '-' else float(words[3])
        except ValueError:
            raise Unreadable(f'{path}: cannot read {line!r}')
    return slacks


def check_timing(reference_path, view_path, tolerance, pessimism, skipped, corner):
    reference = read_port_slacks(reference_path)
    view = read_port_slacks(view_path)
    results = []
    for side, check in (('max', 'setup'), ('min', 'hold')):
        keys = sorted(key for key in set(reference) | set(view) if key[1] == side and key[0] not in skipped)
        compared, untimed, worst, bad = 0, 0, None, []
        for key in keys:
            have, want = view.get(key), reference.get(key)
            if have is None and want is None:
                untimed += 1
                continue
            if have is None or want is None:
                bad.append(f'{key[0]}: ' + ('no path in the view' if have is None else 'no path in the layout')
                           + f', slack {want if have is None else have} ps on the other side')
                continue
            compared += 1
            difference = have - want
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key[0], want, have)
            if difference > tolerance or -difference > pessimism:
                bad.append(f'{key[0]}: view {have:.2f} ps, layout {want:.2f} ps, {difference:+.2f} ps, the view '
                           + ('optimistic' if difference > 0 else 'pessimistic'))
        for line in bad[:10]:
            print(f'  {line}')
        if len(bad) > 10:
            print(f'  and {len(bad) - 10} more')
        if compared == 0:
            results.append(verdict(False, f'{check} at {corner}: no port compared'))
            continue
        results.append(verdict(not bad, f'{check} at {corner}: {compared} ports timed in both, {len(bad)} apart by '
                                        f'more than {tolerance:g} ps optimistic or {pessimism:g} ps pessimistic or timed in one only; worst {worst[0]:+.2f} ps at {worst[1]} '
                                        f'(view {worst[3]:.2f}, layout {worst[2]:.2f}); {untimed} untimed in both'))
    return all(results)


# NETLIST
# The hand-off netlist is the final database's, written in the SS session
# under the master name. Back under the design's name and without its comment
# lines, it must equal the final netlist line for line.

def check_netlist(view_path, layout_path, master, design):
    try:
        view = [line for line in open(view_path).read().splitlines() if not line.startswith('//')]
        layout = [line for line in open(layout_path).read().splitlines() if not line.startswith('//')]
    except OSError as error:
        raise Unreadable(f'cannot read a netlist: {error}')
    declared = [index for index, line in enumerate(view) if re.match(r'\s*module\s', line)]
    if len(declared) != 1 or not re.match(rf'module {re.escape(master)}\s*\(', view[declared[0]]):
        raise Unreadable(f'{view_path} declares {len(declared)} modules, not the one module {master}')
    view[declared[0]] = re.sub(rf'^module {re.escape(master)}', f'module {design}', view[declared[0]])
    differing = next((index for index, (one, other) in enumerate(zip(view, layout)) if one != other), None)
    if differing is None and len(view) != len(layout):
        differing = min(len(view), len(layout))
    detail = 'equal' if differing is None else f'first differs at line {differing + 1}'
    return verdict(differing is None, f'netlist: module {master}, {len(view)} lines against {layout_path}, {detail}')


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Checks the hand-off views against each other, the integration '
                                                 'notes and the timing of the final layout.')
    commands = parser.add_subparsers(dest='command', required=True)
    ports = commands.add_parser('ports', help='pin order of the LEF, and the same ports in every view')
    ports.add_argument('--design', required=True)
    ports.add_argument('--lef', required=True)
    ports.add_argument('--liberty', nargs='+', required=True, metavar='CORNER=FILE')
    ports.add_argument('--netlist', required=True)
    ports.add_argument('--notes', required=True, help='integration notes with the section Pins')
    ports.add_argument('--harness', required=True, help='folder for a harness netlist of each timing view')
    timing = commands.add_parser('timing', help='port slacks of a timing view against the layout')
    timing.add_argument('--reference', required=True)
    timing.add_argument('--view', required=True)
    timing.add_argument('--corner', required=True)
    timing.add_argument('--tolerance', type=float, required=True, help='largest optimism of the view, ps')
    timing.add_argument('--pessimism', type=float, required=True, help='largest pessimism of the view, ps')
    timing.add_argument('--skip', nargs='*', default=[], help='ports left out of the comparison')
    netlist = commands.add_parser('netlist', help='the hand-off netlist against the final netlist')
    netlist.add_argument('--view', required=True)
    netlist.add_argument('--layout', required=True)
    netlist.add_argument('--master', required=True)
    netlist.add_argument('--design', required=True)
    args = parser.parse_args()

    if args.command == 'netlist':
        try:
            return 0 if check_netlist(args.view, args.layout, args.master, args.design) else 1
        except Unreadable as error:
            unreadable(error)
            return 1

    if args.command == 'timing':
        try:
            return 0 if check_timing(args.reference, args.view, args.tolerance, args.pessimism, set(args.skip), args.corner) else 1
        except Unreadable as error:
            unreadable(error)
            return 1

    # Each view is read on its own, so that one that cannot be read leaves
    # the others checked and their harnesses written.
    failed = False
    views = {}
    try:
        signals = read_lef(args.lef, args.design)
        views['LEF'] = bused({name: direction for name, (direction, _) in signals.items()})
        failed |= not check_pin_order(signals, args.notes)
    except Unreadable as error:
        failed |= unreadable(error)
    for entry in args.liberty:
        corner, path = entry.split('=', 1)
        try:
            views[f'Liberty {corner}'] = read_liberty(path, args.design)
            os.makedirs(args.harness, exist_ok=True)
            write_harness(os.path.join(args.harness, f'harness_{corner}.v'), args.design, views[f'Liberty {corner}'])
        except Unreadable as error:
            failed |= unreadable(error)
    try:
        views['netlist'] = read_netlist(args.netlist, args.design)
    except Unreadable as error:
        failed |= unreadable(error)
    if len(views) == len(args.liberty) + 2:
        failed |= not check_ports(views)
    return 1 if failed else 0


def unreadable(error):
    print(f'FAIL check-views: {error}')
    return True


if __name__ == '__main__':
    sys.exit(main())
