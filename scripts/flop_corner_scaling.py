#!/usr/bin/env python3
"""Corner scaling of the kit's flip-flops, the basis of the macros' derates."""

import argparse
import glob
import gzip
import os
import re
import sys

# Table points, in ps and fF
# A clock pin slew of 20 to 40 ps and a load of about 2.9 fF are what the
# routed block's flip-flops see. A data slew of 20 ps is a local net.
CLOCK_SLEWS = (20.0, 40.0)
DATA_SLEW = 20.0
LOAD = 2.88
# A hold of a few ps gives no useful ratio, so it is left out below this
SMALLEST_RATIO_BASE = 5.0

FLOPS = ("SDFHx1", "DFFHQNx1")
VTS = ("R", "L")
CORNERS = ("TT", "SS", "FF")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace after start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def subgroups(text, keyword):
    """(argument, body) of each group named keyword at the top level of text."""
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    while position < len(text):
        match = pattern.search(text, position)
        if match is None:
            break
        depth += text.count("{", position, match.start()) - text.count("}", position, match.start())
        body = group_body(text, match.start())
        if depth == 0:
            found.append((match.group(1).strip().strip('"'), body))
        position = match.start() + len(match.group(0)) + len(body) + 1
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def table(body):
    index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def lookup(body, first, second):
    """Bilinear interpolation inside one table."""
    index_1, index_2, rows = table(body)

    def bracket(index, value):
        for position in range(len(index) - 1):
            if index[position] <= value <= index[position + 1]:
                return position
        raise ValueError(f"{value} outside {index}")

    i = bracket(index_1, first)
    j = bracket(index_2, second)
    u = (first - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (second - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def timing_groups(cell_body):
    """(pin, related pin, timing type, body) of every timing group of a cell."""
    found = []
    for pin, pin_body in subgroups(cell_body, "pin"):
        for _, timing_body in subgroups(pin_body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing_body)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing_body)
            found.append((pin, related.group(1) if related else "",
                          kind.group(1) if kind else "combinational", timing_body))
    return found


def figures(cell_body):
    """Worst clock-to-output, setup and hold of a cell in ps, rise and fall."""
    result = {}
    for clock_slew in CLOCK_SLEWS:
        clock_to_output = []
        setup = []
        hold = []
        for pin, related, kind, body in timing_groups(cell_body):
            if related != "CLK" or pin not in ("QN", "Q", "D"):
                continue
            if kind == "rising_edge":
                for name in ("cell_rise", "cell_fall"):
                    for _, table_body in subgroups(body, name):
                        clock_to_output.append(lookup(table_body, clock_slew, LOAD))
            elif kind in ("setup_rising", "hold_rising"):
                target = setup if kind == "setup_rising" else hold
                for name in ("rise_constraint", "fall_constraint"):
                    for _, table_body in subgroups(body, name):
                        target.append(lookup(table_body, DATA_SLEW, clock_slew))
        if not (clock_to_output and setup and hold):
            raise ValueError("cell lacks a clock-to-output, setup or hold table")
        result[clock_slew] = {"clock_to_output": max(clock_to_output),
                              "setup": max(setup), "hold": max(hold)}
    return result


def library_path(kit, vt, corner):
    paths = glob.glob(os.path.join(kit, f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_*.lib*"))
    if len(paths) != 1:
        raise FileNotFoundError(f"expected one SEQ {vt}VT {corner} library in {kit}, found {paths}")
    return paths[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    print(f"# Clock slews {', '.join(f'{slew:g}' for slew in CLOCK_SLEWS)} ps, data slew {DATA_SLEW:g} ps,"
          f" load {LOAD:g} fF. Worst of rise and fall, in ps; ratios against TT.")
    print(f"{'cell':<24} {'clk_ps':>6} {'arc':<15} {'TT':>7} {'SS':>7} {'FF':>7} {'SS/TT':>6} {'FF/TT':>6}")
    ratios = {}
    for vt in VTS:
        figures_by_corner = {}
        for corner in CORNERS:
            text = read_text(library_path(arguments.kit, vt, corner))
            for flop in FLOPS:
                name = f"{flop}_ASAP7_75t_{vt}"
                match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
                if match is None:
                    raise ValueError(f"{name} is not in the {corner} library")
                figures_by_corner[(flop, corner)] = figures(group_body(text, match.start()))
        for flop in FLOPS:
            for clock_slew in CLOCK_SLEWS:
                for arc in ("clock_to_output", "setup", "hold"):
                    typical, slow, fast = (figures_by_corner[(flop, corner)][clock_slew][arc] for corner in CORNERS)
                    if typical < SMALLEST_RATIO_BASE:
                        print(f"{flop + '_' + vt:<24} {clock_slew:>6g} {arc:<15} {typical:7.1f} {slow:7.1f} {fast:7.1f}"
                              f" {'-':>6} {'-':>6}")
                        continue
                    print(f"{flop + '_' + vt:<24} {clock_slew:>6g} {arc:<15} {typical:7.1f} {slow:7.1f} {fast:7.1f}"
                          f" {slow / typical:6.2f} {fast / typical:6.2f}")
                    ratios.setdefault(arc, []).append((slow / typical, fast / typical))

    print()
    print(f"# Range of the ratios where TT is {SMALLEST_RATIO_BASE:g} ps or more")
    print(f"{'arc':<15} {'SS/TT min':>9} {'SS/TT max':>9} {'FF/TT min':>9} {'FF/TT max':>9}")
    for arc, pairs in ratios.items():
        slow = [pair[0] for pair in pairs]
        fast = [pair[1] for pair in pairs]
        print(f"{arc:<15} {min(slow):9.2f} {max(slow):9.2f} {min(fast):9.2f} {max(fast):9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
