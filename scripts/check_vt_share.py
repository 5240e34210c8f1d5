#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or a DEF."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = "vt_share"
SLVT_LIMIT = 0.32
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [match.group(1) for match in pattern.finditer(text) if match.group(1) not in KEYWORDS]


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("the DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"the DEF announces {section.group(1)} components and lists {len(masters)}")
    return masters


def classify(master, macros):
    match = KIT_CELL.match(master)
    if master in macros:
        return "macro"
    if not match:
        return "unknown"
    base = match.group(1)
    if base.startswith(("FILLER", "DECAP")):
        return "fill"
    if base.startswith("TAPCELL"):
        return "tap"
    return FLAVOURS[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    macros = set(json.loads((ROOT / "design.json").read_text()).get("macros", []))
    try:
        text = Path(args.design).read_text()
        masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text)
    except (OSError, ValueError) as error:
        finish(False, f"unreadable input: {error}")

    counts = Counter()
    unknown = Counter()
    for master in masters:
        group = classify(master, macros)
        counts[group] += 1
        if group == "unknown":
            unknown[master] += 1

    # Fill, taps and macros are left out of the share but reported
    cells = sum(counts[flavour] for flavour in FLAVOURS.values())
    for flavour in FLAVOURS.values():
        share = counts[flavour] / cells if cells else 0.0
        print(f"{flavour:<6} {counts[flavour]:>8} {100 * share:6.1f}%")
    for group in ("fill", "tap", "macro", "unknown"):
        print(f"{group:<6} {counts[group]:>8}")
    for master, count in unknown.most_common(5):
        print(f"unknown master {master}: {count}")

    share = counts["SLVT"] / cells if cells else 0.0
    figures = (f"slvt_pct={100 * share:.1f} limit_pct={100 * args.limit:.0f} cells={cells} "
               f"slvt={counts['SLVT']} lvt={counts['LVT']} rvt={counts['RVT']} "
               f"fill={counts['fill']} taps={counts['tap']} macros={counts['macro']} unknown={counts['unknown']}")
    if cells == 0:
        finish(False, f"no standard cells found, {figures}")
    if counts["unknown"]:
        finish(False, f"masters that are neither kit cells nor macros, {figures}")
    finish(share <= args.limit, figures)


if __name__ == "__main__":
    main()
