#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

LOAD_BINS = ((0.0, 1.5), (1.5, 3.0), (3.0, 6.0), (6.0, float('inf')))


def load_bin(load):
    for low, high in LOAD_BINS:
        if low <= load < high:
            return f'{low:g}-{high:g} fF' if high != float('inf') else f'{low:g} fF up'
    raise ValueError(load)


def read_table(path):
    lines = open(path).read().splitlines()
    if not lines:
        sys.exit(f'{path}: empty')
    header = lines[0].split()
    wanted = ('vt', 'load_ff', 'same_leaf', 'slack_ps', 'zero_skew_slack_ps')
    missing = [name for name in wanted if name not in header]
    if missing:
        sys.exit(f'{path}: no column {missing[0]}')
    links = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(header):
            sys.exit(f'{path}, line {number}: {len(words)} fields for {len(header)} columns')
        row = dict(zip(header, words))
        links.append({'capture': row['capture'], 'vt': row['vt'], 'load': float(row['load_ff']), 'same_leaf': row['same_leaf'] == '1',
                      'slack': float(row['slack_ps']), 'zero': float(row['zero_skew_slack_ps'])})
    if not links:
        sys.exit(f'{path}: no links')
    return links


def read_signoff_hold(paths):
    """Worst hold slack in ps at each scan input, over the sign-off timing tables given."""
    worst = {}
    for path in paths:
        found = 0
        for line in open(path):
            words = line.rstrip('\n').split('\t')
            if len(words) < 6 or words[:3] != ['slack', 'min', 'hold'] or not words[5].endswith('/SI'):
                continue
            flop = words[5][:-len('/SI')]
            slack = 1000.0 * float(words[4])
            worst[flop] = min(slack, worst.get(flop, slack))
            found += 1
        if not found:
            sys.exit(f'{path}: no hold slack at a scan input')
    return worst


def spread(moves):
    moves = sorted(moves)
    count = len(moves)
    return (f'mean {sum(moves) / count:+.1f}, least {moves[0]:+.1f}, 0.1% {moves[count // 1000]:+.1f}, '
            f'1% {moves[count // 100]:+.1f}, 10% {moves[count // 10]:+.1f}, median {moves[count // 2]:+.1f}, '
            f'most {moves[-1]:+.1f}')


def compare(links, worst, margins, near):
    moves = []
    for link in links:
        if link['capture'] not in worst:
            sys.exit(f'{link["capture"]}: no hold slack at its scan input in sign-off')
        moves.append(worst[link['capture']] - link['slack'])
    print(f'{len(moves)} shift links from the table to sign-off, hold slack moved by (ps, sign-off less table):')
    print(f'  all: {spread(moves)}')
    close = [move for move, link in zip(moves, links) if link['slack'] < near]
    if close:
        print(f'  {len(close)} under {near:g} ps in the table: {spread(close)}')
    for lost in (1.0, 2.0, 3.0, 5.0):
        print(f'  {sum(1 for m in moves if m < -lost)} links lost more than {lost:g} ps')
    signed = [worst[link['capture']] for link in links]
    print(f'  least sign-off hold slack at a scan input {min(signed):.1f} ps; ' +
          ', '.join(f'{below(signed, m)} under {m:g}' for m in margins))


def below(values, margin):
    return sum(1 for value in values if value < margin)


def main():
    parser = argparse.ArgumentParser(description='Summarizes the shift link table by launch Vt, load and clock leaf.')
    parser.add_argument('--table', required=True)
    parser.add_argument('--margins', type=float, nargs='+', default=[15.0, 12.0, 11.0, 10.0],
                        help='hold margins in ps for the counts of links under them')
    parser.add_argument('--signoff', nargs='+', help="sign-off's timing tables (sta.tsv) to compare each link with")
    parser.add_argument('--near', type=float, default=16.0,
                        help='links under this slack in the table are also compared on their own, in ps')
    args = parser.parse_args()
    links = read_table(args.table)
    margins = args.margins

    groups = defaultdict(list)
    for link in links:
        groups[(link['vt'], load_bin(link['load']))].append(link)

    head = f'{"launch":6s} {"load":11s} {"links":>6s} {"leaf":>5s} {"slack":>6s} {"zero":>6s} ' + \
        ' '.join(f'{"<" + format(m, "g"):>5s}/{"0<" + format(m, "g"):<6s}' for m in margins)
    print(f'{len(links)} shift links, slack and zero-skew slack at FF in ps (means), and links under each margin '
          'as they stand / at zero skew')
    print(head)
    for key in sorted(groups):
        rows = groups[key]
        slack = [r['slack'] for r in rows]
        zero = [r['zero'] for r in rows]
        leaf = sum(1 for r in rows if r['same_leaf'])
        counts = ' '.join(f'{below(slack, m):5d}/{below(zero, m):<6d}' for m in margins)
        print(f'{key[0]:6s} {key[1]:11s} {len(rows):6d} {leaf:5d} {sum(slack) / len(rows):6.1f} '
              f'{sum(zero) / len(rows):6.1f} {counts}')
    slack = [r['slack'] for r in links]
    zero = [r['zero'] for r in links]
    counts = ' '.join(f'{below(slack, m):5d}/{below(zero, m):<6d}' for m in margins)
    leaf = sum(1 for r in links if r['same_leaf'])
    print(f'{"all":18s} {len(links):6d} {leaf:5d} {sum(slack) / len(links):6.1f} {sum(zero) / len(links):6.1f} {counts}')

    same = [r for r in links if r['same_leaf']]
    other = [r for r in links if not r['same_leaf']]
    for name, rows in (('one leaf', same), ('two leaves', other)):
        if rows:
            skew = [r['zero'] - r['slack'] for r in rows]
            print(f'{name:10s}: {len(rows)} links, hold lost to skew {sum(skew) / len(rows):.1f} ps on average, '
                  f'{max(skew):.1f} at most')
    lowest = sorted(zero)[:max(1, len(zero) // 100)]
    print(f'zero-skew slack: least {min(zero):.1f} ps, lowest 1% up to {lowest[-1]:.1f} ps')
    if args.signoff:
        compare(links, read_signoff_hold(args.signoff), margins, args.near)


if __name__ == '__main__':
    main()
