#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order, colour and the hierarchy keys of each unit. A key is the
# instance path up to the unit: u_top.<unit> inside the pipeline top, the
# first level elsewhere, and u_top alone for the pipeline top's own cells.
UNITS = [
    ('raw line buffer', '#4e79a7', ['u_top.u_raw_buffer']),
    ('gradient', '#76b7b2', ['u_top.u_gradient']),
    ('interpolator', '#59a14f', ['u_top.u_interpolate']),
    ('refinement', '#b6992d', ['u_top.u_refine']),
    ('RGB line buffer', '#9d7660', ['u_top.u_rgb_buffer']),
    ('CAC estimator', '#e15759', ['u_top.u_cac_estimate']),
    ('resampler', '#f28e2b', ['u_top.u_resample']),
    ('ports and frame control', '#b07aa1', ['u_top', 'u_top.u_frame_ctrl', 'u_top.u_gate_*', 'u_top.g_*']),
    ('registers and settings', '#ff9da7', ['u_regs', 'u_settings_rx', 'u_settings_tx', 'u_status',
                                           'u_reset_sync']),
]
NEUTRAL = ('clock tree and repair', '#6b6b6b')

# Cells that the layout flow adds keep names of its own; synthesis names a
# cell either by its hierarchy or as _<number>_.
SYNTHESIS_NAME = re.compile(r'^(_\d+_|[A-Za-z]\w*\..+)$')

CLOCK_PORTS = ('clk_pix', 'clk_fab')
CLOCK_LEVELS = 4
CLOCK_COLOURS = {'clk_pix': '#ffffff', 'clk_fab': '#7fdfff', 'sram': '#ffe000'}
CLOCK_WIDTH = 0.8  # um, drawn width of the top level; deeper levels are thinner
CLOCK_CELL = 2.4  # um, drawn size of a buffer or clock gate

PIN_GROUPS = [
    ('pixel in', ['pix_in_*']),
    ('pixel out', ['pix_out_*']),
    ('scan', ['scan_*']),
    ('AHB', ['ahb_*']),
]

SPARE_COLOUR = '#00ffff'
SPARE_MARK = 5.0  # um, side of the square drawn on each spare group

BACKGROUND = '#1c1c1c'
SRAM_FILL = '#2e2e2e'
SRAM_FRAME = '#e8e8e8'
SRAM_PINS = '#8a8a8a'
PIN = '#c8c8c8'
TEXT = '#f0f0f0'
TEXT_SIZE = 3.6  # um
PIN_EDGE = 1.5  # um, drawn width of an SRAM's pin edge
CELL_CLOSING = 0.6  # um
ORIENTATIONS = {'N': db.Trans.R0, 'S': db.Trans.R180, 'W': db.Trans.R90, 'E': db.Trans.R270,
                'FN': db.Trans.M90, 'FS': db.Trans.M0, 'FW': db.Trans.M45, 'FE': db.Trans.M135}


# LEF

def read_lefs(paths):
    """Size, class, pin directions and pin boxes of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': (0.0, 0.0), 'class': '', 'directions': {}, 'pin_boxes': []}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                macros[name]['directions'][pin] = words[1]
            elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                macros[name]['directions'][pin] = 'SUPPLY'
            elif words[0] == 'PORT':
                in_port = True
            elif words[0] == 'RECT' and in_port and macros[name]['directions'].get(pin) != 'SUPPLY':
                macros[name]['pin_boxes'].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == 'END' and len(words) == 1:
                in_port = False
            elif words[0] == 'END' and words[1] == pin:
                pin = None
            elif words[0] == 'END' and words[1] == name:
                name = None
    return macros


# DEF

def def_sections(path):
    """Yields (section, statement words) for every statement of COMPONENTS,
    PINS and NETS, and (header, words) for the header lines."""
    current = None
    words = []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)
            if not head:
                continue
            if current is None:
                if head[0] in ('COMPONENTS', 'PINS', 'NETS'):
                    current = head[0]
                elif head[0] in ('UNITS', 'DIEAREA'):
                    yield 'header', line.split()
                continue
            if head[0] == 'END' and line.split()[1] == current:
                current = None
                continue
            words.extend(line.split())
            if words and words[-1] == ';':
                yield current, words
                words = []


def read_def(path, wiring_for=None):
    """Components, pin positions and net connections, or else the routed
    wiring of the nets in wiring_for."""
    design = {'components': {}, 'pins': {}, 'nets': {}, 'wiring': {}}
    for section, words in def_sections(path):
        if section == 'header':
            if words[0] == 'UNITS':
                design['units'] = int(words[3])
            else:
                design['die'] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif wiring_for is not None:
            if section == 'NETS' and words[1] in wiring_for:
                design['wiring'][words[1]] = wiring(words)
        elif section == 'COMPONENTS':
            placed = next((i for i, w in enumerate(words) if w in ('PLACED', 'FIXED', 'COVER')), None)
            if placed is not None:
                design['components'][words[1]] = (words[2], int(words[placed + 2]), int(words[placed + 3]),
                                                  words[placed + 5])
        elif section == 'PINS' and 'SPECIAL' not in words:
            placed = next(i for i, w in enumerate(words) if w in ('PLACED', 'FIXED', 'COVER'))
            design['pins'][words[1]] = (int(words[placed + 2]), int(words[placed + 3]))
        elif section == 'NETS':
            connections = []
            i = 2
            while i < len(words) and words[i] == '(':
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            design['nets'][words[1]] = connections
    return design


def wiring(words):
    """Centre lines of a net's routed wires, as ((x0, y0), (x1, y1)) pairs."""
    segments = []
    start = next((i for i, w in enumerate(words) if w in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')), None)
    if start is None:
        return segments
    previous = None
    keyword = None
    i = start + 1
    while i < len(words):
        word = words[i]
        if word == 'NEW':
            previous = None
        elif word in ('RECT', 'VIRTUAL'):
            keyword = word
        elif word == '(':
            end = words.index(')', i)
            values = words[i + 1:end]
            if keyword != 'RECT':
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                if previous is not None and keyword != 'VIRTUAL' and (x, y) != previous:
                    segments.append((previous, (x, y)))
                previous = (x, y)
            keyword = None
            i = end
        i += 1
    return segments


# HIERARCHY

def unit_key(name):
    parts = re.sub(r'\\.', 'x', name).split('.')
    if len(parts) < 2:
        return None
    if parts[0] == 'u_top' and len(parts) >= 3:
        return 'u_top.' + parts[1]
    return parts[0]


def unit_of_key(key):
    for index, (_, _, patterns) in enumerate(UNITS):
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns):
            return index
    return None


# CONNECTIVITY

def build_graph(design, lefs):
    drivers = {}
    sinks = collections.defaultdict(list)
    for net, connections in design['nets'].items():
        for instance, pin in connections:
            if instance == 'PIN':
                continue
            master = design['components'][instance][0]
            direction = lefs[master]['directions'].get(pin)
            if direction == 'OUTPUT':
                drivers[net] = (instance, pin)
            elif direction == 'INPUT':
                sinks[net].append((instance, pin))
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, (instance, _) in drivers.items():
        outputs[instance].append(net)
    for net, pins in sinks.items():
        for instance, _ in pins:
            inputs[instance].append(net)
    return drivers, sinks, outputs, inputs


def passes_clock(master):
    return re.match(r'(BUF|INV|CKINV|ICG)', master) is not None


def clock_nets(design, drivers, sinks, outputs):
    """Level of every net of each clock tree from its port, and the parent net
    of each, found by tracing buffers, inverters and clock gates."""
    levels = {}
    parent = {}
    for port in CLOCK_PORTS:
        if port not in design['nets']:
            sys.exit(f'floorplan picture: no net of the clock port {port}')
        frontier = [port]
        levels[port] = (port, 0)
        depth = 0
        while frontier:
            depth += 1
            following = []
            for net in frontier:
                for instance, _ in sinks.get(net, []):
                    if not passes_clock(design['components'][instance][0]):
                        continue
                    for child in outputs.get(instance, []):
                        if child not in levels:
                            levels[child] = (port, depth)
                            parent[child] = net
                            following.append(child)
            frontier = following
    return levels, parent


def assign_units(fixed, free, drivers, sinks, outputs, inputs, clock):
    """Unit of every free cell, by majority over the cells its outputs drive,
    then over the cells that drive it for those still open."""
    unit = dict(fixed)

    def vote(instance, nets, side):
        counts = collections.Counter()
        for net in nets:
            if net in clock:
                continue
            if side == 'sinks':
                others = [i for i, _ in sinks.get(net, [])]
            else:
                others = [drivers[net][0]] if net in drivers else []
            for other in others:
                if unit.get(other) is not None:
                    counts[unit[other]] += 1
        if not counts:
            return None
        best = max(counts.values())
        return min(u for u, c in counts.items() if c == best)

    for side, nets_of in (('sinks', outputs), ('drivers', inputs)):
        for _ in range(200):
            changed = 0
            for instance in free:
                if side == 'drivers' and unit.get(instance) is not None:
                    continue
                choice = vote(instance, nets_of.get(instance, []), side)
                if choice is not None and choice != unit.get(instance):
                    unit[instance] = choice
                    changed += 1
            if not changed:
                break
    return unit


# DRAWING

def colour(text):
    return int(text.lstrip('#'), 16)


class Picture:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell('floorplan')
        self.layers = []

    def layer(self, fill, frame=None, frame_width=1, hollow=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, frame_width, hollow))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def path(self, layer, points, width):
        end = int(width / 2)
        self.top.shapes(layer).insert(db.Path([db.Point(x, y) for x, y in points], int(width), end, end))

    def text(self, layer, string, x, y, size, halign=0, valign=0):
        label = db.Text(string, db.Trans(int(x), int(y)))
        label.size = int(size)
        label.halign = halign
        label.valign = valign
        self.top.shapes(layer).insert(label)

    def save(self, path, width, window):
        view = lay.LayoutView()
        for key, value in [('background-color', BACKGROUND), ('grid-visible', 'false'),
                           ('text-font', '2'), ('text-color', TEXT), ('apply-text-trans', 'true')]:
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, frame_width, hollow in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f'{index + 1}/0@1'
            node.fill_color = colour(fill)
            node.frame_color = colour(frame)
            node.width = frame_width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * window.height() / window.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description='Draws the floorplan of a placed or routed DEF.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=800)
    parser.add_argument('--spare-prefix', default=os.environ.get('SPARE_PREFIX', 'spare_'))
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design['units']
    drivers, sinks, outputs, inputs = build_graph(design, lefs)
    levels, parent = clock_nets(design, drivers, sinks, outputs)

    # CELLS BY KIND
    srams, fixed, free, flow_cells = [], {}, [], set()
    unknown = collections.Counter()
    for name, (master, *_rest) in design['components'].items():
        kind = lefs[master]['class']
        if kind.startswith('BLOCK'):
            srams.append(name)
        elif kind != 'CORE':
            continue
        elif not SYNTHESIS_NAME.match(name):
            flow_cells.add(name)
            free.append(name)
        elif name.startswith('_'):
            free.append(name)
        else:
            index = unit_of_key(unit_key(name))
            if index is None:
                unknown[unit_key(name)] += 1
            fixed[name] = index
    if unknown:
        sys.exit('floorplan picture: no unit for ' + ', '.join(f'{k} ({n} cells)' for k, n in unknown.items()))
    for name in srams:
        fixed[name] = unit_of_key(unit_key(name))
    tree_cells = {drivers[net][0] for net in levels if net in drivers}
    tree_cells -= set(fixed)
    free = [name for name in free if name not in tree_cells]
    unit = assign_units(fixed, free, drivers, sinks, outputs, inputs, levels)

    # REPORT
    named = collections.Counter(fixed[n] for n in fixed if n not in srams)
    traced = collections.Counter(unit.get(n) for n in free if n not in flow_cells)
    print(f'{"unit":26s} {"named":>7s} {"traced":>7s}')
    for index, (label, _, _) in enumerate(UNITS):
        print(f'{label:26s} {named[index]:7d} {traced[index]:7d}')

    # Spare cells are drawn with the flow's cells, and a square marks each
    # group, named by the instance name up to its kind.
    spare_groups = collections.defaultdict(list)
    for name in design['components']:
        if name.startswith(args.spare_prefix):
            spare_groups[name.rsplit('_', 1)[0]].append(name)
    spares = {name for names in spare_groups.values() for name in names}
    print(f'unassigned {traced[None]}, clock tree {len(tree_cells)}, '
          f'repair and port buffers {len(flow_cells - tree_cells - spares)}, '
          f'spare cells {len(spares)} in {len(spare_groups)} groups')

    # CLOCK BRANCHES
    # The SRAM branch is every net whose sinks lead to SRAM clock pins only;
    # the nets above it belong to the main tree.
    sram_only = {}

    def feeds_srams_only(net):
        if net not in sram_only:
            sram_only[net] = bool(sinks.get(net)) and all(
                instance in srams or (passes_clock(design['components'][instance][0]) and outputs.get(instance) and
                                      all(feeds_srams_only(child) for child in outputs[instance]))
                for instance, _ in sinks[net])
        return sram_only[net]

    sram_nets = {net for net in levels if feeds_srams_only(net)}
    drawn = {net for net, (_, level) in levels.items() if level <= CLOCK_LEVELS and
             any(passes_clock(design['components'][i][0]) for i, _ in sinks.get(net, []))}
    for net in sram_nets:
        while net is not None:
            drawn.add(net)
            net = parent.get(net)
    wires = read_def(args.def_file, wiring_for=drawn)['wiring']
    for net in sorted(drawn, key=lambda n: levels[n][1]):
        port, level = levels[net]
        print(f'clock {port} level {level} {net}: {len(sinks.get(net, []))} sinks, '
              f'{len(wires.get(net, []))} wires{" (SRAM branch)" if net in sram_nets else ""}')

    # LAYERS
    picture = Picture(units)
    cell_layers = [picture.layer(c) for _, c, _ in UNITS]
    neutral_layer = picture.layer(NEUTRAL[1])
    sram_layer = picture.layer(SRAM_FILL, SRAM_FRAME, 2)
    sram_pin_layer = picture.layer(SRAM_PINS)
    clock_layers = {key: picture.layer(c) for key, c in CLOCK_COLOURS.items()}
    clock_layers.update({port: clock_layers[port] for port in CLOCK_PORTS})
    text_layer = picture.layer(TEXT)

    # CELLS
    # Each unit is drawn as the closing of its cells, which fills the gaps
    # that fill cells leave between them.
    regions = collections.defaultdict(db.Region)
    for name, (master, x, y, orientation) in design['components'].items():
        if name in srams or lefs[master]['class'] != 'CORE':
            continue
        width, height = (int(round(units * v)) for v in lefs[master]['size'])
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        shown = unit.get(name) if name not in flow_cells else None
        regions[shown].insert(db.Box(x, y, x + width, y + height))
    closing = int(CELL_CLOSING * units)
    for shown, region in regions.items():
        layer = neutral_layer if shown is None else cell_layers[shown]
        picture.top.shapes(layer).insert(region.merged().sized(closing).sized(-closing))

    # SRAMS
    for name in srams:
        master, x, y, orientation = design['components'][name]
        width, height = (units * v for v in lefs[master]['size'])
        placement = db.DTrans(ORIENTATIONS[orientation])
        outline = placement * db.DBox(0, 0, width, height)
        shift = db.DVector(x - outline.left, y - outline.bottom)
        picture.box(sram_layer, x, y, x + outline.width(), y + outline.height())
        pins = db.DBox()
        for box in lefs[master]['pin_boxes']:
            pins += db.DBox(*(units * v for v in box))
        pins = (placement * pins).moved(shift)
        if pins.center().x < x + outline.width() / 2:
            strip = db.DBox(x, y, x + PIN_EDGE * units, y + outline.height())
        else:
            strip = db.DBox(x + outline.width() - PIN_EDGE * units, y, x + outline.width(), y + outline.height())
        picture.box(sram_pin_layer, strip.left, strip.bottom, strip.right, strip.top)
        wrapper = name.split('.')[-2] if '.' in name else name
        picture.text(text_layer, wrapper.removeprefix('u_'), x + outline.width() / 2,
                     y + outline.height() / 2, TEXT_SIZE * units, 1, 1)

    # PINS
    # A tick out of the die edge nearest each pin, the clock ports in their
    # tree's colour. Groups on the south edge are named below it.
    die = design['die']
    tick = 3.0 * units
    pin_layer = picture.layer(PIN)
    spans = collections.defaultdict(list)
    for name, (x, y) in design['pins'].items():
        half = 0.2 * units
        edges = {'south': y - die[1], 'north': die[3] - y, 'west': x - die[0], 'east': die[2] - x}
        edge = min(edges, key=edges.get)
        length = 1.5 * tick if name in CLOCK_PORTS else tick
        if edge == 'south':
            box = (x - half, die[1] - length, x + half, die[1])
        elif edge == 'north':
            box = (x - half, die[3], x + half, die[3] + length)
        elif edge == 'west':
            box = (die[0] - length, y - half, die[0], y + half)
        else:
            box = (die[2], y - half, die[2] + length, y + half)
        picture.box(clock_layers[name] if name in CLOCK_PORTS else pin_layer, *box)
        group = next((label for label, patterns in PIN_GROUPS
                      if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if group is not None:
            spans[group].append((edge, x))
    for group, places in spans.items():
        xs = [x for edge, x in places if edge == 'south']
        if len(xs) == len(places):
            picture.text(text_layer, group, max((min(xs) + max(xs)) / 2, die[0] + 10.0 * units),
                         die[1] - 1.5 * tick - 1.0 * units, TEXT_SIZE * units, 1, 0)

    # CLOCK WIRES
    for net in sorted(drawn, key=lambda n: -levels[n][1]):
        port, level = levels[net]
        key = 'sram' if net in sram_nets else port
        width = units * CLOCK_WIDTH * max(0.35, 1.0 - 0.1 * level)
        for start, end in wires.get(net, []):
            picture.path(clock_layers[key], [start, end], width)
        if net in drivers:
            master, x, y, _ = design['components'][drivers[net][0]]
            x += units * lefs[master]['size'][0] / 2
            y += units * lefs[master]['size'][1] / 2
            half = units * CLOCK_CELL / 2
            picture.box(clock_layers[key], x - half, y - half, x + half, y + half)

    # SPARE GROUPS
    spare_layer = picture.layer(SPARE_COLOUR, SPARE_COLOUR, 2, hollow=True)
    half = units * SPARE_MARK / 2
    for names in spare_groups.values():
        xs, ys = [], []
        for name in names:
            master, x, y, _ = design['components'][name]
            xs += [x, x + units * lefs[master]['size'][0]]
            ys += [y, y + units * lefs[master]['size'][1]]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        picture.box(spare_layer, x - half, y - half, x + half, y + half)

    # LEGEND
    entries = [(label, c) for label, c, _ in UNITS] + [NEUTRAL] + \
              [('clk_pix tree', CLOCK_COLOURS['clk_pix']), ('clk_fab tree', CLOCK_COLOURS['clk_fab']),
               ('SRAM clock branch', CLOCK_COLOURS['sram'])]
    if spare_groups:
        entries.append(('spare cells', SPARE_COLOUR))
    columns = 3
    column_width = (die[2] - die[0]) / columns
    row_height = 6.0 * units
    legend_top = die[1] - 1.5 * tick - 7.0 * units
    for index, (label, fill) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die[0] + column * column_width
        y = legend_top - (row + 1) * row_height
        swatch = spare_layer if label == 'spare cells' else picture.layer(fill)
        picture.box(swatch, x, y, x + 4.0 * units, y + 4.0 * units)
        picture.text(text_layer, label, x + 6.0 * units, y + 2.0 * units, TEXT_SIZE * units, 0, 1)
    bottom = legend_top - (len(entries) + columns - 1) // columns * row_height - 2.0 * units

    # DIE
    picture.box(picture.layer(BACKGROUND, '#909090', 1, hollow=True), *die)
    margin = 2.0 * units
    window = db.Box(die[0] - margin, bottom, die[2] + margin, die[3] + margin).to_dtype(picture.layout.dbu)
    picture.save(args.out, args.width, window)


if __name__ == '__main__':
    main()
