#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCKS = ('clk_pix', 'clk_fab')
MAX_HOPS = 12


# READERS

def read_pin_directions(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = words[1]
                cells[cell] = {}
            elif cell is None:
                continue
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                cells[cell][pin] = words[1]
            elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                cells[cell].pop(pin, None)
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == cell:
                cell = None
    return cells


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def read_netlist(path):
    """Instances with their pin nets, and the nets that assign statements join."""
    text = re.sub(r'//[^\n]*', '', open(path).read())
    body = re.search(r'\bmodule\b.*?\);(.*)\bendmodule\b', text, re.S).group(1)
    instances = {}
    aliases = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'inout', 'wire'):
            continue
        if words[0] == 'assign':
            left, right = words[1].split('=', 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'cannot read: {statement[:80]}')
        master, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections)}
        instances[net_name(name)] = {'master': master, 'pins': pins}
    return instances, aliases


# NETLIST GRAPH

class Netlist:
    def __init__(self, instances, aliases, directions):
        self.instances = instances
        self.directions = directions
        self.root = {}
        for left, right in aliases.items():
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for name, inst in instances.items():
            cell = directions.get(inst['master'])
            if cell is None:
                raise ValueError(f'{name}: no LEF for {inst["master"]}')
            for pin, net in inst['pins'].items():
                if not net or net.startswith('{'):
                    continue
                net = self.find(net)
                if cell.get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                elif cell.get(pin) == 'INPUT':
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.root[a] = b

    def net(self, name, pin):
        net = self.instances[name]['pins'].get(pin)
        return self.find(net) if net else None

    def master(self, name):
        return self.instances[name]['master']

    def is_scan_flop(self, name):
        return 'SI' in self.directions[self.master(name)]

    def single_stage(self, name):
        """(input, output, inverts) of a buffer or inverter, else None."""
        master = self.master(name)
        pins = self.directions[master]
        inputs = [p for p, d in pins.items() if d == 'INPUT']
        outputs = [p for p, d in pins.items() if d == 'OUTPUT']
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        if re.match(r'(CK)?INV', master):
            return inputs[0], outputs[0], True
        if re.match(r'(BUF|HB)', master):
            return inputs[0], outputs[0], False
        return None


# TRACING

def next_hops(netlist, net, ports):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, False)]
    for _ in range(MAX_HOPS):
        following = []
        for current, inverted in frontier:
            if current in ports:
                found.append(('port', ports[current], inverted))
            for name, pin in netlist.loads.get(current, []):
                if pin == 'SI' and netlist.is_scan_flop(name):
                    found.append(('flop', name, inverted))
                    continue
                stage = netlist.single_stage(name)
                if stage and pin == stage[0]:
                    output = netlist.net(name, stage[1])
                    if output:
                        following.append((output, inverted ^ stage[2]))
        if not following:
            break
        frontier = following
    return found


def clock_of(netlist, net, ports):
    for _ in range(MAX_HOPS * 4):
        if net in ports:
            return ports[net]
        if net not in netlist.driver:
            return None
        name, pin = netlist.driver[net]
        stage = netlist.single_stage(name)
        if stage:
            net = netlist.net(name, stage[0])
        elif 'GCLK' in netlist.directions[netlist.master(name)]:
            net = netlist.net(name, 'CLK')
        else:
            return None
    return None


def trace(netlist, index, scan_outs):
    """Flops of chain index in order, whether each captures the bit applied at
    scan_in inverted, and whether scan_out shows scan_in inverted."""
    net = netlist.find(f'scan_in[{index}]')
    flops = []
    captured = []
    inverted = False
    seen = set()
    while True:
        hops = next_hops(netlist, net, scan_outs)
        flop_hops = [h for h in hops if h[0] == 'flop']
        port_hops = [h for h in hops if h[0] == 'port']
        if flops and port_hops and not flop_hops:
            if len(port_hops) != 1 or port_hops[0][1] != index:
                names = ', '.join(f'scan_out[{h[1]}]' for h in port_hops)
                return flops, captured, inverted, f'ends at {names}'
            return flops, captured, inverted ^ port_hops[0][2], None
        if len(flop_hops) != 1 or port_hops:
            where = flops[-1] if flops else f'scan_in[{index}]'
            return (flops, captured, inverted,
                    f'{len(flop_hops)} scan inputs and {len(port_hops)} scan outputs follow {where}')
        _, name, stage_inverted = flop_hops[0]
        if name in seen:
            return flops, captured, inverted, f'loops back to {name}'
        seen.add(name)
        flops.append(name)
        captured.append(inverted ^ stage_inverted)
        pins = netlist.directions[netlist.master(name)]
        output = 'QN' if 'QN' in pins else 'Q'
        inverted ^= stage_inverted ^ (output == 'QN')
        net = netlist.net(name, output)
        if net is None:
            return flops, captured, inverted, f'{name} has no {output} net'


# LISTING
# The hand-off's chain listing: one line for the totals, then for each chain
# a chain line and its flops in scan order, every line read back by the check.

LISTING_NOTES = [
    '# Scan chains in shift mode, from scan_in[k] to scan_out[k].',
    '# chain k clock flops out_inverted: out_inverted says whether scan_out[k] shows the bit',
    '#   applied at scan_in[k] inverted.',
    '# flop k position instance cell captured_inverted: the flops of chain k in scan order,',
    '#   position 0 fed by scan_in[k]; captured_inverted says whether the value the flop',
    '#   captures is the complement of the bit applied at scan_in[k]. Instance names are those',
    '#   of the netlist, without the escape of Verilog.',
]


class Unreadable(Exception):
    pass


def yes_no(flag):
    return 'yes' if flag else 'no'


def count_of(number, noun):
    return f'{number} {noun}' if number == 1 else f'{number} {noun}s'


def port_width(path, name):
    """Bits of a port of the netlist's module from its declaration, None if undeclared."""
    text = re.sub(r'//[^\n]*', '', open(path).read())
    match = re.search(rf'\b(?:input|output)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*{name}\s*;', text)
    if not match:
        return None
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def write_listing(path, made_by, chains, netlist):
    lines = [f'# {made_by}'] + LISTING_NOTES
    lines.append(f'chains {len(chains)} flops {sum(len(chain[2]) for chain in chains)}')
    for index, clock, flops, captured, inverted in chains:
        lines.append(f'chain {index} {clock} {len(flops)} {yes_no(inverted)}')
        for position, (name, flag) in enumerate(zip(flops, captured)):
            lines.append(f'flop {index} {position} {name} {netlist.master(name)} {yes_no(flag)}')
    with open(path + '.new', 'w') as out:
        out.write('\n'.join(lines) + '\n')
    os.replace(path + '.new', path)


def read_listing(path):
    """Chains of a listing as [(index, clock, [(name, cell, captured)], inverted)]."""
    try:
        lines = open(path).read().split('\n')
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f'cannot read {path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()
    if not lines or not lines[0].startswith('# made by make '):
        raise Unreadable(f'{path} line 1: no "# made by make" comment')

    def flag(text, number):
        if text not in ('yes', 'no'):
            raise Unreadable(f'{path} line {number}: {text!r} is not yes or no')
        return text == 'yes'

    def count(text, number):
        if not text.isdigit():
            raise Unreadable(f'{path} line {number}: {text!r} is not a count')
        return int(text)

    totals = None
    chains = []
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        words = line.split()
        if totals is None:
            if len(words) != 4 or words[0] != 'chains' or words[2] != 'flops':
                raise Unreadable(f'{path} line {number}: cannot read {line!r}; the totals line '
                                 f'"chains N flops M" comes first')
            totals = (count(words[1], number), count(words[3], number))
        elif words[:1] == ['chain'] and len(words) == 5:
            if chains and len(chains[-1][2]) != chains[-1][4]:
                raise Unreadable(f'{path} line {number}: chain {chains[-1][0]} gives {chains[-1][4]} flops '
                                 f'but lists {len(chains[-1][2])}')
            index = count(words[1], number)
            if index != len(chains):
                raise Unreadable(f'{path} line {number}: chain {index} where chain {len(chains)} comes next')
            chains.append([index, words[2], [], flag(words[4], number), count(words[3], number)])
        elif words[:1] == ['flop'] and len(words) == 6:
            if not chains:
                raise Unreadable(f'{path} line {number}: a flop line before any chain line')
            index, position = count(words[1], number), count(words[2], number)
            if index != chains[-1][0] or position != len(chains[-1][2]):
                raise Unreadable(f'{path} line {number}: chain {index} position {position} where chain '
                                 f'{chains[-1][0]} position {len(chains[-1][2])} comes next')
            chains[-1][2].append((words[3], words[4], flag(words[5], number)))
        else:
            raise Unreadable(f'{path} line {number}: cannot read {line!r}')
    if totals is None:
        raise Unreadable(f'{path} has no totals line')
    if chains and len(chains[-1][2]) != chains[-1][4]:
        raise Unreadable(f'{path}: chain {chains[-1][0]} gives {chains[-1][4]} flops but lists {len(chains[-1][2])}')
    listed = sum(len(chain[2]) for chain in chains)
    if totals != (len(chains), listed):
        raise Unreadable(f'{path}: the totals line gives {totals[0]} chains and {totals[1]} flops, '
                         f'the file lists {len(chains)} and {listed}')
    return [(index, clock, flops, inverted) for index, clock, flops, inverted, _ in chains]


def compare_chain(listed, traced):
    """Differences of one chain of the listing from the same chain traced in the netlist."""
    index, clock, flops, inverted = listed
    _, traced_clock, traced_flops, traced_inverted = traced
    differences = []
    if clock != traced_clock:
        differences.append(f'chain {index}: clock {clock} in the listing, {traced_clock} in the netlist')
    names = [flop[0] for flop in flops]
    traced_names = [flop[0] for flop in traced_flops]
    if len(names) != len(traced_names):
        differences.append(f'chain {index}: {count_of(len(names), "flop")} in the listing, '
                           f'{len(traced_names)} in the netlist')
    listed_set, traced_set = set(names), set(traced_names)
    missing = [name for name in traced_names if name not in listed_set]
    extra = [name for name in names if name not in traced_set]
    if missing:
        differences.append(f'chain {index}: {count_of(len(missing), "flop")} of the netlist not in the listing, '
                           f'such as {missing[0]}')
    if extra:
        differences.append(f'chain {index}: {count_of(len(extra), "flop")} of the listing not in the netlist chain, '
                           f'such as {extra[0]}')
    moved = [position for position, (one, other) in enumerate(zip(names, traced_names)) if one != other]
    if moved and not missing and not extra:
        first = moved[0]
        differences.append(f'chain {index}: {len(moved)} positions differ, the first {first}: '
                           f'{names[first]} in the listing, {traced_names[first]} in the netlist')
    elif moved:
        first = moved[0]
        differences.append(f'chain {index}: the order differs from position {first} on')
    else:
        for position, (one, other) in enumerate(zip(flops, traced_flops)):
            if one[1] != other[1]:
                differences.append(f'chain {index} position {position} {one[0]}: cell {one[1]} in the listing, '
                                   f'{other[1]} in the netlist')
            if one[2] != other[2]:
                differences.append(f'chain {index} position {position} {one[0]}: captured_inverted '
                                   f'{yes_no(one[2])} in the listing, {yes_no(other[2])} in the netlist')
    if inverted != traced_inverted:
        differences.append(f'chain {index}: scan_out inverted {yes_no(inverted)} in the listing, '
                           f'{yes_no(traced_inverted)} in the netlist')
    return differences


def check_listing(path, netlist_path, netlist, domains):
    """Re-traces every chain that the netlist's ports give and compares the listing with them."""
    listed = read_listing(path)
    widths = {name: port_width(netlist_path, name) for name in ('scan_in', 'scan_out')}
    if widths['scan_in'] is None or widths['scan_in'] != widths['scan_out']:
        raise Unreadable(f'{netlist_path} declares scan_in of {widths["scan_in"]} bits and scan_out of '
                         f'{widths["scan_out"]}, not one chain for each pair')
    chain_count = widths['scan_in']
    scan_outs = {netlist.find(f'scan_out[{i}]'): i for i in range(chain_count)}
    differences = []
    if len(listed) != chain_count:
        differences.append(f'{count_of(len(listed), "chain")} in the listing, {chain_count} in the netlist')
    traced_flops = 0
    for index in range(chain_count):
        flops, captured, inverted, broken = trace(netlist, index, scan_outs)
        traced_flops += len(flops)
        if broken:
            differences.append(f'chain {index} of the netlist is broken: {broken}')
            continue
        clocks = sorted({str(domains.get(name)) for name in flops})
        clock = clocks[0] if len(clocks) == 1 else 'mixed:' + ','.join(clocks)
        traced = (index, clock, [(name, netlist.master(name), flag) for name, flag in zip(flops, captured)], inverted)
        if index < len(listed):
            differences += compare_chain(listed[index], traced)
    listed_flops = sum(len(chain[2]) for chain in listed)
    if differences:
        for difference in differences[:20]:
            print(f'  {difference}')
        if len(differences) > 20:
            print(f'  and {len(differences) - 20} more')
        print(f'FAIL chain listing: {path} differs from the chains traced in {netlist_path} '
              f'in {count_of(len(differences), "place")}')
        return False
    print(f'PASS chain listing: {path} gives the {chain_count} chains and {listed_flops} flops traced in '
          f'{netlist_path}, with their clocks, order, cells and inversions')
    return True


# CHECKS

def main():
    parser = argparse.ArgumentParser(
        description='Traces the scan chains of a stitched netlist and writes the length and inversion '
                    'that the shift simulation expects of each, and the hand-off listing of the chains; '
                    'or checks such a listing against the chains traced in a netlist.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions')
    parser.add_argument('--pixel-chains', type=int)
    parser.add_argument('--fabric-chains', type=int)
    parser.add_argument('--balance', type=float,
                        help='largest spread of the pixel chain lengths, as a share of the longest')
    parser.add_argument('--out', help='one line per chain: index, length, inversion')
    parser.add_argument('--listing', help='also write the hand-off listing of the chains, flops and inversions; '
                                          'written only when no chain check fails')
    parser.add_argument('--made-by', help="the listing's first comment line")
    parser.add_argument('--check-listing', metavar='LISTING',
                        help='only compare this listing with the chains traced in the netlist')
    args = parser.parse_args()

    if args.check_listing:
        try:
            instances, aliases = read_netlist(args.netlist)
            netlist = Netlist(instances, aliases, read_pin_directions(args.lef))
            clock_ports = {netlist.find(clock): clock for clock in CLOCKS}
            domains = {name: clock_of(netlist, netlist.net(name, 'CLK'), clock_ports)
                       for name in instances if netlist.is_scan_flop(name)}
            return 0 if check_listing(args.check_listing, args.netlist, netlist, domains) else 1
        except (Unreadable, OSError, ValueError, AttributeError) as error:
            print(f'FAIL chain listing: {error}')
            return 1
    for option in ('pixel_chains', 'fabric_chains', 'balance', 'out'):
        if getattr(args, option) is None:
            parser.error(f'--{option.replace("_", "-")} is required unless --check-listing is given')
    if args.listing and not args.made_by:
        parser.error('--listing needs --made-by')
    if args.listing and os.path.exists(args.listing):
        os.remove(args.listing)

    instances, aliases = read_netlist(args.netlist)
    netlist = Netlist(instances, aliases, read_pin_directions(args.lef))
    chain_count = args.pixel_chains + args.fabric_chains
    scan_outs = {netlist.find(f'scan_out[{i}]'): i for i in range(chain_count)}
    clock_ports = {netlist.find(clock): clock for clock in CLOCKS}
    problems = []

    domains = {}
    for name in instances:
        if netlist.is_scan_flop(name):
            domains[name] = clock_of(netlist, netlist.net(name, 'CLK'), clock_ports)
    unclocked = sorted(name for name, clock in domains.items() if clock is None)
    if unclocked:
        problems.append(f'{len(unclocked)} scan flops reach no clock port, such as {unclocked[0]}')

    chains = []
    for index in range(chain_count):
        flops, captured, inverted, broken = trace(netlist, index, scan_outs)
        clock = 'clk_pix' if index < args.pixel_chains else 'clk_fab'
        if broken:
            problems.append(f'chain {index} is broken: {broken}')
        foreign = [f for f in flops if domains.get(f) != clock]
        if foreign:
            problems.append(f'chain {index} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}')
        chains.append((index, clock, flops, captured, inverted, broken))

    chained = [f for chain in chains for f in chain[2]]
    if len(chained) != len(set(chained)):
        problems.append(f'{len(chained) - len(set(chained))} flops sit in two chains')
    missing = set(domains) - set(chained)
    if missing:
        problems.append(f'{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}')

    pixel = [len(c[2]) for c in chains if c[1] == 'clk_pix']
    if pixel and max(pixel) - min(pixel) > args.balance * max(pixel):
        problems.append(f'pixel chains run from {min(pixel)} to {max(pixel)} flops, '
                        f'more than {100 * args.balance:.0f} % apart')
    fabric_flops = sum(1 for clock in domains.values() if clock == 'clk_fab')
    fabric = sum(len(c[2]) for c in chains if c[1] == 'clk_fab')
    if fabric != fabric_flops:
        problems.append(f'the fabric chains hold {fabric} of the {fabric_flops} clk_fab scan flops')
    if args.listing:
        widths = [port_width(args.netlist, name) for name in ('scan_in', 'scan_out')]
        if widths != [chain_count, chain_count]:
            problems.append(f'the netlist declares scan_in and scan_out of {widths[0]} and {widths[1]} bits, '
                            f'not {chain_count}')

    print('chain  clock    length  inverts')
    with open(args.out, 'w') as out:
        for index, clock, flops, captured, inverted, broken in chains:
            line = f'{index:5d}  {clock:7s} {len(flops):7d}  {"yes" if inverted else "no":7s}'
            print((line + ('  broken' if broken else '')).rstrip())
            out.write(f'{index} {0 if broken else len(flops)} {int(inverted)}\n')
    print(f'{len(chained)} flops in {chain_count} chains, {len(domains)} scan flops in the netlist')
    for problem in problems:
        print(f'FAIL  {problem}')
    if args.listing and problems:
        print(f'FAIL  no listing written to {args.listing}')
    elif args.listing:
        write_listing(args.listing, args.made_by, [chain[:5] for chain in chains], netlist)
        print(f'listing of {chain_count} chains and {len(chained)} flops written to {args.listing}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
