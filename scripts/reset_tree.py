#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import Netlist, read_netlist, read_pin_directions

ASYNC_PINS = ('RESETN', 'SETN', 'RESET', 'SET', 'CLRN', 'PRN')
MAX_HOPS = 12


def is_flop(netlist, name):
    return 'CLK' in netlist.directions[netlist.master(name)]


def is_async(netlist, name):
    pins = netlist.directions[netlist.master(name)]
    return is_flop(netlist, name) and any(pin in pins for pin in ASYNC_PINS)


def output_net(netlist, name):
    pins = netlist.directions[netlist.master(name)]
    return netlist.net(name, 'QN' if 'QN' in pins else 'Q')


def loads_through_buffers(netlist, net):
    """Pins reached from a net through buffers and inverters, buffers and inverters left out."""
    found = []
    frontier = [net]
    for _ in range(MAX_HOPS):
        following = []
        for current in frontier:
            for name, pin in netlist.loads.get(current, []):
                stage = netlist.single_stage(name)
                if stage and pin == stage[0]:
                    output = netlist.net(name, stage[1])
                    if output:
                        following.append(output)
                else:
                    found.append((name, pin))
        if not following:
            return found
        frontier = following
    raise ValueError(f'more than {MAX_HOPS} buffer stages after {net}')


def data_loads(netlist, name, ports):
    """Flops whose D or SI pin the output of name reaches, and every other load as a problem."""
    net = output_net(netlist, name)
    if net is None:
        return [], [f'{name} drives nothing']
    flops = []
    others = []
    if net in ports:
        others.append(f'port {ports[net]}')
    for load, pin in loads_through_buffers(netlist, net):
        if is_flop(netlist, load) and pin in ('D', 'SI'):
            if pin == 'D':
                flops.append(load)
        else:
            others.append(f'{load}/{pin} ({netlist.master(load)})')
    return flops, others


def output_ports(path):
    """Output port bits of the netlist, by net name."""
    ports = []
    text = re.sub(r'//[^\n]*', '', open(path).read())
    for match in re.finditer(r'\boutput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        high, low, names = match.groups()
        for name in names.split(','):
            name = name.strip()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                ports += [f'{name}[{i}]' for i in range(int(low), int(high) + step, step)]
    return ports


def main():
    parser = argparse.ArgumentParser(
        description='Checks that the flops with an asynchronous reset, and the first plain flop after '
                    'them, drive nothing but flop data pins, so that an asynchronous assertion reaches '
                    'the logic only through two clocked stages.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions')
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    netlist = Netlist(instances, aliases, read_pin_directions(args.lef))
    ports = {netlist.find(port): port for port in output_ports(args.netlist)}
    problems = []

    synchronizer = sorted(name for name in instances if is_async(netlist, name))
    if not synchronizer:
        problems.append('no flop with an asynchronous set or reset pin, so no reset synchronizer was found')

    # FIRST PLAIN STAGE
    first_plain = set()
    for name in synchronizer:
        flops, others = data_loads(netlist, name, ports)
        for other in others:
            problems.append(f'{name} reaches {other}')
        first_plain.update(flop for flop in flops if not is_async(netlist, flop))
    if synchronizer and not first_plain:
        problems.append('the synchronizer drives no plain flop')

    # SECOND PLAIN STAGE
    second_plain = set()
    for name in sorted(first_plain):
        flops, others = data_loads(netlist, name, ports)
        for other in others:
            problems.append(f'{name} (first plain stage) reaches {other}')
        if not flops:
            problems.append(f'{name} (first plain stage) drives no flop')
        second_plain.update(flops)

    print(f'synchronizer flops: {", ".join(synchronizer) or "none"}')
    print(f'first plain stage: {", ".join(sorted(first_plain)) or "none"}')
    print(f'second plain stage: {", ".join(sorted(second_plain)) or "none"}')
    for problem in problems[:40]:
        print(f'FAIL  {problem}')
    if len(problems) > 40:
        print(f'FAIL  and {len(problems) - 40} more loads')
    if not problems:
        print('reset tree: passed')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
