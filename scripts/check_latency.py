#!/usr/bin/env python3
import argparse
import json
import re
import sys

UNDERLINE = re.compile(r'([-=~^"*+#])\1{2,}$')
FIGURES = ('bench_latency_extra_cycles', 'bench_min_latency_extra_cycles', 'bench_max_latency_extra_cycles')


class Unreadable(Exception):
    pass


# READERS

def read_bench_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if not isinstance(report, dict) or not isinstance(report.get('checks'), dict):
        raise Unreadable(f'{path} is not a sign-off report')
    bench = report['checks'].get('bench')
    if bench is None:
        raise Unreadable(f'{path} has no bench check; run the sign-off bench first')
    if bench.get('status') != 'pass':
        raise Unreadable(f'the bench check in {path} did not pass (status {bench.get("status")}), '
                         f'so its figures are not used')
    figures = {}
    for name in FIGURES:
        value = bench.get('figures', {}).get(name, {}).get('value')
        if not isinstance(value, (int, float)):
            raise Unreadable(f'{path} gives no value of {name}')
        figures[name] = value
    runs = sum(1 for item in bench.get('items', []) if item.get('name', '').startswith('run/'))
    return figures, runs


def section(text, title):
    """The body of an RST section, up to the next heading of any level."""
    lines = text.splitlines() + ['']
    for start in range(len(lines) - 1):
        if lines[start].strip() == title and UNDERLINE.match(lines[start + 1].strip()):
            end = start + 2
            while end < len(lines) - 1 and not (lines[end].strip() and UNDERLINE.match(lines[end + 1].strip())):
                end += 1
            return '\n'.join(lines[start + 2:end])
    return None


def read_frozen_latency(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    body = section(text, 'Frozen figures')
    if body is None:
        raise Unreadable(f'{path} has no section Frozen figures')
    match = re.search(r'\bL\s*=\s*(\d+)\b', body)
    if not match:
        raise Unreadable(f'the Frozen figures section of {path} states no L = N')
    frozen = 'not frozen' not in ' '.join(body.split()).lower()
    return int(match.group(1)), frozen


# VERDICTS

def main():
    parser = argparse.ArgumentParser(
        description='Checks the latency that the sign-off bench measured against the limit and against '
                    'the frozen figure of the specification.')
    parser.add_argument('--report', required=True, help='report.json of a sign-off run that ran the bench')
    parser.add_argument('--spec', required=True, help='the specification, with its Frozen figures section')
    parser.add_argument('--limit', type=int, required=True, help='most extra cycles allowed')
    args = parser.parse_args()

    try:
        figures, runs = read_bench_figures(args.report)
        frozen_latency, frozen = read_frozen_latency(args.spec)
    except Unreadable as error:
        print(f'check-latency: {error}')
        return 1

    latency = figures['bench_latency_extra_cycles']
    low = figures['bench_min_latency_extra_cycles']
    high = figures['bench_max_latency_extra_cycles']
    state = 'frozen' if frozen else 'not frozen yet'
    verdicts = [
        (high <= args.limit, f'latency: {high:g} extra cycles at most over {runs} runs, limit {args.limit}'),
        (low == high, f'latency spread: {low:g} to {high:g} extra cycles over {runs} runs'),
        (low == high == latency == frozen_latency,
         f'frozen latency: the bench gives {latency:g}, the specification L = {frozen_latency} ({state})'),
    ]
    for ok, text in verdicts:
        print(f'{"PASS" if ok else "FAIL"} {text}')
    return 0 if all(ok for ok, _ in verdicts) else 1


if __name__ == '__main__':
    sys.exit(main())
