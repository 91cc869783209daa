#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


class Failure(Exception):
    pass


def read_layout(path, layout=None, options=None):
    layout = layout or db.Layout()
    try:
        layout.read(path, options) if options else layout.read(path)
    except RuntimeError as error:
        raise Failure(f'cannot read {path}: {error}')
    return layout


# STRUCTURE CONTENTS
# A digest of each structure's shapes by GDS layer and datatype, and of its
# references by structure name, placement and array. Two structures with the
# same digest have the same geometry, since their references compare by name
# and the named structures compare in turn.

def digests(layout, rename=lambda name: name):
    layers = {index: (info.layer, info.datatype) for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    found = {}
    for cell in layout.each_cell():
        lines = []
        for index, key in sorted(layers.items(), key=lambda item: item[1]):
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                lines.append(f'layer {key[0]}/{key[1]}')
                lines += shapes
        references = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            repeat = (f' {array.a} {array.b} {array.na} {array.nb}' if array.is_regular_array() else '')
            references.append(f'{rename(instance.cell.name)} {instance.dcplx_trans}{repeat}')
        lines += sorted(references)
        found[rename(cell.name)] = hashlib.sha256('\n'.join(lines).encode()).hexdigest()
    return found


# HAND-OFF AGAINST THE SIGNED-OFF LAYOUT
# Every structure of the signed-off GDS must stand in the hand-off's under its
# new name with the same contents, and nothing else may.

def equal(args):
    shared = set()
    for path in args.kit:
        shared |= {cell.name for cell in read_layout(path).each_cell()}
    shared |= set(args.keep)

    def new_name(name):
        if name == args.old:
            return args.new
        return name if name in shared else f'{args.new}_{name}'

    signed = digests(read_layout(args.signed), new_name)
    handoff = read_layout(args.handoff)
    handed = digests(handoff)
    missing = sorted(set(signed) - set(handed))
    extra = sorted(set(handed) - set(signed))
    differing = sorted(name for name in set(signed) & set(handed) if signed[name] != handed[name])
    for kind, names in (('missing from the hand-off', missing), ('not in the signed-off layout', extra),
                        ('with other contents', differing)):
        if names:
            print(f'  structures {kind}: {", ".join(names[:10])}' + (' ...' if len(names) > 10 else ''))
    tops = [cell.name for cell in handoff.top_cells()]
    own = sorted(name for name in handed if name not in shared)
    misnamed = [name for name in own if name != args.new and not name.startswith(args.new + '_')]
    if misnamed:
        print(f'  own structures without the master name: {", ".join(misnamed)}')
    ok = not (missing or extra or differing or misnamed) and tops == [args.new]
    print(f'{"PASS" if ok else "FAIL"} gds: {len(handed)} structures, top {tops}, {len(own) - len(misnamed)} of '
          f'{len(own)} own structures carry the master name {args.new}; {len(signed) - len(missing) - len(differing)} '
          f'of {len(signed)} equal to the signed-off layout {args.signed}')
    return ok


# MERGE OF SEVERAL HAND-OFFS
# Each hand-off's structures are compared by name across the files. A name
# read again is skipped in the merge, which is only right where the contents
# are equal, and the merged layout holds one top with an instance of each
# master as given.

def merge(args):
    contents = {}
    for path in args.gds:
        for name, digest in digests(read_layout(path)).items():
            contents.setdefault(name, {})[path] = digest
    clashes = sorted(name for name, seen in contents.items() if len(set(seen.values())) > 1)
    for name in clashes[:10]:
        print(f'  structure {name} has other contents in ' + ', '.join(contents[name]))
    shared = sorted(name for name, seen in contents.items() if len(seen) > 1 and name not in clashes)
    kit = set(args.keep)
    for path in args.kit:
        kit |= {cell.name for cell in read_layout(path).each_cell()}
    others = [name for name in shared if name not in kit]

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        read_layout(path, layout, options)
    top = layout.create_cell(args.top)
    x = 0
    placed = []
    for entry in args.instance:
        name, _, master = entry.partition('=')
        cell = layout.cell(master)
        if cell is None:
            raise Failure(f'no structure {master} for the instance {name}')
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0)))
        x += cell.dbbox().width() + args.spacing
        placed.append(f'{name} {master}')
    names = [cell.name for cell in layout.each_cell()]
    layout.write(args.out)
    ok = not clashes and len(names) == len(contents) + 1
    print(f'{"PASS" if ok else "FAIL"} gds merge: {len(args.gds)} layouts, {len(contents)} structure names, '
          f'{len(shared)} in more than one with equal contents ({len(shared) - len(others)} kit and SRAM '
          f'cells, {len(others)} others{": " + ", ".join(others) if others else ""}), {len(clashes)} with other contents; '
          f'{args.out} holds {", ".join(placed)}')
    return ok


def main():
    parser = argparse.ArgumentParser(description='Structure names and contents of hand-off layouts.')
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('equal', help='a hand-off GDS against the signed-off one')
    check.add_argument('--signed', required=True)
    check.add_argument('--handoff', required=True)
    check.add_argument('--old', required=True)
    check.add_argument('--new', required=True)
    check.add_argument('--kit', nargs='+', required=True)
    check.add_argument('--keep', nargs='*', default=[])
    join = commands.add_parser('merge', help='several hand-off GDS into one chip layout')
    join.add_argument('--gds', nargs='+', required=True)
    join.add_argument('--instance', nargs='+', required=True, metavar='NAME=MASTER')
    join.add_argument('--kit', nargs='+', required=True)
    join.add_argument('--keep', nargs='*', default=[])
    join.add_argument('--top', required=True)
    join.add_argument('--spacing', type=float, default=20.0, help='um between instances')
    join.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        ok = equal(args) if args.command == 'equal' else merge(args)
    except Failure as error:
        print(f'FAIL gds: {error}')
        return 1
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main())
