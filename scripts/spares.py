#!/usr/bin/env python3
import argparse
import os
import sys

# DEF orientations under the names that OpenDB gives them, which the list
# written at legalization uses.
ORIENTS = {'N': 'R0', 'S': 'R180', 'W': 'R90', 'E': 'R270',
           'FN': 'MY', 'FS': 'MX', 'FW': 'MYR90', 'FE': 'MXR90'}
HEADER = 'instance cell x_um y_um orient'
NOTES = [
    '# Spare cells of the final layout, one line a cell: instance, cell, x and y in um of',
    '# the placed cell as the DEF gives them (the lower left corner of its outline), and its',
    '# orientation as OpenDB names it (R0 = DEF N, MX = FS, MY = FN, R180 = S).',
]


class Unreadable(Exception):
    pass


# READERS

def read_def_spares(path, prefix):
    """Spares of a DEF's COMPONENTS as {name: (cell, x_dbu, y_dbu, orient)}, and the DEF's units."""
    try:
        lines = open(path)
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    units = None
    declared = None
    components = 0
    spares = {}
    statement = []
    state = 'head'
    with lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if state == 'head':
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS'] and len(words) >= 4 and words[3].isdigit():
                    units = int(words[3])
                elif words[:1] == ['COMPONENTS']:
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f'{path} line {number}: cannot read {line.strip()!r}')
                    declared = int(words[1])
                    state = 'components'
                continue
            if words[:2] == ['END', 'COMPONENTS'] and not statement:
                state = 'done'
                break
            statement += words
            if not statement or statement[-1] != ';':
                continue
            components += 1
            name, cell, spot = read_component(statement, path, number)
            statement = []
            if name.startswith(prefix):
                if name in spares:
                    raise Unreadable(f'{path} line {number}: {name} placed twice')
                spares[name] = (cell,) + spot if spot else (cell, None, None, None)
    if units is None:
        raise Unreadable(f'{path} gives no UNITS DISTANCE MICRONS')
    if state != 'done':
        raise Unreadable(f'{path} has no complete COMPONENTS section')
    if components != declared:
        raise Unreadable(f'{path} declares {declared} components and holds {components}')
    return spares, units


def read_component(words, path, number):
    """Name, cell and (x, y, orient) or None of one component statement."""
    if len(words) < 4 or words[0] != '-':
        raise Unreadable(f'{path} line {number}: cannot read the component {" ".join(words[:6])!r}')
    name, cell = words[1], words[2]
    spot = None
    for index, word in enumerate(words):
        if word in ('PLACED', 'FIXED', 'COVER') and words[index - 1] == '+':
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != '(' or place[3] != ')' or place[4] not in ORIENTS \
                    or not all(part.lstrip('-').isdigit() for part in place[1:3]):
                raise Unreadable(f'{path} line {number}: cannot read the place of {name}')
            spot = (int(place[1]), int(place[2]), ORIENTS[place[4]])
    return name, cell, spot


def read_list(path, prefix, units):
    """A spare list as {name: (cell, x_dbu, y_dbu, orient)}; comment lines may come first."""
    try:
        lines = open(path).read().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()
    start = 0
    while start < len(lines) and lines[start].startswith('#'):
        start += 1
    if start >= len(lines) or lines[start].split() != HEADER.split():
        raise Unreadable(f'{path} line {start + 1}: no header "{HEADER}"')
    spares = {}
    for number, line in enumerate(lines[start + 1:], start + 2):
        words = line.split()
        if len(words) != 5 or words[4] not in ORIENTS.values() or not words[0].startswith(prefix):
            raise Unreadable(f'{path} line {number}: cannot read {line!r}')
        try:
            x, y = (round(float(word) * units) for word in words[2:4])
        except ValueError:
            raise Unreadable(f'{path} line {number}: cannot read {line!r}')
        if words[0] in spares:
            raise Unreadable(f'{path} line {number}: {words[0]} listed twice')
        spares[words[0]] = (words[1], x, y, words[4])
    return spares


def microns(value, units):
    return f'{value / units:.3f}'


def describe(spare, units):
    cell, x, y, orient = spare
    if x is None:
        return f'{cell} unplaced'
    return f'{cell} at {microns(x, units)} {microns(y, units)} {orient}'


# COMMANDS

def list_spares(args):
    spares, units = read_def_spares(args.def_file, args.prefix)
    unplaced = sorted(name for name, spare in spares.items() if spare[1] is None)
    if not spares or unplaced:
        print(f'FAIL spare list: {args.def_file} holds {len(spares)} spares with the prefix {args.prefix}'
              + (f', {len(unplaced)} unplaced, such as {unplaced[0]}' if unplaced else ''))
        return 1
    lines = [f'# {args.made_by}'] + NOTES + [HEADER]
    for name in sorted(spares):
        cell, x, y, orient = spares[name]
        lines.append(f'{name} {cell} {microns(x, units)} {microns(y, units)} {orient}')
    with open(args.out + '.new', 'w') as out:
        out.write('\n'.join(lines) + '\n')
    os.replace(args.out + '.new', args.out)
    print(f'spare list: {len(spares)} spares of {args.def_file} written to {args.out}')
    return 0


def check_spares(args):
    placed, units = read_def_spares(args.def_file, args.prefix)
    reference = read_list(args.reference, args.prefix, units)
    differences = []
    if not reference:
        differences.append('the reference lists no spare')
    for name in sorted(reference):
        if name not in placed:
            differences.append(f'{name}: {describe(reference[name], units)} in the reference, missing from the DEF')
        elif placed[name] != reference[name]:
            differences.append(f'{name}: {describe(reference[name], units)} in the reference, '
                               f'{describe(placed[name], units)} in the DEF')
    for name in sorted(set(placed) - set(reference)):
        differences.append(f'{name}: {describe(placed[name], units)} in the DEF, not in the reference')
    if differences:
        for difference in differences[:20]:
            print(f'  {difference}')
        if len(differences) > 20:
            print(f'  and {len(differences) - 20} more')
        print(f'FAIL spares: {args.def_file} differs from {args.reference} in {len(differences)} '
              f'{"place" if len(differences) == 1 else "places"}')
        return 1
    print(f'PASS spares: the {len(reference)} spares of {args.reference} are in {args.def_file} with the same '
          f'cells, places and orientations, and it holds no other')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Spare cells of a DEF: their list, and the check that a DEF '
                                                 'keeps every spare of a reference list as it was placed.')
    commands = parser.add_subparsers(dest='command', required=True)
    listing = commands.add_parser('list', help='the spares of a DEF with cell, place and orientation')
    listing.add_argument('--def', dest='def_file', required=True)
    listing.add_argument('--prefix', required=True, help='name prefix of every spare instance')
    listing.add_argument('--made-by', required=True, help="the list's first comment line")
    listing.add_argument('--out', required=True)
    check = commands.add_parser('check', help='a DEF against the reference list of its spares')
    check.add_argument('--reference', required=True, help='spare list written at legalization')
    check.add_argument('--def', dest='def_file', required=True)
    check.add_argument('--prefix', required=True, help='name prefix of every spare instance')
    args = parser.parse_args()

    try:
        return list_spares(args) if args.command == 'list' else check_spares(args)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f'FAIL spares: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
