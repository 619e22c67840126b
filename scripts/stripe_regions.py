"""Where the stripe's cells and wires lie, by region of its floorplan.

Usage: stripe_regions.py DEF LEF...

The regions follow from the sixteen cache macros: the north band above the macro stack, the south band below it,
the channel inside each cache between its two columns (west and east) and the centre column between the caches.
For each region the script prints its area, the area of the standard cells in it by unit (the first level of the
instance name), and the routed wire length on M2 to M6 as a share of the region's tracks (wire length over area
divided by the layer's pitch). Shares are of all tracks, before the supply straps and the router's reserve.
"""
import collections
import re
import sys

PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064}
REGIONS = ("north", "south", "channel_west", "centre", "channel_east")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stripe_regions.py DEF LEF...")
    text = open(sys.argv[1]).read()
    sizes = read_sizes(sys.argv[2:])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
    cells = []
    macros = []
    for entry in components.split(";"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit("no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master.startswith("fakeram"):
            macros.append(box)
        else:
            cells.append((name, master, box))
    if len(macros) != 16:
        sys.exit("found %d cache macros, expected 16" % len(macros))
    lefts = sorted({box[0] for box in macros})
    rights = sorted({box[2] for box in macros})
    if len(lefts) != 4:
        sys.exit("the macros stand in %d columns, expected 4" % len(lefts))
    stack_low = min(box[1] for box in macros)
    stack_high = max(box[3] for box in macros)
    core_low, core_high = 1.08, die[3] - 1.08
    core_left, core_right = 1.08, die[2] - 1.08

    def region(x, y):
        if y >= stack_high:
            return "north"
        if y < stack_low:
            return "south"
        if x < lefts[1]:
            return "channel_west"
        if x < lefts[2]:
            return "centre"
        return "channel_east"

    stack = stack_high - stack_low
    area = {
        "north": (core_high - stack_high) * (core_right - core_left),
        "south": (stack_low - core_low) * (core_right - core_left),
        "channel_west": (lefts[1] - rights[0]) * stack,
        "centre": (lefts[2] - rights[1]) * stack,
        "channel_east": (lefts[3] - rights[2]) * stack,
    }
    by_unit = collections.defaultdict(float)
    for name, master, (x0, y0, x1, y1) in cells:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("TAPCELL"):
            unit = "taps"
        else:
            match = re.match(r"(g_frame\\?\[\d|u_[a-z_]+)", name)
            unit = match.group(1).replace("\\", "") + ("]" if match and "[" in match.group(1) else "") if match else "other"
        by_unit[(unit, region((x0 + x1) / 2, (y0 + y1) / 2))] += (x1 - x0) * (y1 - y0)

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)")
    wire = collections.defaultdict(float)
    for match in segment.finditer(nets):
        layer, x0, y0, x1, y1 = match.groups()
        if layer not in PITCH_UM:
            continue
        x0, y0 = int(x0) / units, int(y0) / units
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        length = abs(x1 - x0) + abs(y1 - y0)
        steps = max(1, int(length / 0.5))
        for step in range(steps):
            share = (step + 0.5) / steps
            wire[(region(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share), layer)] += length / steps

    print("die %.2f x %.2f um, macro stack %.2f to %.2f um, columns at %s um" %
          (die[2], die[3], stack_low, stack_high, " ".join("%.2f" % left for left in lefts)))
    print("%-22s" % "region" + "".join("%14s" % name for name in REGIONS))
    print("%-22s" % "area um2" + "".join("%14.0f" % area[name] for name in REGIONS))
    for unit in sorted({unit for unit, _ in by_unit}):
        print("%-22s" % (unit + " um2") + "".join("%14.0f" % by_unit.get((unit, name), 0.0) for name in REGIONS))
    total = {name: sum(value for (unit, where), value in by_unit.items() if where == name) for name in REGIONS}
    print("%-22s" % "cells / area" + "".join("%14.2f" % (total[name] / area[name]) for name in REGIONS))
    for layer, pitch in PITCH_UM.items():
        print("%-22s" % (layer + " track share") +
              "".join("%14.2f" % (wire[(name, layer)] * pitch / area[name]) for name in REGIONS))


if __name__ == "__main__":
    main()
