#!/usr/bin/env python3
import argparse
import re


def m7_pins(def_text):
    """Rectangles (x0, y0, x1, y1) in um of the M7 supply pins, by net."""
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', def_text).group(1))
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', def_text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(';'):
        net = re.search(r'\+ NET (\S+)', entry)
        if not net or not re.search(r'\+ USE (POWER|GROUND)', entry):
            continue
        for port in re.split(r'\+ PORT', entry)[1:]:
            origin = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)', port)
            if not origin:
                continue
            ox, oy = int(origin.group(1)), int(origin.group(2))
            for x0, y0, x1, y1 in re.findall(
                    r'\+ LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                box = (ox + int(x0), oy + int(y0), ox + int(x1), oy + int(y1))
                pins.setdefault(net.group(1), []).append(tuple(value / units for value in box))
    return pins


# One feed point where each of the top's M8 straps crosses an M7 supply pin of
# its net. VSS straps lie on y = k * pitch and VDD straps half a pitch above.
def feed_points(pins, pitch):
    points = {}
    for net, boxes in pins.items():
        offset = pitch / 2 if net == 'VDD' else 0.0
        for x0, y0, x1, y1 in boxes:
            k = int((y0 - offset) // pitch) + 1
            while offset + k * pitch <= y1:
                points.setdefault(net, []).append((round((x0 + x1) / 2, 3), round(offset + k * pitch, 3)))
                k += 1
    return points


def main():
    parser = argparse.ArgumentParser(description='Prints the [power] sources of the sign-off configuration.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--pitch', type=float, required=True, help='M8 strap pitch of each net, um')
    args = parser.parse_args()

    points = feed_points(m7_pins(open(args.def_file).read()), args.pitch)
    for net in sorted(points):
        entries = ', '.join(f'["M7", {x}, {y}]' for x, y in sorted(points[net]))
        print(f'sources.{net} = [{entries}]')


if __name__ == '__main__':
    main()
