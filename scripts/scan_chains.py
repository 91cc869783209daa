#!/usr/bin/env python3
import argparse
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
    """Flops of chain index in order, and whether scan_out shows scan_in inverted."""
    net = netlist.find(f'scan_in[{index}]')
    flops = []
    inverted = False
    seen = set()
    while True:
        hops = next_hops(netlist, net, scan_outs)
        flop_hops = [h for h in hops if h[0] == 'flop']
        port_hops = [h for h in hops if h[0] == 'port']
        if flops and port_hops and not flop_hops:
            if len(port_hops) != 1 or port_hops[0][1] != index:
                names = ', '.join(f'scan_out[{h[1]}]' for h in port_hops)
                return flops, inverted, f'ends at {names}'
            return flops, inverted ^ port_hops[0][2], None
        if len(flop_hops) != 1 or port_hops:
            where = flops[-1] if flops else f'scan_in[{index}]'
            return flops, inverted, f'{len(flop_hops)} scan inputs and {len(port_hops)} scan outputs follow {where}'
        _, name, stage_inverted = flop_hops[0]
        if name in seen:
            return flops, inverted, f'loops back to {name}'
        seen.add(name)
        flops.append(name)
        pins = netlist.directions[netlist.master(name)]
        output = 'QN' if 'QN' in pins else 'Q'
        inverted ^= stage_inverted ^ (output == 'QN')
        net = netlist.net(name, output)
        if net is None:
            return flops, inverted, f'{name} has no {output} net'


# CHECKS

def main():
    parser = argparse.ArgumentParser(
        description='Traces the scan chains of a stitched netlist and writes the length and inversion '
                    'that the shift simulation expects of each.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions')
    parser.add_argument('--pixel-chains', type=int, required=True)
    parser.add_argument('--fabric-chains', type=int, required=True)
    parser.add_argument('--balance', type=float, required=True,
                        help='largest spread of the pixel chain lengths, as a share of the longest')
    parser.add_argument('--out', required=True, help='one line per chain: index, length, inversion')
    args = parser.parse_args()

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
        flops, inverted, broken = trace(netlist, index, scan_outs)
        clock = 'clk_pix' if index < args.pixel_chains else 'clk_fab'
        if broken:
            problems.append(f'chain {index} is broken: {broken}')
        foreign = [f for f in flops if domains.get(f) != clock]
        if foreign:
            problems.append(f'chain {index} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}')
        chains.append((index, clock, flops, inverted, broken))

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

    print('chain  clock    length  inverts')
    with open(args.out, 'w') as out:
        for index, clock, flops, inverted, broken in chains:
            line = f'{index:5d}  {clock:7s} {len(flops):7d}  {"yes" if inverted else "no":7s}'
            print((line + ('  broken' if broken else '')).rstrip())
            out.write(f'{index} {0 if broken else len(flops)} {int(inverted)}\n')
    print(f'{len(chained)} flops in {chain_count} chains, {len(domains)} scan flops in the netlist')
    for problem in problems:
        print(f'FAIL  {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
