#!/usr/bin/env python3
"""Pin places of two layouts side by side, by port group."""
import argparse
import re
from collections import defaultdict


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in section.split(";\n"):
        name = re.search(r"- (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        layer = re.search(r"LAYER (\w+)", block)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1))
    return width, height, pins


def edge(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def group_of(name):
    match = re.match(r"(link\d|axis_in|axis_out|reg|scan_in|scan_out|occ|test|clk_\w+|rst_\w+|scan_\w+)", name)
    return match.group(1) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    arguments = parser.parse_args()
    old_width, old_height, old = read_pins(arguments.old)
    new_width, new_height, new = read_pins(arguments.new)
    if set(old) != set(new):
        raise SystemExit(f"the layouts have different ports: {sorted(set(old) ^ set(new))[:10]}")
    groups = defaultdict(list)
    supplies = {"VDD", "VSS"}
    for name in sorted(set(new) - supplies):
        ox, oy, olayer = old[name]
        nx, ny, nlayer = new[name]
        old_edge = edge(ox, oy, old_width, old_height)
        new_edge = edge(nx, ny, new_width, new_height)
        if old_edge != new_edge or olayer != nlayer:
            raise SystemExit(f"{name} moved from the {old_edge} edge ({olayer}) to the {new_edge} edge ({nlayer})")
        groups[(group_of(name), new_edge, nlayer)].append((ox, oy, nx, ny))
    print(f"die {old_width:.3f} x {old_height:.3f} um to {new_width:.3f} x {new_height:.3f} um, {len(set(new) - supplies)} signal pins")
    print("group      edge   layer  pins  old span (um)          new span (um)          largest move (um)")
    for (group, side, layer), places in sorted(groups.items()):
        axis = 1 if side in ("west", "east") else 0
        old_span = (min(p[axis] for p in places), max(p[axis] for p in places))
        new_span = (min(p[axis + 2] for p in places), max(p[axis + 2] for p in places))
        largest = max(abs(p[0] - p[2]) + abs(p[1] - p[3]) for p in places)
        print(f"{group:<10} {side:<6} {layer:<6} {len(places):>4}  {old_span[0]:8.3f} to {old_span[1]:8.3f}  "
              f"{new_span[0]:8.3f} to {new_span[1]:8.3f}  {largest:8.3f}")


if __name__ == "__main__":
    main()
