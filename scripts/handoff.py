#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

from check_latency import Unreadable, read_frozen_latency, section


def commit():
    """The commit of the work tree, and whether the tree differs from it."""
    try:
        head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f'cannot ask git for the commit: {error}')
    state = f'dirty, {len(changes)} files changed or new' if changes else 'clean'
    return head, state


# FIGURES

def pair_delay(spec, latency):
    """Cycles from a pair's entry to its exit, from the output timing of the
    specification, checked against the frozen figure."""
    text = open(spec).read()
    timing = section(text, 'Timing at the ports')
    frozen = section(text, 'Frozen figures')
    offset = re.search(r'\+ (\d+) \+ L\b', timing or '')
    stated = re.search(r'leaves ([\d,]+) cycles', frozen or '')
    if not offset or not stated:
        raise Unreadable(f'{spec} gives no line offset in Timing at the ports or no cycle count in Frozen figures')
    cycles = int(offset.group(1)) + latency
    if cycles != int(stated.group(1).replace(',', '')):
        raise Unreadable(f'{spec}: {offset.group(1)} + L = {cycles}, but the frozen figures say {stated.group(1)}')
    return cycles


def read_outline(path):
    boxes = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5:
            boxes[words[0]] = [float(word) for word in words[1:]]
    if set(boxes) != {'die', 'core'}:
        raise Unreadable(f'{path} gives no die and core')
    return boxes


def read_clocks(path):
    lines = [line.rstrip() for line in open(path) if line.strip()]
    if len(lines) < 2 or lines[0].split()[:3] != ['clock', 'corner', 'sinks']:
        raise Unreadable(f'{path} is not a clock insertion table')
    return lines


def read_bounds(path):
    """The pixel period and the max delay bounds of a made SDC, in ps: the
    bound from rst_pix_n and those of the crossings."""
    text = open(path).read()
    period = re.search(r'^set pixel_period ([\d.]+)', text, re.MULTILINE)
    if not period:
        raise Unreadable(f'{path} gives no pixel period')
    reset, crossings = set(), set()
    for line in re.findall(r'^set_max_delay .*$', text, re.MULTILINE):
        value = line.split()[1]
        bound = float(period.group(1)) if value == '$pixel_period' else float(value)
        (reset if '[get_ports rst_pix_n]' in line else crossings).add(bound)
    if len(reset) != 1 or len(crossings) != 1:
        raise Unreadable(f'{path}: rst_pix_n bounds {sorted(reset)} and crossing bounds {sorted(crossings)}, '
                         'not one of each')
    return float(period.group(1)), reset.pop(), crossings.pop()


def read_signoff(path, layout):
    """Power, margins and verdict of the grade's whole sign-off run, which
    must have judged the layout that is handed off."""
    try:
        report = json.load(open(path))
        figures = report['figures']
        judged = report['inputs'].get(layout)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        raise Unreadable(f'cannot read the sign-off run {path}: {error!r}')
    if judged is None:
        raise Unreadable(f'the sign-off run {path} did not judge {layout}')
    if judged != sha256(layout):
        raise Unreadable(f'the sign-off run {path} judged another {layout} than the one handed off')
    return report['verdict'], figures


def figures(args):
    latency, frozen = read_frozen_latency(args.spec)
    if not frozen:
        raise Unreadable(f'the latency of {args.spec} is not frozen')
    cycles = pair_delay(args.spec, latency)
    outline = read_outline(args.outline)
    period, reset, crossing = read_bounds(args.sdc)
    verdict, run = read_signoff(args.report, args.layout)
    head, state = commit()

    lines = [f'# {args.made_by}',
             f'master             {args.master}',
             f'commit             {head}',
             f'work_tree          {state}',
             f'pixel_period_ps    {period:g}',
             f'crossing_bound_ps  {crossing:g}',
             f'rst_pix_n_bound_ps {reset:g}',
             f'latency_L_cycles   {latency}',
             f'pair_delay_cycles  {cycles}']
    for name in ('die', 'core'):
        x0, y0, x1, y1 = outline[name]
        lines.append(f'{name + "_um":<19}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}  ({x1 - x0:.3f} x {y1 - y0:.3f})')
    lines += ['', f'# whole sign-off run of this layout ({args.report}), verdict {verdict}',
              f'setup_slack_SS_ps  {run["setup_slack_ns"] * 1000:.1f}',
              f'hold_slack_FF_ps   {run["hold_slack_func_FF_ns"] * 1000:.1f}',
              f'hold_slack_ps      {run["hold_slack_ns"] * 1000:.1f}',
              f'power_mw           {run["power_mw"]:.1f}  (testbench workload at TT, at the pixel period above)']
    lines += ['', '# clock insertion from a sharp edge at the clock pin, mean of early and late, '
                  'extracted wires, one session a corner']
    for index, path in enumerate(args.clocks):
        table = read_clocks(path)
        lines += table if index == 0 else table[1:]
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')


# MANIFEST

def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    head, state = commit()
    entries = []
    for entry in args.file:
        name, _, made_by = entry.partition('=')
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            raise Unreadable(f'{path} is missing')
        entries.append((name, made_by, sha256(path)))
    unlisted = sorted(set(os.listdir(args.dir)) - {name for name, _, _ in entries} - {'MANIFEST'})
    if unlisted:
        raise Unreadable(f'{args.dir} holds files that the manifest does not list: {", ".join(unlisted)}')
    width = max(len(name) for name, _, _ in entries)
    lines = [f'# {args.made_by}', f'# commit {head}, work tree {state}']
    lines += [f'# {name.ljust(width)}  {made_by}' for name, made_by, _ in entries]
    lines += [f'{digest}  {name}' for name, _, digest in entries]
    with open(os.path.join(args.dir, 'MANIFEST'), 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Frozen figures and manifest of the hand-off.')
    commands = parser.add_subparsers(dest='command', required=True)
    table = commands.add_parser('figures')
    table.add_argument('--spec', required=True, help='the specification, with its Frozen figures')
    table.add_argument('--outline', required=True)
    table.add_argument('--clocks', nargs='+', required=True, help='clock insertion tables, one a corner')
    table.add_argument('--master', required=True)
    table.add_argument('--sdc', required=True, help="the grade's functional constraints")
    table.add_argument('--report', required=True, help="report.json of the grade's whole sign-off run")
    table.add_argument('--layout', required=True, help='the GDS that is handed off')
    table.add_argument('--made-by', required=True)
    table.add_argument('--out', required=True)
    files = commands.add_parser('manifest')
    files.add_argument('--dir', required=True)
    files.add_argument('--file', nargs='+', required=True, metavar='NAME=MADE_BY')
    files.add_argument('--made-by', required=True)
    args = parser.parse_args()

    try:
        figures(args) if args.command == 'figures' else manifest(args)
    except (Unreadable, OSError) as error:
        print(f'handoff: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
