#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_latency import Unreadable
from check_views import read_netlist, read_port_slacks

# A chip that holds several instances of the grades' hand-offs. Each instance
# gets its own chip ports and clocks, all named with the instance's prefix,
# and the constraints of its grade's hand-off.


def parse_pairs(entries, what):
    pairs = []
    for entry in entries:
        name, _, value = entry.partition('=')
        if not name or not value:
            raise Unreadable(f'cannot read the {what} {entry!r}')
        pairs.append((name, value))
    return pairs


def instance_lines(path):
    """The cell instances of a hand-off netlist, counted from its text."""
    count = 0
    for line in open(path):
        match = re.match(r'^ ([A-Za-z_][\w$]*) (\\\S+|[^\s(]+)\s*\(', line)
        if match and match.group(1) not in ('wire', 'input', 'output', 'inout', 'assign', 'module'):
            count += 1
    return count


# MASTERS
# Each grade's hand-off folder holds MASTER.v, .lef, _SS.lib, _FF.lib and
# .gds. Two hand-offs under one master name cannot both be linked.

def masters(handoffs):
    found = {}
    for grade, folder in handoffs:
        names = sorted({re.sub(r'(_SS|_FF)?\.(v|lef|lib|gds|def|spef)$', '', name)
                        for name in os.listdir(folder) if re.search(r'\.(v|lef|lib|gds)$', name)})
        if len(names) != 1:
            raise Unreadable(f'{folder} holds views of {len(names)} masters ({", ".join(names)}), not one')
        found[grade] = (folder, names[0])
    seen = {}
    for grade, (folder, name) in found.items():
        if name in seen:
            raise Unreadable(f'the hand-offs of {seen[name]} and {grade} both give the master {name}')
        seen[name] = grade
    return found


# CHIP NETLIST

def chip(args):
    handoffs = masters(parse_pairs(args.handoff, 'hand-off'))
    instances = parse_pairs(args.instance, 'instance')
    by_master = {name: (grade, folder) for grade, (folder, name) in handoffs.items()}
    ports, declarations, bodies, listing = [], [], [], []
    for instance, master in instances:
        if master not in by_master:
            raise Unreadable(f'the instance {instance} wants the master {master}, which no hand-off gives '
                             f'({", ".join(sorted(by_master))})')
        grade, folder = by_master[master]
        signals = read_netlist(os.path.join(folder, f'{master}.v'), master)
        connections = []
        for name in sorted(signals):
            direction, bits = signals[name]
            width = f'[{max(bits)}:{min(bits)}] ' if bits is not None else ''
            ports.append(f'{instance}_{name}')
            declarations.append(f'  {direction} {width}{instance}_{name};')
            connections.append(f'.{name}({instance}_{name})')
        bodies.append(f'  {master} {instance} ({", ".join(connections)});')
        count = instance_lines(os.path.join(folder, f'{master}.v'))
        listing.append(f'{instance} {master} {grade} {count}')
    with open(args.out, 'w') as out:
        out.write(f'module {args.top} ({", ".join(ports)});\n')
        out.write('\n'.join(declarations + bodies) + '\nendmodule\n')
    with open(args.listing, 'w') as out:
        out.write('\n'.join(listing) + '\n')
    print(f'harness: {args.out} holds ' + ', '.join(f'{instance} ({master})' for instance, master in instances))
    constraints([(instance, os.path.join(by_master[master][1], 'func.sdc')) for instance, master in instances],
                args.sdc_out)


# CHIP CONSTRAINTS
# Each instance's part is its grade's hand-off SDC, less the exceptions and
# the lines that name the block's own pins and cells, as in the view check,
# with every port and clock given the instance's prefix. A line of another
# kind stops the translation.

DROPPED = re.compile(r'^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) |\[get_(pins|cells|lib_cells) ')
KEPT = ('set', 'create_clock', 'set_clock_uncertainty', 'set_timing_derate', 'set_case_analysis',
        'set_driving_cell', 'set_load', 'set_input_delay', 'set_output_delay', 'source')
GLOBAL = ('set_timing_derate', 'source')


def prefix_list(words, prefix):
    return ' '.join(prefix + word for word in words.split())


def translate(text, prefix, path):
    lines, shared = [], []
    clocks = set(re.findall(r'create_clock -name (\S+)', text))
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#') or DROPPED.search(line):
            continue
        command = line.split()[0]
        if command not in KEPT:
            raise Unreadable(f'{path}:{number}: the harness cannot translate {command}')
        if command in GLOBAL:
            shared.append(line)
            continue
        line = re.sub(r'\[get_ports \{([^}]*)\}\]', lambda m: f'[get_ports {{{prefix_list(m.group(1), prefix)}}}]', line)
        line = re.sub(r'\[get_ports ([^\s\]{}]+)\]', lambda m: f'[get_ports {prefix}{m.group(1)}]', line)
        line = line.replace('[all_inputs]', f'[get_ports {prefix}* -filter "direction == input"]')
        line = line.replace('[all_outputs]', f'[get_ports {prefix}* -filter "direction == output"]')
        line = line.replace('[all_clocks]', f'[get_clocks {prefix}*]')
        for clock in clocks:
            line = re.sub(rf'(-name |at_mean_arrival |get_clocks ){clock}\b', rf'\g<1>{prefix}{clock}', line)
        lines.append(line)
    return lines, shared


def constraints(files, output):
    parts, shared = [], {}
    for instance, path in files:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f'cannot read {path}: {error}')
        lines, common = translate(text, f'{instance}_', path)
        shared[instance] = common
        parts += [f'# {instance}: {path}'] + lines
    if len({tuple(lines) for lines in shared.values()}) != 1:
        raise Unreadable('the grades differ in their derates or sourced files, which one chip session cannot hold')
    with open(output, 'w') as out:
        out.write('\n'.join(next(iter(shared.values())) + parts) + '\n')
    print(f'harness: {output} constrains ' + ', '.join(shared))


# LINK

def link(args):
    expected = {}
    for line in open(args.listing):
        instance, master, grade, count = line.split()
        expected[instance] = (master, int(count))
    linked = {}
    for line in open(args.report):
        words = line.split()
        if len(words) == 3 and words[0] == 'instance':
            linked[words[1]] = int(words[2])
    ok = True
    for instance, (master, count) in expected.items():
        have = linked.get(instance)
        good = have == count
        ok &= good
        print(f'{"PASS" if good else "FAIL"} link {instance}: {master}, {have} cells linked below it, '
              f'{count} in its hand-off netlist')
    return ok


# PORT TIMING
# Each instance's port slacks in the chip session must be those of its own
# grade's view check, which times the same view alone at the same corner.

def timing(args):
    ok = True
    listing = {}
    for line in open(args.listing):
        instance, master, grade, _ = line.split()
        listing[instance] = (master, grade)
    chip = read_port_slacks(args.chip)
    for instance, (master, grade) in listing.items():
        path = args.reference.format(grade=grade, corner=args.corner)
        reference = read_port_slacks(path)
        prefix = f'{instance}_'
        mine = {(port[len(prefix):], side): slack for (port, side), slack in chip.items() if port.startswith(prefix)}
        keys = sorted(set(mine) | set(reference))
        bad, compared, worst = [], 0, 0.0
        for key in keys:
            have, want = mine.get(key, 'missing'), reference.get(key, 'missing')
            if have is None and want is None:
                continue
            if not isinstance(have, float) or not isinstance(want, float):
                bad.append(f'{key[0]} {key[1]}: chip {have}, view check {want}')
                continue
            compared += 1
            worst = max(worst, abs(have - want))
            if abs(have - want) > args.tolerance:
                bad.append(f'{key[0]} {key[1]}: chip {have:.2f} ps, view check {want:.2f} ps')
        for line in bad[:10]:
            print(f'  {instance}: {line}')
        good = not bad and compared > 0
        ok &= good
        print(f'{"PASS" if good else "FAIL"} timing {instance} ({master}) at {args.corner}: {compared} port checks '
              f'against the view check of {grade}, {len(bad)} apart by more than {args.tolerance:g} ps; '
              f'largest difference {worst:.2f} ps')
    return ok


def main():
    parser = argparse.ArgumentParser(description='A chip harness that holds both grades.')
    commands = parser.add_subparsers(dest='command', required=True)
    make = commands.add_parser('chip')
    make.add_argument('--handoff', nargs='+', required=True, metavar='GRADE=FOLDER')
    make.add_argument('--instance', nargs='+', required=True, metavar='NAME=MASTER')
    make.add_argument('--top', required=True)
    make.add_argument('--out', required=True)
    make.add_argument('--listing', required=True)
    make.add_argument('--sdc-out', required=True)
    linked = commands.add_parser('link')
    linked.add_argument('--listing', required=True)
    linked.add_argument('--report', required=True)
    timed = commands.add_parser('timing')
    timed.add_argument('--listing', required=True)
    timed.add_argument('--chip', required=True)
    timed.add_argument('--reference', required=True, help='report of a grade\'s view check, with {grade} and {corner}')
    timed.add_argument('--corner', required=True)
    timed.add_argument('--tolerance', type=float, required=True)
    args = parser.parse_args()

    try:
        action = {'chip': chip, 'link': link, 'timing': timing}[args.command]
        result = action(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f'FAIL harness: {error}')
        return 1
    return 0 if result is None or result else 1


if __name__ == '__main__':
    sys.exit(main())
