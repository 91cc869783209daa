#!/usr/bin/env python3
import argparse
import os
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
    parser.add_argument("--scan-limit", type=int, help="most hold cells that may pad scan inputs only")
    parser.add_argument("--repair-buffers", default=r"^(input|output|load_slew|rebuffer)\d+$",
                        help="instance names of the buffers that repair inserts, which hold repair may size into delay cells")
    parser.add_argument("--spare-prefix", default=os.environ.get("SPARE_PREFIX", "spare_"))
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
    spares = [name for name in cells if name.startswith(args.spare_prefix)]
    holds = [name for name in cells if hold.match(name) and not name.startswith(args.spare_prefix)]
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
    print(f"{len(holds)} hold cells in {args.netlist}; its {len(spares)} spare cells ({args.spare_prefix}*) "
          f"are not hold cells")
    for kind, count in ends.most_common():
        masters = ", ".join(f"{n} {m}" for (k, m), n in sorted(area.items(), key=lambda i: -i[1]) if k == kind)
        print(f"  {count:5d} ending only on {kind} pins" if kind != "both" else f"  {count:5d} ending on both", f"({masters})")

    failed = False
    if args.scan_limit is not None:
        scan_only = ends["scan input"]
        print(f"{'PASS' if scan_only <= args.scan_limit else 'FAIL'} scan padding: {scan_only} hold cells pad scan inputs "
              f"only, limit {args.scan_limit}")
        failed = scan_only > args.scan_limit

    # DELAY CELLS
    # Delay cells (HB*) may serve hold repair only. The flow frees them for the
    # hold repair passes alone, which insert hold cells and may also size a
    # port, slew or setup buffer on a short path into one; any other delay
    # cell fails.
    repair_buffer = re.compile(args.repair_buffers)
    delay = Counter()
    sized = 0
    stray = []
    for name, (master, _) in cells.items():
        if master.startswith("HB"):
            delay[master] += 1
            if repair_buffer.match(name):
                sized += 1
            elif name not in holds:
                stray.append(name)
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(delay.items()))
    if stray:
        print(f"FAIL delay cells: {len(stray)} of {sum(delay.values())} are neither hold cells nor repair buffers, such as "
              f"{', '.join(sorted(stray)[:3])} ({kinds})")
        sys.exit(1)
    print(f"PASS delay cells: {sum(delay.values())}, {sum(delay.values()) - sized} hold cells and {sized} sized repair buffers "
          f"({kinds})" if delay
          else "PASS delay cells: none in the netlist")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
