#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
CLASSES = ['flops', 'combinational', 'clock buffers and gates', 'hold cells', 'SRAMs', 'spares', 'fill and taps']

# Buffer names of clock tree synthesis and of the SRAM clock branch. Clock
# gates are known by their cell.
CLOCK_TREE = re.compile(r'^(clkbuf_|clkload|sram_clock_)')
HOLD = re.compile(r'^hold\d+$')
FLOP = re.compile(r'^(DFF|SDF)')
FILL = re.compile(r'^(FILLER|TAPCELL|DECAP)')


def classify(instance, cell, spare_prefix):
    if instance.startswith(spare_prefix):
        return 'spares'
    if HOLD.match(instance):
        return 'hold cells'
    if CLOCK_TREE.match(instance) or cell.startswith('ICG'):
        return 'clock buffers and gates'
    if cell.startswith('fakeram'):
        return 'SRAMs'
    if FLOP.match(cell):
        return 'flops'
    if FILL.match(cell):
        return 'fill and taps'
    return 'combinational'


def macro_power(toml_path):
    """power.macro_mw of a sign-off configuration or of the files it includes."""
    config = tomllib.load(open(toml_path, 'rb'))
    found = {}
    included = config.get('include', [])
    for path in [included] if isinstance(included, str) else included:
        found.update(macro_power(path))
    found.update(config.get('power', {}).get('macro_mw', {}))
    return found


def fail(text):
    print(f'FAIL power classes: {text}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Sums sign-off's power by instance into classes of cells.")
    parser.add_argument('--table', required=True, help='instances.tsv of the sign-off power check')
    parser.add_argument('--toml', required=True, help='sign-off configuration, for power.macro_mw')
    parser.add_argument('--report', help="sign-off's report.json, whose power figures must agree")
    parser.add_argument('--spare-prefix', default=os.environ.get('SPARE_PREFIX', 'spare_'))
    args = parser.parse_args()

    # TABLE
    if not os.path.isfile(args.table):
        fail(f'no table at {args.table}')
    milliwatts = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    spare_flops = 0.0
    file_sum = 0.0
    copies = {}
    with open(args.table) as table:
        if table.readline().rstrip('\n').split('\t') != HEADER:
            fail(f'{args.table} does not start with the header {" ".join(HEADER)}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in watts):
                    raise ValueError
            except ValueError:
                fail(f'{args.table} line {number} is not read: {line.strip()[:100]}')
            instance, cell = fields[:2]
            group = classify(instance, cell, args.spare_prefix)
            power = 1e3 * watts[3]
            milliwatts[group] += power
            counts[group] += 1
            file_sum += power
            if group == 'spares' and FLOP.match(cell):
                spare_flops += power
            if group == 'SRAMs':
                copies[cell] = copies.get(cell, 0) + 1
    if not sum(counts.values()):
        fail(f'{args.table} holds no instance')
    classified = sum(milliwatts.values())
    if abs(classified - file_sum) > 1e-9 * max(1.0, file_sum):
        fail(f'the classes sum to {classified:.6f} mW, the table to {file_sum:.6f} mW')

    # SRAM POWER FROM THE CONFIGURATION
    # Sign-off adds power.macro_mw to each copy of an SRAM whose Liberty view
    # states too little, and the table does not carry it.
    if not os.path.isfile(args.toml):
        fail(f'no sign-off configuration at {args.toml}')
    added = 0.0
    notes = []
    for master, value in macro_power(args.toml).items():
        if master not in copies:
            fail(f'power.macro_mw names {master}, which is no SRAM of the table')
        added += copies[master] * value
        notes.append(f'{copies[master]} x {value:g} mW on {master}')
    milliwatts['SRAMs'] += added
    total = file_sum + added

    print(f'Power by class, {args.table}')
    print(f'{"class":26s} {"cells":>7s} {"mW":>9s} {"share":>7s}')
    for group in CLASSES:
        print(f'{group:26s} {counts[group]:7d} {milliwatts[group]:9.3f} {100 * milliwatts[group] / total:6.1f}%')
    print(f'{"total":26s} {sum(counts.values()):7d} {total:9.3f} {100.0:6.1f}%')
    print(f'The table sums to {file_sum:.3f} mW, and power.macro_mw adds {added:.3f} mW '
          f'({", ".join(notes) or "none"}) to the SRAMs.')
    if counts['spares']:
        print(f'Spare cells take {milliwatts["spares"]:.3f} mW, of which {spare_flops:.3f} mW in their flops.')

    # SIGN-OFF FIGURES
    # Sign-off groups registers as sequential and every cell with a clock on
    # an output as clock; everything else but the SRAMs is combinational.
    if args.report:
        if not os.path.isfile(args.report):
            fail(f'no sign-off report at {args.report}')
        figures = json.load(open(args.report)).get('figures', {})
        ours = {
            'power_mw': total,
            'sequential_power_mw': milliwatts['flops'] + spare_flops,
            'clock_power_mw': milliwatts['clock buffers and gates'],
            'macro_power_mw': milliwatts['SRAMs'],
            'combinational_power_mw': total - milliwatts['flops'] - spare_flops
            - milliwatts['clock buffers and gates'] - milliwatts['SRAMs'],
        }
        missing = [name for name in ours if name not in figures]
        if missing:
            fail(f'{args.report} has no figure {", ".join(missing)}')
        apart = [f'{name} {figures[name]:.3f} against {value:.3f}' for name, value in ours.items()
                 if abs(figures[name] - value) > 0.005]
        if apart:
            fail(f'the classes differ from sign-off: {"; ".join(apart)} mW')
        print(f'PASS power classes: total and the sequential, clock, combinational and macro power '
              f'agree with {args.report} within 0.005 mW')


if __name__ == '__main__':
    main()
