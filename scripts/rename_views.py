#!/usr/bin/env python3
import argparse
import re
import sys

# NAME FIELDS
# Where each view carries the master name. Each pattern must match exactly
# once, so that a view whose format moved fails here instead of keeping the
# old name somewhere.
FIELDS = {
    'verilog': [r'^(module\s+){name}(\s*\()'],
    'lef': [r'^(MACRO\s+){name}()$', r'^(\s*FOREIGN\s+){name}(\s)', r'^(END\s+){name}()$'],
    'liberty': [r'^(library\s*\(\s*"?){name}(_(?:SS|FF)"?\s*\))', r'^(\s*cell\s*\(\s*"?){name}("?\s*\))'],
    'spef': [r'^(\*DESIGN\s+"){name}(")'],
    'def': [r'^(DESIGN\s+){name}(\s*;)'],
}


class Failure(Exception):
    pass


def rename_text(kind, text, old, new):
    for field in FIELDS[kind]:
        pattern = re.compile(field.format(name=re.escape(old)), re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + new + match.group(2), text)
        if count != 1:
            raise Failure(f'{kind}: {count} matches of {field.format(name=old)!r}, not one')
    return text


def text_view(args):
    try:
        text = open(args.input).read()
    except OSError as error:
        raise Failure(f'cannot read {args.input}: {error}')
    text = rename_text(args.kind, text, args.old, args.new)
    with open(args.output, 'w') as out:
        if args.header:
            out.write(args.header + '\n')
        out.write(text)
    print(f'rename: {args.kind} view {args.input} -> {args.output}, master {args.old} -> {args.new}')


# GDS
# The top structure takes the master name, and every other structure of the
# block's own (vias of the DEF and of the technology) takes the master name as
# a prefix, so that no structure of one grade shares a name with another
# grade's. The kit's cells and the SRAM keep their names.

def read_layout(path):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f'cannot read {path}: {error}')
    return layout


def kit_cell_names(paths):
    names = set()
    for path in paths:
        names |= {cell.name for cell in read_layout(path).each_cell()}
    return names


def own_name(name, old, new, shared):
    if name == old:
        return new
    if name in shared:
        return name
    return f'{new}_{name}'


def gds_view(args):
    layout = read_layout(args.input)
    shared = kit_cell_names(args.kit) | set(args.keep)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.old]:
        raise Failure(f'{args.input} has the top structures {tops}, not {args.old}')
    renamed = 0
    for cell in list(layout.each_cell()):
        name = own_name(cell.name, args.old, args.new, shared)
        if name != cell.name:
            cell.name = name
            renamed += 1
    names = [cell.name for cell in layout.each_cell()]
    if len(set(names)) != len(names):
        raise Failure('two structures share a name after the renaming')
    layout.write(args.output)
    print(f'rename: GDS {args.input} -> {args.output}, top {args.old} -> {args.new}, '
          f'{renamed - 1} own structures prefixed, {len(names) - renamed} kit and SRAM structures kept')


def main():
    parser = argparse.ArgumentParser(description='Write a hand-off view under its master name.')
    commands = parser.add_subparsers(dest='command', required=True)
    text = commands.add_parser('text')
    text.add_argument('--kind', required=True, choices=sorted(FIELDS))
    text.add_argument('--header', help='a comment line put ahead of the view')
    gds = commands.add_parser('gds')
    gds.add_argument('--kit', nargs='+', required=True, help="the kit's cell layouts")
    gds.add_argument('--keep', nargs='*', default=[], help='other structures that keep their names')
    for command in (text, gds):
        command.add_argument('--old', required=True)
        command.add_argument('--new', required=True)
        command.add_argument('--input', required=True)
        command.add_argument('--output', required=True)
    args = parser.parse_args()

    try:
        text_view(args) if args.command == 'text' else gds_view(args)
    except Failure as error:
        print(f'rename: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
