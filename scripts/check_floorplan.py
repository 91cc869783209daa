#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# West-to-east pin order; buses run from bit 0 upwards.
PIN_ORDER = [
    ('input', ['pix_in_data0', 'pix_in_data1', 'pix_in_valid', 'pix_in_sof', 'pix_in_eol',
               'clk_pix', 'rst_pix_n']),
    ('output', ['pix_out_data0', 'pix_out_data1', 'pix_out_valid', 'pix_out_sof', 'pix_out_eol']),
    ('scan', ['scan_en', 'scan_mode', 'scan_in', 'scan_out']),
    ('fabric', ['clk_fab', 'rst_fab_n']),
    ('ahb', ['ahb_hsel', 'ahb_haddr', 'ahb_htrans', 'ahb_hwrite', 'ahb_hsize', 'ahb_hwdata',
             'ahb_hready', 'ahb_hreadyout', 'ahb_hrdata', 'ahb_hresp']),
]
CLOCKS = ('clk_pix', 'clk_fab')
ORIENTATIONS = {'N': 'R0', 'S': 'R180', 'W': 'R90', 'E': 'R270', 'FN': 'MY', 'FS': 'MX', 'FW': 'MXR90', 'FE': 'MYR90'}
ALLOWED_MACRO_ORIENTATIONS = ('R0', 'MY')
METALS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
TOP_SIGNAL_LAYER = 'M7'


# READERS

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$', line)
        if match and '$(' not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Cell sizes, classes and signal pin directions from LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': (0.0, 0.0), 'class': '', 'pins': {}, 'pin_use': {}}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                macros[name]['pins'][pin] = words[1]
            elif words[0] == 'USE' and pin is not None:
                macros[name]['pin_use'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return macros


def section(text, name):
    match = re.search(r'^%s \d+ ;(.*?)^END %s' % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError(f'the DEF has no {name} section')
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]

    rows = []
    for match in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    for entry in section(text, 'COMPONENTS').split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = {'master': master, 'x': int(x) / units, 'y': int(y) / units,
                                'orientation': orientation}
        else:
            match = re.search(r'-\s+(\S+)\s+(\S+)', entry)
            if match:
                components[match.group(1)] = {'master': match.group(2), 'x': None, 'y': None,
                                              'orientation': None}

    pins = {}
    for entry in section(text, 'PINS').split(';'):
        name = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r'\+ PORT', entry):
            origin = re.search(r'\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', port)
            for layer, x0, y0, x1, y1 in re.findall(
                    r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', port):
                ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
                shapes.append((layer, (ox + int(x0)) / units, (oy + int(y0)) / units,
                               (ox + int(x1)) / units, (oy + int(y1)) / units))
        use = re.search(r'\+\s+USE\s+(\S+)', entry)
        pins[name.group(1)] = {'net': name.group(2), 'shapes': shapes,
                               'use': use.group(1) if use else 'SIGNAL'}

    nets = {}
    for entry in section(text, 'NETS').split(';'):
        name = re.match(r'\s*-\s+(\S+)', entry)
        if name:
            nets[name.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)

    special_layers = set(re.findall(r'(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(M\d)\b',
                                    section(text, 'SPECIALNETS')))
    wire_layers = set(re.findall(r'(?:NEW|ROUTED|FIXED|COVER|NOSHIELD)\s+(M\d)\b', section(text, 'NETS')))
    return {'units': units, 'die': die, 'rows': rows, 'components': components, 'pins': pins,
            'nets': nets, 'special_layers': special_layers, 'wire_layers': wire_layers}


# GEOMETRY

def box(component, lefs):
    width, height = lefs[component['master']]['size']
    if component['orientation'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f'{"PASS" if passed else "FAIL"}  {name:18s} {detail}')
        if not passed:
            self.failed += 1


def core_box(design):
    rows = design['rows']
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_outline(design, settings, report):
    x0, y0, x1, y1 = design['die']
    width, height = x1 - x0, y1 - y0
    aspect = float(settings['FLOORPLAN_ASPECT'])
    report.check('outline', width > height and abs(width / height - aspect) <= 0.01 * aspect,
                 f'die {width:.3f} x {height:.3f} um, {width / height:.3f}:1, long edge south')


def check_utilization(design, lefs, core, settings, report):
    # Spare cells are judged apart, because the target was planned before
    # they were added and they are a fixed overhead of the grid.
    prefix = settings['SPARE_PREFIX']
    area = 0.0
    spare_area = 0.0
    spares = 0
    for name, component in design['components'].items():
        lef = lefs[component['master']]
        if lef['class'].startswith('CORE SPACER') or 'DECAP' in component['master'] or \
                'FILL' in component['master']:
            continue
        if name.startswith(prefix):
            spares += 1
            spare_area += lef['size'][0] * lef['size'][1]
        else:
            area += lef['size'][0] * lef['size'][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    with_spares = (area + spare_area) / core_area
    target = float(settings['FLOORPLAN_UTILIZATION'])
    report.check('utilization', utilization <= target,
                 f'{100 * utilization:.2f} % of the core (cells, taps and SRAMs without spares), '
                 f'target {100 * target:.0f} %; {spares} spare cells ({prefix}*) of {spare_area:.1f} um2 '
                 f'bring it to {100 * with_spares:.2f} %')


def check_macros(design, lefs, core, settings, report):
    macros = {name: c for name, c in design['components'].items()
              if lefs[c['master']]['class'].startswith('BLOCK')}
    if not macros:
        report.check('macros', False, 'no macro found')
        return macros
    halo = float(settings['MACRO_HALO'])
    channel_min = float(settings['MACRO_CHANNEL_MIN'])
    row_min = float(settings['MACRO_ROW_MIN_WIDTH'])
    boxes = {name: box(c, lefs) for name, c in macros.items()}

    wrong = [f'{n} {ORIENTATIONS[c["orientation"]]}' for n, c in macros.items()
             if ORIENTATIONS[c['orientation']] not in ALLOWED_MACRO_ORIENTATIONS]
    report.check('macro orientation', not wrong,
                 'all R0 or MY' if not wrong else 'not R0 or MY: ' + ', '.join(sorted(wrong)))

    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    overlaps = [f'{a} and {b}' for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    south = [n for n, b in boxes.items() if (b[1] + b[3]) / 2 < (core[1] + core[3]) / 2]
    report.check('macro placement', not outside and not overlaps and not south,
                 f'{len(macros)} inside the core, apart, in its north half' if not (outside or overlaps or south)
                 else f'outside {outside}, overlapping {overlaps}, south {south}')

    # The pin edge of each macro (west in R0, east in MY) must face at least
    # MACRO_CHANNEL_MIN of free core before the next macro or the core edge.
    narrow = []
    for name, b in boxes.items():
        facing_east = macros[name]['orientation'] == 'FN'
        limit = core[2] if facing_east else core[0]
        for other, o in boxes.items():
            if other == name or o[1] >= b[3] - 1e-6 or o[3] <= b[1] + 1e-6:
                continue
            if facing_east and o[0] >= b[2] - 1e-6:
                limit = min(limit, o[0])
            if not facing_east and o[2] <= b[0] + 1e-6:
                limit = max(limit, o[2])
        channel = limit - b[2] if facing_east else b[0] - limit
        if channel < channel_min:
            narrow.append(f'{name} {channel:.1f} um')
    report.check('pin channels', not narrow,
                 f'every pin edge faces {channel_min:g} um or more' if not narrow else 'narrow: ' + ', '.join(narrow))

    # Gaps beside a macro are either closed (flush) or wide enough for rows
    # that can hold taps.
    short = []
    for name, b in boxes.items():
        edges = [core[0], core[2]] + [e for o, ob in boxes.items() if o != name
                                      and ob[1] < b[3] - 1e-6 and ob[3] > b[1] + 1e-6 for e in (ob[0], ob[2])]
        west = max([e for e in edges if e <= b[0] + 1e-6], default=core[0])
        east = min([e for e in edges if e >= b[2] - 1e-6], default=core[2])
        for gap in (b[0] - west, east - b[2]):
            if 0.5 < gap < row_min + 2 * halo:
                short.append(f'{name} {gap:.2f} um')
    report.check('macro gaps', not short,
                 'flush or wide enough for tapped rows' if not short else 'short rows beside: ' + ', '.join(short))

    # Keep-outs: no row and no cell within the halo of a macro.
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    in_rows = [r for r in design['rows'] if any(overlap((r[0], r[1], r[0] + r[2], r[1] + 0.27), k) for k in keepouts)]
    in_cells = [n for n, c in design['components'].items()
                if n not in macros and c['x'] is not None and any(overlap(box(c, lefs), k) for k in keepouts)]
    short_rows = [r for r in design['rows'] if r[2] < row_min - 1e-6]
    report.check('keep-outs', not in_rows and not in_cells and not short_rows,
                 f'no row or cell within {halo:g} um of a macro, no row under {row_min:g} um'
                 if not (in_rows or in_cells or short_rows)
                 else f'{len(in_rows)} rows and {len(in_cells)} cells in halos, {len(short_rows)} short rows')
    return boxes


def expand_order(pins):
    bits = {}
    for name in pins:
        match = re.match(r'^(.*)\[(\d+)\]$', name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        bits.setdefault(stem, []).append((bit, name))
    groups = []
    for label, stems in PIN_ORDER:
        names = []
        for stem in stems:
            names += [name for _, name in sorted(bits.pop(stem, []))]
        groups.append((label, names))
    return groups, bits


def check_pins(design, core, macro_boxes, settings, report):
    signal_pins = {n: p for n, p in design['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    layer = settings['PIN_LAYER']
    die_y0 = design['die'][1]
    place = {}
    wrong = []
    for name, pin in signal_pins.items():
        shapes = [s for s in pin['shapes']]
        if len(shapes) != 1 or shapes[0][0] != layer or abs(shapes[0][2] - die_y0) > 1e-6:
            wrong.append(name)
            continue
        place[name] = (shapes[0][1] + shapes[0][3]) / 2
    report.check('pin sides', not wrong,
                 f'{len(signal_pins)} pins on the south edge on {layer}' if not wrong
                 else f'{len(wrong)} pins off the south edge or off {layer}: ' + ', '.join(sorted(wrong)[:5]))

    groups, left = expand_order(signal_pins)
    order = [name for _, names in groups for name in names]
    placed_order = sorted(place, key=place.get)
    report.check('pin order', not left and order == placed_order,
                 'west to east as specified' if not left and order == placed_order
                 else f'unlisted ports {sorted(left)}' if left
                 else 'first difference at ' + next(f'{a} (found {b})' for a, b in zip(order, placed_order) if a != b))

    if wrong or left:
        return
    pitch = min(b - a for a, b in zip(sorted(place.values()), sorted(place.values())[1:]))
    rgb = sorted({e for name, b in macro_boxes.items() if 'rgb_mem' in name for e in (b[0], b[2])})
    channel_centre = (rgb[1] + rgb[2]) / 2 if len(rgb) >= 4 else None
    outputs = [place[n] for n in dict(groups)['output']]
    output_centre = (min(outputs) + max(outputs)) / 2
    first = min(place.values())
    last = max(place.values())
    ends = first - core[0] <= 4 * pitch and core[2] - last <= 4 * pitch
    centred = channel_centre is not None and abs(output_centre - channel_centre) <= 2.0
    report.check('pin groups', ends and centred,
                 f'inputs from {first:.2f} um, AHB to {last:.2f} um, outputs centred at {output_centre:.2f} um '
                 f'under the RGB channel at {channel_centre if channel_centre is None else round(channel_centre, 2)} um')


def check_layers(design, settings, report):
    low, high = settings['ROUTING_LAYERS'].split('-')
    clock_low, clock_high = settings['CLOCK_ROUTING_LAYERS'].split('-')
    top = METALS.index(TOP_SIGNAL_LAYER)
    settings_ok = all(METALS.index(layer) <= top for layer in (low, high, clock_low, clock_high))
    pin_layers = {s[0] for p in design['pins'].values() for s in p['shapes']}
    used = design['special_layers'] | design['wire_layers'] | pin_layers
    over = sorted(layer for layer in used if layer in METALS and METALS.index(layer) > top)
    report.check('routing layers', settings_ok and not over,
                 f'signals {low}-{high}, clocks {clock_low}-{clock_high}, layout on {", ".join(sorted(used))}'
                 if settings_ok and not over else f'settings {low}-{high}, {clock_low}-{clock_high}; above {TOP_SIGNAL_LAYER}: {over}')


def clock_of(net, design, lefs, drivers, seen=0):
    """The clock port that a clock net comes from, through buffers, inverters and clock gates."""
    while seen < 64:
        for inst, pin in design['nets'].get(net, []):
            if inst == 'PIN':
                return pin if pin in CLOCKS else None
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, _ = driver
        master = lefs[design['components'][inst]['master']]
        inputs = [p for p, d in master['pins'].items()
                  if d == 'INPUT' and master['pin_use'].get(p, 'SIGNAL') in ('SIGNAL', 'CLOCK')]
        follow = 'CLK' if 'CLK' in inputs else inputs[0] if len(inputs) == 1 else None
        if follow is None:
            return None
        net = design['pin_nets'].get((inst, follow))
        seen += 1
    return None


def check_chains(design, lefs, settings, report):
    pin_nets = {}
    drivers = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            if inst == 'PIN':
                continue
            pin_nets[(inst, pin)] = net
            master = lefs[design['components'][inst]['master']]
            if master['pins'].get(pin) == 'OUTPUT':
                drivers[net] = (inst, pin)
    design['pin_nets'] = pin_nets
    design['drivers'] = drivers
    loads = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            if inst != 'PIN' and pin == 'SI':
                loads.setdefault(net, []).append(inst)

    scan_flops = {inst for (inst, pin) in pin_nets if pin == 'SI'}
    port_nets = {}
    for name, pin in design['pins'].items():
        port_nets[name] = pin['net']

    def single_stage(inst):
        master = lefs[design['components'][inst]['master']]
        signals = [p for p in master['pins'] if master['pin_use'].get(p, 'SIGNAL') == 'SIGNAL']
        return sorted(master['pins'][p] for p in signals) == ['INPUT', 'OUTPUT']

    # The next scan input or the chain's end, from a net, through any buffers
    # and inverters that placement repair put between two flops.
    def next_hop(net, end_net):
        frontier = [net]
        found = []
        for _ in range(8):
            following = []
            for current in frontier:
                if current == end_net:
                    found.append(None)
                found += loads.get(current, [])
                for inst, pin in design['nets'].get(current, []):
                    if inst != 'PIN' and inst not in scan_flops and single_stage(inst):
                        master = lefs[design['components'][inst]['master']]
                        output = next(p for p, d in master['pins'].items() if d == 'OUTPUT')
                        if master['pins'].get(pin) == 'INPUT' and (inst, output) in pin_nets:
                            following.append(pin_nets[(inst, output)])
            if found or not following:
                break
            frontier = following
        return found

    chains = []
    broken = []
    for index in range(int(settings['SCAN_CHAINS_PIX']) + int(settings['SCAN_CHAINS_FAB'])):
        net = port_nets.get(f'scan_in[{index}]')
        end_net = port_nets.get(f'scan_out[{index}]')
        flops = []
        complete = False
        while net is not None and len(flops) <= len(scan_flops):
            hops = next_hop(net, end_net)
            if hops == [None]:
                complete = True
                break
            if len(hops) != 1 or hops[0] is None:
                break
            flops.append(hops[0])
            net = pin_nets.get((hops[0], 'QN'))
        if not complete or not flops:
            broken.append(index)
        chains.append(flops)
    report.check('chain count', not broken,
                 f'{len(chains)} chains from scan_in to scan_out' if not broken else f'chains {broken} are broken')
    if broken:
        return

    domains = {}
    for flop in scan_flops:
        domains[flop] = clock_of(pin_nets.get((flop, 'CLK')), design, lefs, drivers)
    crossing = [i for i, flops in enumerate(chains) if len({domains[f] for f in flops}) != 1]
    unclocked = sorted(f for f in scan_flops if domains[f] is None)
    chained = [f for flops in chains for f in flops]
    missing = scan_flops - set(chained)
    twice = len(chained) - len(set(chained))
    spares = sum(1 for flop in scan_flops if flop.startswith(settings['SPARE_PREFIX']))
    report.check('chain domains', not crossing and not unclocked and not missing and not twice,
                 f'{len(chained)} scan flops, each in one chain of one clock, {spares or "none"} of them spare flops'
                 if not (crossing or unclocked or missing or twice)
                 else f'crossing {crossing}, unclocked {unclocked[:3]}, unchained {len(missing)}, repeated {twice}')
    if crossing or unclocked:
        return

    pixel = [len(f) for f in chains if domains[f[0]] == 'clk_pix']
    fabric = [len(f) for f in chains if domains[f[0]] == 'clk_fab']
    fabric_flops = sum(1 for d in domains.values() if d == 'clk_fab')
    balance = float(settings['SCAN_BALANCE'])
    balanced = len(pixel) == int(settings['SCAN_CHAINS_PIX']) and (max(pixel) - min(pixel)) <= balance * max(pixel)
    whole = len(fabric) == int(settings['SCAN_CHAINS_FAB']) and sum(fabric) == fabric_flops
    report.check('chain balance', balanced and whole,
                 f'{len(pixel)} clk_pix chains of {min(pixel)} to {max(pixel)} flops, '
                 f'{len(fabric)} clk_fab chain of {sum(fabric)} of its {fabric_flops} flops')

    ends = [i for i, flops in enumerate(chains) if re.search(r'sync_stage1', flops[-1])]
    report.check('chain ends', not ends,
                 'no chain ends on a synchronizer first stage' if not ends else f'chains {ends} do')


def check_spare_flops(design, lefs, settings, report):
    # A spare flop has no scan input, so it is in no chain, and its clock is
    # clk_pix, so that the clock tree takes it as a sink.
    prefix = settings['SPARE_PREFIX']
    flops = sorted(n for n, c in design['components'].items()
                   if n.startswith(prefix) and re.match(r'(DFF|SDF)', c['master']))
    scanned = [n for n in flops if (n, 'SI') in design['pin_nets']]
    unclocked = [n for n in flops
                 if clock_of(design['pin_nets'].get((n, 'CLK')), design, lefs, design['drivers']) != 'clk_pix']
    if not flops:
        report.check('spare flops', False, f'no spare flop ({prefix}*) in the DEF')
        return
    faults = []
    if scanned:
        faults.append(f'{len(scanned)} in a chain ({", ".join(scanned[:3])})')
    if unclocked:
        faults.append(f'{len(unclocked)} not clocked from clk_pix ({", ".join(unclocked[:3])})')
    report.check('spare flops', not faults,
                 f'{len(flops)} spare flops, none in a chain, each clocked from clk_pix' if not faults
                 else f'of {len(flops)} spare flops, ' + ' and '.join(faults))


def power_sources(toml_path):
    """The [power] sources of a sign-off configuration or of the files it includes."""
    config = tomllib.load(open(toml_path, 'rb'))
    sources = dict(config.get('power', {}).get('sources', {}))
    included = config.get('include', [])
    for path in [included] if isinstance(included, str) else included:
        sources.update(power_sources(path))
    return sources


def check_sources(design, toml_path, settings, report):
    sources = power_sources(toml_path)
    rectangles = {}
    for pin in design['pins'].values():
        if pin['use'] in ('POWER', 'GROUND'):
            rectangles.setdefault(pin['net'], []).extend(s for s in pin['shapes'] if s[0] == 'M7')
    # Crossings of the M7 pins with the top's M8 straps: VSS on y = k * pitch,
    # VDD half a pitch above.
    pitch = float(settings['PDN_TOP_M8_PITCH'])
    crossings = 0
    for net, shapes in rectangles.items():
        offset = pitch / 2 if net == 'VDD' else 0.0
        for _, x0, y0, x1, y1 in shapes:
            crossings += sum(1 for k in range(int(y1 // pitch) + 2) if y0 <= offset + k * pitch <= y1)
    off = []
    count = 0
    for net, points in sources.items():
        for layer, x, y in points:
            count += 1
            if layer != 'M7' or not any(s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in rectangles.get(net, [])):
                off.append(f'{net} ({x}, {y})')
    report.check('power sources', count > 0 and not off,
                 f'{count} feed points of {crossings} strap crossings, each on an M7 supply pin of its net'
                 if count and not off else 'no feed points' if not count else f'{len(off)} off the M7 pins, such as {off[0]}')


def main():
    parser = argparse.ArgumentParser(description='Holds a placed DEF and the flow settings to the floorplan and scan targets.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--toml', required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    lefs = read_lefs(args.lef)
    design = read_def(args.def_file)
    report = Report()

    core = core_box(design)
    check_outline(design, settings, report)
    check_utilization(design, lefs, core, settings, report)
    macro_boxes = check_macros(design, lefs, core, settings, report)
    check_pins(design, core, macro_boxes, settings, report)
    check_layers(design, settings, report)
    check_chains(design, lefs, settings, report)
    check_spare_flops(design, lefs, settings, report)
    check_sources(design, args.toml, settings, report)

    print(f'{report.failed} failed' if report.failed else 'floorplan and scan checks passed')
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
