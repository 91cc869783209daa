#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def pixel_period_ps(sdc):
    found = re.findall(r"^set pixel_period (\d+(?:\.\d+)?)\s*$", Path(sdc).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"{sdc}: expected one 'set pixel_period', found {len(found)}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description="Writes a speed grade's design description from design.json.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grade", required=True, help="configuration name, such as sechura_cfa_1100")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    grade_sdc = f"constraints/grade_{args.grade}.sdc"
    period_ns = round(pixel_period_ps(grade_sdc) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_pix"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"{args.design}: clk_pix must be the first clock")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    sdc = design["flow"]["sdc"]
    design["flow"]["sdc"] = [grade_sdc if re.match(r"constraints/grade_\w+\.sdc$", name) else name for name in sdc]
    text = json.dumps(design, indent=2) + "\n"

    out = Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            sys.exit(f"{out} is not what {args.design} and {grade_sdc} give: run make design-descriptions")
        print(f"{out}: matches {args.design} with clk_pix at {period_ns} ns")
        return
    out.write_text(text)
    print(f"{out}: clk_pix at {period_ns} ns")


if __name__ == "__main__":
    main()
