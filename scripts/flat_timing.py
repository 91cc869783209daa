#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_latency import Unreadable
from check_views import read_netlist, read_port_slacks
from harness import DROPPED, instance_lines, masters, parse_pairs, prefix_list

# FLAT TIMING OF THE CHIP HARNESS
# The chip of the harness, timed flat: each instance on its hand-off netlist
# with its hand-off SPEF, and each of its clocks brought from a chip clock
# port through a clock buffer chain of the top with its own wires. 'chip'
# writes the netlist, the top's SPEF and the constraints of both modes;
# 'report' reads the timing sessions' reports, sets them beside the block's
# own sign-off and the views-based harness, and fails on any check below.

# THE TOP'S CLOCK CHAIN
# A top balances its spine so that its own registers at the block's ports are
# clocked at the arrival at the block's clock pin plus the mean insertion
# below it (integration notes, section Clocks and balancing). Each clock of
# each instance therefore comes from its own chip port through three buffers
# of the kit's clock buffer: a short wire from the port to the first buffer,
# 120 um of M6 to the second and again to the third, which sits at the
# block's clock pin and drives it directly, so the block's own extraction
# gives the wire from the pin into the block. 120 um is half the block's
# width, a spine segment of a top that holds three such blocks side by side.
# M6 is the lowest layer above the block's clock layer that the top crosses
# it on; its resistance and capacitance per um are the platform's layer
# values, which the flow also uses.
TOP_BUFFER = 'BUFx12f_ASAP7_75t_SL'
TOP_BUFFER_INPUT, TOP_BUFFER_OUTPUT = 'A', 'Y'
TOP_STAGES = 3
M6_OHM_PER_UM = 11.8619
M6_FF_PER_UM = 0.176146
PORT_WIRE_UM = 5.0
SEGMENT_UM = 120.0
SEGMENT_SECTIONS = 6


def chain_names(instance, clock):
    base = f'{instance}_{clock}'
    buffers = [f'{base}_top{stage}' for stage in range(TOP_STAGES)]
    nets = [base] + [f'{base}_top_w{stage}' for stage in range(TOP_STAGES - 1)] + [f'{base}_top_pin']
    return buffers, nets


def hand_off_clocks(sdc_path):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {sdc_path}: {error}')
    clocks = re.findall(r'create_clock -name (\S+) .*\[get_ports (\S+)\]', text)
    if not clocks:
        raise Unreadable(f'{sdc_path} creates no clock on a port')
    return clocks


# CHIP NETLIST

def write_chip(instances, by_master, top, path):
    ports, declarations, wires, bodies, listing = [], [], [], [], []
    for instance, master in instances:
        grade, folder = by_master[master]
        signals = read_netlist(os.path.join(folder, f'{master}.v'), master)
        clocks = dict((port, name) for name, port in hand_off_clocks(os.path.join(folder, 'func.sdc')))
        connections = []
        for name in sorted(signals):
            direction, bits = signals[name]
            width = f'[{max(bits)}:{min(bits)}] ' if bits is not None else ''
            ports.append(f'{instance}_{name}')
            declarations.append(f'  {direction} {width}{instance}_{name};')
            if name in clocks:
                if direction != 'input' or bits is not None:
                    raise Unreadable(f'{master}: the clock port {name} is not a one-bit input')
                buffers, nets = chain_names(instance, name)
                wires += [f'  wire {net};' for net in nets[1:]]
                for stage, buffer in enumerate(buffers):
                    bodies.append(f'  {TOP_BUFFER} {buffer} (.{TOP_BUFFER_INPUT}({nets[stage]}), '
                                  f'.{TOP_BUFFER_OUTPUT}({nets[stage + 1]}));')
                connections.append(f'.{name}({nets[-1]})')
            else:
                connections.append(f'.{name}({instance}_{name})')
        bodies.append(f'  {master} {instance} ({", ".join(connections)});')
        count = instance_lines(os.path.join(folder, f'{master}.v'))
        listing.append(f'{instance} {master} {grade} {count} {" ".join(sorted(clocks))}')
    with open(path, 'w') as out:
        out.write('// made by scripts/flat_timing.py chip: the harness chip with the top\'s clock chains\n')
        out.write(f'module {top} ({", ".join(ports)});\n')
        out.write('\n'.join(declarations + wires + bodies) + '\nendmodule\n')
    return listing


# THE TOP'S SPEF
# The top's own clock wires, each a ladder of equal sections, and every net
# that crosses an instance's edge. A crossing net is driven from the top (an
# input from its chip port, a clock from the last buffer of its chain) or
# drives the top (an output to its chip port), and its wire lies inside the
# block, so it is the net of the block's extraction with the block's port
# node taken by the top's pin. Read under the instance's path alone, such a
# net lost its resistance: on r16 at FF an input wire of 14 ps read as none.
# Units: ps, fF and ohms.

SPEF_UNITS = {'S': 1e12, 'NS': 1e3, 'PS': 1.0, 'F': 1e15, 'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}


def read_port_nets(path):
    """The D_NET text of each port net of a block's SPEF, with its name map and units."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    units = {}
    for kind in ('C', 'R'):
        match = re.search(rf'^\*{kind}_UNIT\s+([0-9.eE+-]+)\s+(\S+)', text, re.M)
        if not match or match.group(2).upper() not in SPEF_UNITS:
            raise Unreadable(f'{path}: no readable *{kind}_UNIT')
        units[kind] = float(match.group(1)) * SPEF_UNITS[match.group(2).upper()]
    names = {}
    block = re.search(r'^\*NAME_MAP\s*\n(.*?)^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)', text, re.S | re.M)
    if block:
        for line in block.group(1).splitlines():
            words = line.split()
            if len(words) == 2 and words[0].startswith('*'):
                names[words[0]] = words[1]
    nets = {}
    for match in re.finditer(r'^\*D_NET (\S+) \S+\n(.*?)^\*END', text, re.S | re.M):
        body = match.group(2)
        port = re.search(r'^\*P (\S+) ([IOB])', body, re.M)
        if port:
            name = names.get(match.group(1), match.group(1))
            nets[port.group(1)] = (name, body)
    if not nets:
        raise Unreadable(f'{path} holds no net with a port')
    return nets, names, units


def stitch(port, net, body, names, units, instance, top_net, driver_pin, driver_is_port):
    """The block's D_NET of a port, with the port node taken by driver_pin, a
    chip port or the output of a top cell."""

    def node(token):
        if token == port:
            return driver_pin
        head, colon, tail = token.partition(':')
        head = names.get(head, head)
        if head == net:
            return f'{top_net}:{tail}' if colon else top_net
        return f'{instance}/{head}{colon}{tail}'

    conn, caps, ress, section = [], [], [], None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ('*CONN', '*CAP', '*RES'):
            section = words[0]
            continue
        if section == '*CONN':
            if words[0] == '*P':
                if not driver_is_port:
                    conn.append(f'*I {driver_pin} O')
                else:
                    conn.append(f'*P {driver_pin} {words[2]}')
            elif words[0] == '*I':
                conn.append(' '.join(['*I', node(words[1])] + words[2:]))
            else:
                raise Unreadable(f'{instance} {port}: cannot read the connection {line!r}')
        elif section == '*CAP':
            if len(words) == 3:
                caps.append(f'{words[0]} {node(words[1])} {float(words[2]) * units["C"]:.6g}')
            elif len(words) == 4:
                caps.append(f'{words[0]} {node(words[1])} {node(words[2])} {float(words[3]) * units["C"]:.6g}')
            else:
                raise Unreadable(f'{instance} {port}: cannot read the capacitance {line!r}')
        elif section == '*RES':
            if len(words) != 4:
                raise Unreadable(f'{instance} {port}: cannot read the resistance {line!r}')
            ress.append(f'{words[0]} {node(words[1])} {node(words[2])} {float(words[3]) * units["R"]:.6g}')
    total = sum(float(line.split()[-1]) for line in caps)
    return '\n'.join([f'*D_NET {top_net} {total:.6g}', '*CONN'] + conn + ['*CAP'] + caps + ['*RES'] + ress
                     + ['*END', ''])


def write_top_spef(instances, by_master, top, path, chains_path):
    nets, chains, crossing, unwired = [], [], 0, []
    for instance, master in instances:
        grade, folder = by_master[master]
        port_nets, names, units = read_port_nets(os.path.join(folder, f'{master}.spef'))
        clocks = dict((port, name) for name, port in hand_off_clocks(os.path.join(folder, 'func.sdc')))
        signals = read_netlist(os.path.join(folder, f'{master}.v'), master)
        for port in sorted(signals):
            direction, bits = signals[port]
            for bit in ([None] if bits is None else sorted(bits)):
                name = port if bit is None else f'{port}[{bit}]'
                if name not in port_nets:
                    # An input that no cell reads has no wire to extract. The
                    # session's parasitics check fails if such a port has loads.
                    if port in clocks or direction != 'input':
                        raise Unreadable(f'{master}.spef has no net for the port {name}')
                    unwired.append(f'{instance}_{name}')
                    continue
                net, body = port_nets[name]
                if port in clocks:
                    buffers, chain = chain_names(instance, port)
                    for stage in range(TOP_STAGES):
                        length = PORT_WIRE_UM if stage == 0 else SEGMENT_UM
                        driver = f'*P {chain[0]} I' if stage == 0 else f'*I {buffers[stage - 1]}:{TOP_BUFFER_OUTPUT} O'
                        driver_node = chain[0] if stage == 0 else f'{buffers[stage - 1]}:{TOP_BUFFER_OUTPUT}'
                        load_node = f'{buffers[stage]}:{TOP_BUFFER_INPUT}'
                        nets.append(ladder(chain[stage], driver, driver_node, f'*I {load_node} I', load_node, length))
                        chains.append(nets[-1])
                    nets.append(stitch(name, net, body, names, units, instance, chain[-1],
                                       f'{buffers[-1]}:{TOP_BUFFER_OUTPUT}', False))
                else:
                    top_net = f'{instance}_{name}'
                    nets.append(stitch(name, net, body, names, units, instance, top_net, top_net, True))
                crossing += 1
    for where, held, what in ((path, nets, 'the top\'s clock chains and the nets that cross an instance\'s edge'),
                              (chains_path, chains, 'the top\'s clock chains only, for the chip of timing views')):
        with open(where, 'w') as out:
            out.write('*SPEF "ieee 1481-1999"\n')
            out.write(f'*DESIGN "{top}"\n*DATE ""\n*VENDOR ""\n*PROGRAM "scripts/flat_timing.py chip"\n*VERSION ""\n')
            out.write(f'*DESIGN_FLOW "{what}"\n')
            out.write('*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n')
            out.write('*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
            out.write('\n'.join(held) + '\n')
    return crossing, unwired


def ladder(net, driver, driver_node, load, load_node, length):
    sections = SEGMENT_SECTIONS if length >= SEGMENT_UM else 1
    resistance = M6_OHM_PER_UM * length / sections
    capacitance = M6_FF_PER_UM * length / sections
    nodes = [driver_node] + [f'{net}:{k}' for k in range(1, sections)] + [load_node]
    caps = [f'{k} {node} {capacitance:.4f}' for k, node in enumerate(nodes[1:-1], 1)]
    if not caps:
        caps = [f'1 {load_node} {capacitance:.4f}']
    ress = [f'{k} {a} {b} {resistance:.4f}' for k, (a, b) in enumerate(zip(nodes, nodes[1:]), 1)]
    total = M6_FF_PER_UM * length
    return '\n'.join([f'*D_NET {net} {total:.4f}', '*CONN', driver, load, '*CAP'] + caps + ['*RES'] + ress + ['*END', ''])


# CONSTRAINTS
# Each instance's part is its grade's hand-off SDC with every port and clock
# given the instance's prefix, and every pin and cell pattern the instance's
# path, so that the exceptions stand as in the block. Derates and the sourced
# budget procedures are global and must be the same for every instance. The
# second file counts each instance's port budgets from the arrival at its clock
# pin, the output of the last buffer of its chain, where the timing views' arcs
# start.

KEPT = ('set', 'create_clock', 'set_clock_uncertainty', 'set_timing_derate', 'set_case_analysis',
        'set_driving_cell', 'set_load', 'set_input_delay', 'set_output_delay', 'source',
        'set_max_delay', 'set_false_path')
GLOBAL = ('set_timing_derate', 'source')
BUDGETS = ('set_input_delay', 'set_output_delay')


def translate(text, instance, path):
    """The chip's lines of an instance, the port budgets from its clock pin,
    the global lines, and the lines of a chip that holds the timing views,
    which have no cells or pins inside and so no exceptions."""
    prefix = f'{instance}_'
    lines, pin_lines, shared, view_lines = [], [], [], []
    clocks = set(re.findall(r'create_clock -name (\S+)', text))
    clock_ports = dict(re.findall(r'create_clock -name (\S+) .*\[get_ports (\S+)\]', text))
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        command = line.split()[0]
        if command not in KEPT:
            raise Unreadable(f'{path}:{number}: the flat timing cannot translate {command}')
        if command in GLOBAL:
            shared.append(line)
            continue
        dropped = DROPPED.search(line)
        line = re.sub(r'\[get_ports \{([^}]*)\}\]', lambda m: f'[get_ports {{{prefix_list(m.group(1), prefix)}}}]', line)
        line = re.sub(r'\[get_ports ([^\s\]{}]+)\]', lambda m: f'[get_ports {prefix}{m.group(1)}]', line)
        line = re.sub(r'\[get_(pins|cells) \{([^}]*)\}\]',
                      lambda m: f'[get_{m.group(1)} {{{prefix_list(m.group(2), instance + "/")}}}]', line)
        line = re.sub(r'\[get_(pins|cells) ([^\s\]{}]+)\]', lambda m: f'[get_{m.group(1)} {instance}/{m.group(2)}]', line)
        if '[get_lib_cells' in line:
            raise Unreadable(f'{path}:{number}: a library cell pattern outside a derate cannot be given an instance')
        line = line.replace('[all_inputs]', f'[get_ports {prefix}* -filter "direction == input"]')
        line = line.replace('[all_outputs]', f'[get_ports {prefix}* -filter "direction == output"]')
        line = line.replace('[all_clocks]', f'[get_clocks {prefix}*]')
        for clock in clocks:
            line = re.sub(rf'(-name |at_mean_arrival |get_clocks ){clock}\b', rf'\g<1>{prefix}{clock}', line)
        lines.append(line)
        pinned = line
        if command == 'set' or command in BUDGETS:
            for clock, port in clock_ports.items():
                buffers, _ = chain_names(instance, port)
                pinned = pinned.replace(f'{{*}}[at_mean_arrival {prefix}{clock}]',
                                        f'-clock {prefix}{clock} -reference_pin [get_pins {buffers[-1]}/{TOP_BUFFER_OUTPUT}]')
            if command in BUDGETS and 'at_mean_arrival' in pinned:
                raise Unreadable(f'{path}:{number}: a port budget against a clock without a port')
            pin_lines.append(pinned)
        if not dropped:
            view_lines.append(pinned)
    return lines, pin_lines, shared, view_lines


def read_references(path):
    """Sign-off's reference register of each clock: the register whose arrival
    it takes for the mean arrival that the port budgets count from."""
    references = {}
    for line in read_lines(path):
        fields = line.split('\t')
        if fields[0] == 'reference':
            if len(fields) != 4:
                raise Unreadable(f'{path}: cannot read {line!r}')
            references[fields[1]] = fields[2]
    if not references:
        raise Unreadable(f'{path} names no reference register')
    return references


def pin_pattern(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def at_reference(line, clocks, prefix, path, references, where):
    """A budget line with at_mean_arrival replaced by sign-off's register."""
    for clock in clocks:
        call = f'{{*}}[at_mean_arrival {prefix}{clock}]'
        if call in line:
            if clock not in references:
                raise Unreadable(f'sign-off names no reference register for {clock} ({where})')
            pin = pin_pattern(path + references[clock])
            line = line.replace(call, f'-clock {prefix}{clock} -reference_pin [get_pins {{{pin}}}]')
    if 'at_mean_arrival' in line:
        raise Unreadable(f'{where}: a budget against a clock that the constraints do not create')
    return line


def write_constraints(instances, by_master, mode, corners, signoff, directory):
    head = '# made by scripts/flat_timing.py chip from the hand-offs\' constraints and sign-off\'s reference registers\n'
    texts, shared, pin_parts, view_parts = {}, {}, [], []
    for instance, master in instances:
        path = os.path.join(by_master[master][1], f'{mode}.sdc')
        try:
            texts[instance] = open(path).read()
        except OSError as error:
            raise Unreadable(f'cannot read {path}: {error}')
        lines, pin_lines, common, view_lines = translate(texts[instance], instance, path)
        shared[instance] = (lines, common, path)
        pin_parts += [f'# {instance}: {path}, port budgets from the clock pin'] + pin_lines
        view_parts += [f'# {instance}: {path}, port budgets from the clock pin, no exceptions'] + view_lines
    if len({tuple(common) for _, common, _ in shared.values()}) != 1:
        raise Unreadable('the grades differ in their derates or sourced files, which one chip session cannot hold')
    for corner in corners:
        parts = []
        for instance, master in instances:
            grade = by_master[master][0]
            lines, _, path = shared[instance]
            where = signoff.format(grade=grade, mode=mode, corner=corner)
            references = read_references(where)
            clocks = set(re.findall(r'create_clock -name (\S+)', texts[instance]))
            parts += [f'# {instance}: {path}, budgets from sign-off\'s reference registers in {where}']
            parts += [at_reference(line, clocks, f'{instance}_', f'{instance}/', references, where) for line in lines]
        common = next(iter(shared.values()))[1]
        with open(os.path.join(directory, f'{mode}_{corner}.sdc'), 'w') as out:
            out.write(head + '\n'.join(common + parts) + '\n')
    with open(os.path.join(directory, f'{mode}_pin.sdc'), 'w') as out:
        out.write(head + '\n'.join(pin_parts) + '\n')
    # The chip of timing views with the same clock chains: the derates that
    # name the SRAM's cell have no object there, as in the harness.
    view_common = [line for line in next(iter(shared.values()))[1] if not DROPPED.search(line)]
    with open(os.path.join(directory, f'{mode}_views.sdc'), 'w') as out:
        out.write(head + '\n'.join(view_common + view_parts) + '\n')
    # Each grade alone: its hand-off constraints with the same registers.
    for grade, folder in sorted({by_master[master] for _, master in instances}):
        path = os.path.join(folder, f'{mode}.sdc')
        text = open(path).read()
        clocks = set(re.findall(r'create_clock -name (\S+)', text))
        for corner in corners:
            where = signoff.format(grade=grade, mode=mode, corner=corner)
            references = read_references(where)
            lines = [at_reference(line, clocks, '', '', references, where) for line in text.splitlines()]
            with open(os.path.join(directory, f'alone_{grade}_{mode}_{corner}.sdc'), 'w') as out:
                out.write(head + '\n'.join(lines) + '\n')


def chip(args):
    handoffs = masters(parse_pairs(args.handoff, 'hand-off'))
    instances = parse_pairs(args.instance, 'instance')
    by_master = {name: (grade, folder) for grade, (folder, name) in handoffs.items()}
    for instance, master in instances:
        if master not in by_master:
            raise Unreadable(f'the instance {instance} wants the master {master}, which no hand-off gives')
    os.makedirs(args.out, exist_ok=True)
    listing = write_chip(instances, by_master, args.top, os.path.join(args.out, 'chip.v'))
    crossing, unwired = write_top_spef(instances, by_master, args.top, os.path.join(args.out, 'top.spef'),
                                       os.path.join(args.out, 'top_chains.spef'))
    print(f'flat timing: {crossing} nets cross an instance\'s edge; {len(unwired)} inputs have no wire in their '
          f'block\'s extraction' + (f', as {", ".join(unwired[:3])}' if unwired else ''))
    for mode in args.modes:
        write_constraints(instances, by_master, mode, args.corners, args.signoff, args.out)
    with open(os.path.join(args.out, 'instances.txt'), 'w') as out:
        out.write('\n'.join(listing) + '\n')
    print(f'flat timing: chip, top SPEF and constraints of {", ".join(args.modes)} in {args.out} for '
          + ', '.join(f'{instance} ({master})' for instance, master in instances))
    return True


# REPORT
# Every session's reports are read whole; a missing file, a missing section
# or a line that cannot be read fails the run.

SIDES = {'max': 'setup', 'min': 'hold'}


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')


def read_listing(path):
    listing = []
    for line in read_lines(path):
        words = line.split()
        if len(words) < 5:
            raise Unreadable(f'{path}: cannot read {line!r}')
        listing.append({'instance': words[0], 'master': words[1], 'grade': words[2], 'cells': int(words[3]),
                        'clocks': words[4:]})
    if not listing:
        raise Unreadable(f'{path} lists no instance')
    return listing


def read_ends(path):
    """{(side, endpoint): (slack_ps, startpoint)}, the worst path to each endpoint."""
    ends, complete = {}, False
    for line in read_lines(path):
        words = line.split()
        if words == ['complete']:
            complete = True
        elif len(words) == 5 and words[0] == 'end' and words[1] in SIDES:
            key = (words[1], words[3])
            slack = float(words[2])
            if key not in ends or slack < ends[key][0]:
                ends[key] = (slack, words[4])
        else:
            raise Unreadable(f'{path}: cannot read {line!r}')
    if not complete:
        raise Unreadable(f'{path} ends before its last line')
    if not any(side == 'max' for side, _ in ends) or not any(side == 'min' for side, _ in ends):
        raise Unreadable(f'{path} lacks the setup or the hold endpoints')
    return ends


def read_signoff(path):
    """Sign-off's worst path to each endpoint from its timing facts, in ps."""
    ends = {}
    for line in read_lines(path):
        fields = line.split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) != 7 or fields[1] not in SIDES:
            raise Unreadable(f'{path}: cannot read {line!r}')
        key = (fields[1], fields[5])
        slack = float(fields[4]) * 1000.0
        if key not in ends or slack < ends[key][0]:
            ends[key] = (slack, fields[6])
    if not ends:
        raise Unreadable(f'{path} holds no slack')
    return ends


def is_port(name):
    return '/' not in name


def classify(ends, instance):
    """The worst setup and hold slack of an instance's paths inside it, from
    its input ports and to its output ports, with the endpoint of each.
    instance None reads a block alone or sign-off's facts."""
    worst = {}
    for (side, endpoint), (slack, startpoint) in ends.items():
        if instance is not None:
            mine = endpoint.startswith(f'{instance}/') or endpoint.startswith(f'{instance}_')
            if not mine:
                continue
        if is_port(endpoint):
            kind = 'output'
        elif is_port(startpoint):
            kind = 'input'
        else:
            kind = 'inside'
        key = (kind, SIDES[side])
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint)
    return worst


def read_ports(path):
    slacks = {}
    lines = read_lines(path)
    if not lines or lines[0].split()[:4] != ['port', 'direction', 'side', 'slack_ps']:
        raise Unreadable(f'{path} is not a port slack report')
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[2] not in SIDES:
            raise Unreadable(f'{path}: cannot read {line!r}')
        slacks[(words[0], words[1], words[2])] = None if words[3] == '-' else float(words[3])
    return slacks


def check_session(prefix, listing, chip):
    """The link, parasitics, constraints and slack checks of one session."""
    failures, notes = [], []
    cells = {}
    for line in read_lines(prefix + '.cells'):
        words = line.split()
        if len(words) != 3 or words[0] != 'instance':
            raise Unreadable(f'{prefix}.cells: cannot read {line!r}')
        cells[words[1]] = int(words[2])
    if chip:
        for entry in listing:
            have = cells.get(entry['instance'])
            if have != entry['cells']:
                failures.append(f'{entry["instance"]} links {have} cells, its hand-off netlist holds {entry["cells"]}')
        top = cells.get('-', 0)
        want = TOP_STAGES * sum(len(entry['clocks']) for entry in listing)
        if top != want:
            failures.append(f'the top holds {top} cells of its own, its clock chains {want}')
    else:
        if set(cells) != {'-'}:
            failures.append(f'a block alone shows instances {sorted(set(cells) - {"-"})} below it')
    found, counts, bad = {}, {}, []
    for line in read_lines(prefix + '.parasitics'):
        words = line.split()
        if len(words) == 3 and words[0] == 'found':
            found[words[1]] = int(words[2])
        elif len(words) == 5 and words[0] == 'driver':
            if words[3] == 'open' or (words[3] == 'loads' and words[4] == '0'):
                counts[words[1]] = counts.get(words[1], 0) + 1
            else:
                bad.append(f'{words[2]} ({words[1]}, {words[3]} {words[4]})')
        else:
            raise Unreadable(f'{prefix}.parasitics: cannot read {line!r}')
    if set(found) != {'unannotated', 'partially_unannotated'}:
        raise Unreadable(f'{prefix}.parasitics lacks the annotation counts')
    listed = sum(counts.values()) + len(bad)
    if listed != sum(found.values()):
        raise Unreadable(f'{prefix}.parasitics lists {listed} drivers for {sum(found.values())} found')
    if bad:
        failures.append(f'{len(bad)} drivers of wires with loads have no parasitics, as {", ".join(bad[:5])}')
    notes.append(f'{sum(counts.values())} drivers without parasitics drive no load (open outputs of spares, '
                 f'unread outputs)')
    endpoints, count, others = 0, None, []
    for line in read_lines(prefix + '.unconstrained'):
        words = line.split()
        if len(words) == 2 and words[0] == 'found':
            count = int(words[1])
        elif words and words[0] == 'message':
            notes.append('the constraint check also said: ' + ' '.join(words[1:]))
        elif len(words) == 5 and words[0] == 'endpoint':
            endpoints += 1
            if words[2:] != ['port', 'input', '0']:
                others.append(words[1])
        else:
            raise Unreadable(f'{prefix}.unconstrained: cannot read {line!r}')
    if count is None or count != endpoints:
        raise Unreadable(f'{prefix}.unconstrained lists {endpoints} endpoints for {count} found')
    if others:
        failures.append(f'{len(others)} unconstrained endpoints, as {", ".join(others[:5])}')
    notes.append(f'{endpoints} unconstrained endpoints, {endpoints - len(others)} of them inputs that no cell reads')
    ends = read_ends(prefix + '.ends')
    negative = sorted((slack, side, endpoint) for (side, endpoint), (slack, _) in ends.items() if slack < 0)
    if negative:
        failures.append(f'{len(negative)} endpoints with negative slack, as '
                        + ', '.join(f'{endpoint} {SIDES[side]} {slack:.2f} ps' for slack, side, endpoint in negative[:5]))
    ports = read_ports(prefix + '.ports')
    negative = sorted((slack, port, side) for (port, _, side), slack in ports.items() if slack is not None and slack < 0)
    if negative:
        failures.append(f'{len(negative)} port paths with negative slack, as '
                        + ', '.join(f'{port} {SIDES[side]} {slack:.2f} ps' for slack, port, side in negative[:5]))
    notes.append(f'{len(ends)} endpoints, {sum(1 for v in ports.values() if v is not None)} port figures')
    return failures, notes, ends, ports


def read_clocks(path):
    entries = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 5 and words[0] == 'entry':
            entries[words[1]] = tuple(None if w == '-' else float(w) for w in words[2:])
        elif not (len(words) == 4 and words[0] == 'clock'):
            raise Unreadable(f'{path}: cannot read {line!r}')
    return entries


def read_traced(path):
    paths, complete = {}, False
    for line in read_lines(path):
        words = line.split()
        if words == ['complete']:
            complete = True
        elif len(words) == 7 and words[0] == 'path':
            paths[(words[1], words[2])] = [None if w in ('-', 'none') else float(w) for w in words[3:]]
        else:
            raise Unreadable(f'{path}: cannot read {line!r}')
    if not complete:
        raise Unreadable(f'{path} ends before its last line')
    return paths


def pairs(args):
    listing = read_listing(args.listing)
    instances = [entry['instance'] for entry in listing if entry['grade'] == args.grade]
    traced = read_traced(args.traced)
    found = []
    for endpoint, startpoint in traced:
        for instance in instances:
            if endpoint.startswith(instance + '/') and startpoint.startswith(instance + '/'):
                pair = (endpoint[len(instance) + 1:], startpoint[len(instance) + 1:])
                if pair not in found:
                    found.append(pair)
    with open(args.out, 'w') as out:
        out.write(''.join(f'{endpoint} {startpoint}\n' for endpoint, startpoint in found))
    return bool(found)


def fmt(value, digits=2):
    return '-' if value is None else f'{value:.{digits}f}'


def report(args):
    listing = read_listing(os.path.join(args.dir, 'instances.txt'))
    grades = sorted({entry['grade'] for entry in listing})
    ok, out = True, []

    def say(line=''):
        out.append(line)
        print(line, flush=True)

    say('FLAT TIMING OF THE CHIP HARNESS')
    say(f'made by make flat-timing (scripts/flat_timing.py report) from the sessions in {args.dir}')
    say(f'instances: ' + ', '.join(f'{e["instance"]} ({e["master"]}, {e["grade"]})' for e in listing))
    say('slacks in ps; "alone" is the hand-off netlist and SPEF of the grade timed alone with its own '
        'constraints in the same tool')
    say()
    sessions = {}
    say('CHECKS')
    for mode in args.modes:
        for corner in args.corners:
            runs = [(f'chip_{mode}_{corner}', True)] + [(f'alone_{grade}_{mode}_{corner}', False) for grade in grades]
            for name, chip in runs:
                failures, notes, ends, ports = check_session(os.path.join(args.dir, name), listing, chip)
                sessions[name] = (ends, ports)
                ok &= not failures
                for failure in failures:
                    say(f'FAIL {name}: {failure}')
                say(f'{"PASS" if not failures else "FAIL"} {name}: ' + '; '.join(notes))
    say()

    say('CLOCK ENTRY: arrival early and late, and slew, at the last buffer of the top\'s chain and at each block\'s '
        'first clock buffer (chip), or at the block\'s first clock buffer (alone)')
    for corner in args.corners:
        entries = read_clocks(os.path.join(args.dir, f'chip_{args.modes[0]}_{corner}.clocks'))
        for grade in grades:
            entries.update({f'alone {grade}: {k}': v for k, v in
                            read_clocks(os.path.join(args.dir, f'alone_{grade}_{args.modes[0]}_{corner}.clocks')).items()})
        for name, (early, late, slew) in sorted(entries.items()):
            say(f'  {corner} {name:44s} {fmt(early):>8s} {fmt(late):>8s}  slew {fmt(slew)}')
    say()

    signoff = {}
    for grade in grades:
        for mode in args.modes:
            for corner in args.corners:
                signoff[(grade, mode, corner)] = classify(
                    read_signoff(args.signoff.format(grade=grade, mode=mode, corner=corner)), None)

    for kinds, title in ((('inside',), 'PATHS INSIDE EACH INSTANCE'), (('input', 'output'), 'PORT PATHS, budgets '
                          'from sign-off\'s reference register of each clock, in every run')):
        say(title)
        say(f'  {"instance":8s} {"mode":5s} {"corner":6s} {"paths":7s} {"check":5s} {"sign-off":>9s} {"alone":>9s} '
            f'{"flat":>9s} {"flat-so":>8s} {"flat-al":>8s}  endpoint in the flat run')
        for entry in listing:
            for mode in args.modes:
                for corner in args.corners:
                    flat = classify(sessions[f'chip_{mode}_{corner}'][0], entry['instance'])
                    alone = classify(sessions[f'alone_{entry["grade"]}_{mode}_{corner}'][0], None)
                    so = signoff[(entry['grade'], mode, corner)]
                    for kind in kinds:
                        for check in ('setup', 'hold'):
                            key = (kind, check)
                            if key not in flat or key not in alone or key not in so:
                                raise Unreadable(f'{entry["instance"]} {mode} {corner}: no {kind} {check} figure '
                                                 f'in the flat run, alone or in sign-off')
                            f, a, o = flat[key][0], alone[key][0], so[key][0]
                            say(f'  {entry["instance"]:8s} {mode:5s} {corner:6s} {kind:7s} {check:5s} {o:9.2f} '
                                f'{a:9.2f} {f:9.2f} {f - o:8.2f} {f - a:8.2f}  {flat[key][1]}')
        say()

    say('PORT PATHS AGAINST THE VIEWS, func, budgets from the arrival at each instance\'s clock pin, as in the '
        'views-based harness. "harness": the harness, each clock port driven by the budgets\' buffer; "chain": the '
        'timing views behind the same clock chains as the flat run; "flat": the flat run. chain-harness is the '
        'top\'s share of a difference, flat-chain the views\' own. Negative hold is by construction: the registers '
        'are clocked one insertion after the pin')
    say(f'  {"instance":8s} {"corner":6s} {"ports":7s} {"check":5s} {"harness":>9s} {"chain":>9s} {"flat":>9s} '
        f'{"chain-h":>8s} {"flat-ch":>8s}  largest flat-chain port by port')
    flat_only = set()
    for corner in args.corners:
        views = read_ports(args.views.format(corner=corner))
        chained = read_ports(os.path.join(args.dir, f'views_func_{corner}.pin.ports'))
        pin = read_ports(os.path.join(args.dir, f'chip_func_{corner}.pin.ports'))
        for entry in listing:
            prefix = entry['instance'] + '_'
            for direction in ('input', 'output'):
                for side, check in SIDES.items():
                    keys = [k for k in pin if k[0].startswith(prefix) and k[1] == direction and k[2] == side]
                    found = [(views.get(k), chained.get(k), pin[k], k[0]) for k in keys]
                    for v, c, p, port in found:
                        if (v is None) != (c is None):
                            raise Unreadable(f'{port} {corner}: timed in one chip of views only')
                        if v is not None and p is None:
                            raise Unreadable(f'{port} {corner}: the views time it, the flat run does not')
                        if v is None and p is not None:
                            # The views have no arc for rst_pix_n, whose bound ignores the clock.
                            flat_only.add(port)
                    timed = [(v, c, p, port) for v, c, p, port in found if v is not None]
                    if not timed:
                        raise Unreadable(f'{entry["instance"]} {corner}: no {direction} {check} port figure')
                    wv, wc, wp = (min(t[i] for t in timed) for i in range(3))
                    big = max(timed, key=lambda t: abs(t[2] - t[1]))
                    say(f'  {entry["instance"]:8s} {corner:6s} {direction:7s} {check:5s} {wv:9.2f} {wc:9.2f} {wp:9.2f} '
                        f'{wc - wv:8.2f} {wp - wc:8.2f}  {big[3]} {big[2] - big[1]:+.2f}')
    say(f'  timed flat only, since the views have no arc for them: {", ".join(sorted(flat_only)) or "none"}')
    say()

    say('TRACED HOLD PATHS AT FF: the worst hold paths inside each instance in the flat run, timed again alone. '
        'Launch: early clock arrival at the startpoint\'s register; capture: late arrival at the endpoint\'s; '
        'CRPR: the reconvergence credit')
    for mode in args.modes:
        flat = read_traced(os.path.join(args.dir, f'chip_{mode}_FF.traced'))
        alone = {}
        for grade in grades:
            alone[grade] = read_traced(os.path.join(args.dir, f'alone_{grade}_{mode}_FF.traced'))
        for entry in listing:
            instance = entry['instance']
            rows = [(pair, values) for pair, values in flat.items() if pair[0].startswith(instance + '/')]
            if not rows:
                raise Unreadable(f'{mode} FF: no traced path inside {instance}')
            say(f'  {instance} {mode}: slack flat/alone, launch flat/alone, capture flat/alone, CRPR flat/alone')
            deltas = []
            for (endpoint, startpoint), values in sorted(rows, key=lambda r: r[1][0]):
                key = (endpoint[len(instance) + 1:], startpoint[len(instance) + 1:])
                other = alone[entry['grade']].get(key)
                if other is None or None in other or None in values:
                    raise Unreadable(f'{mode} FF: the path to {endpoint} is not timed in both runs')
                deltas.append([a - b for a, b in zip(values, other)])
                say(f'    {key[0][:70]:70s} {values[0]:7.2f} {other[0]:7.2f}  {values[1]:7.2f} {other[1]:7.2f}  '
                    f'{values[2]:7.2f} {other[2]:7.2f}  {values[3]:7.2f} {other[3]:7.2f}')
            names = ('slack', 'launch', 'capture', 'CRPR')
            say(f'    {instance} {mode}: flat minus alone, smallest to largest: ' + ', '.join(
                f'{name} {min(d[i] for d in deltas):+.2f} to {max(d[i] for d in deltas):+.2f}'
                for i, name in enumerate(names)))
    say()
    say(f'{"PASS" if ok else "FAIL"} flat timing: {len(sessions)} sessions, ' +
        ('every check passed' if ok else 'see the FAIL lines above'))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    return ok


def main():
    parser = argparse.ArgumentParser(description='Flat timing of the chip harness.')
    commands = parser.add_subparsers(dest='command', required=True)
    make = commands.add_parser('chip')
    make.add_argument('--handoff', nargs='+', required=True, metavar='GRADE=FOLDER')
    make.add_argument('--instance', nargs='+', required=True, metavar='NAME=MASTER')
    make.add_argument('--top', required=True)
    make.add_argument('--modes', nargs='+', required=True)
    make.add_argument('--corners', nargs='+', required=True)
    make.add_argument('--signoff', required=True, help='sign-off timing facts, with {grade}, {mode} and {corner}')
    make.add_argument('--out', required=True)
    chosen = commands.add_parser('pairs')
    chosen.add_argument('--listing', required=True)
    chosen.add_argument('--traced', required=True)
    chosen.add_argument('--grade', required=True)
    chosen.add_argument('--out', required=True)
    reported = commands.add_parser('report')
    reported.add_argument('--dir', required=True)
    reported.add_argument('--modes', nargs='+', required=True)
    reported.add_argument('--corners', nargs='+', required=True)
    reported.add_argument('--signoff', required=True, help='sign-off timing facts, with {grade}, {mode} and {corner}')
    reported.add_argument('--views', required=True, help='views-based harness port report, with {corner}')
    reported.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        result = {'chip': chip, 'pairs': pairs, 'report': report}[args.command](args)
    except (Unreadable, OSError, ValueError) as error:
        print(f'FAIL flat timing: {error}')
        return 1
    return 0 if result else 1


if __name__ == '__main__':
    sys.exit(main())
