#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\?[^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description="Counts hold cells of a netlist by the pin that their chain ends on.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pattern", default=r"^hold\d+$", help="instance names of hold cells")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    hold = re.compile(args.pattern)
    holds = [name for name in cells if hold.match(name)]
    if not holds:
        sys.exit(f"{args.netlist}: no instance matches {args.pattern}")

    # Follow each hold cell's output through further hold cells to the pins it pads.
    ends = Counter()
    area = Counter()
    for name in holds:
        master, pins = cells[name]
        seen = set()
        front = [pins.get("Y")]
        kinds = set()
        while front:
            net = front.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if hold.match(load):
                    front.append(cells[load][1].get("Y"))
                elif cells[load][0].startswith("SDF") and pin == "SI":
                    kinds.add("scan input")
                elif cells[load][0].startswith("fakeram"):
                    kinds.add("SRAM input")
                else:
                    kinds.add("functional input")
        kind = "scan input" if kinds == {"scan input"} else "functional input" if "scan input" not in kinds else "both"
        ends[kind] += 1
        area[(kind, master)] += 1
    print(f"{len(holds)} hold cells in {args.netlist}")
    for kind, count in ends.most_common():
        masters = ", ".join(f"{n} {m}" for (k, m), n in sorted(area.items(), key=lambda i: -i[1]) if k == kind)
        print(f"  {count:5d} ending only on {kind} pins" if kind != "both" else f"  {count:5d} ending on both", f"({masters})")


if __name__ == "__main__":
    main()
