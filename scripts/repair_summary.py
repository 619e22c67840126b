#!/usr/bin/env python3
"""What the flow's repairs did to one level: buffers, sizing and thresholds by stage, area, overflow and the Vt mix."""
import argparse
import collections
import pathlib
import re
import sys

STAGES = [("3_4_place_resized", "placement, design repair"), ("3_5_place_dp", "placement, timing repair"),
          ("4_1_cts", "clock tree and its repairs"), ("5_1_grt", "global route and its repairs"),
          ("5_4_eco", "routed hold repair")]
COUNTS = [
    ("design buffers", r"RSZ-0038\] Inserted (\d+) buffers"),
    ("design resized", r"RSZ-0039\] Resized (\d+) instances"),
    ("timing buffers", r"RSZ-0040\] Inserted (\d+) buffers"),
    ("buffers removed", r"RSZ-0059\] Removed (\d+) buffers"),
    ("resized up or down", r"RSZ-0051\] Resized \d+ instances: (\d+) up, \d+ up match, (\d+) down"),
    ("Vt swapped", r"RSZ-0051\] Resized \d+ instances: \d+ up, \d+ up match, \d+ down, (\d+) VT"),
    ("hold buffers", r"(?:RSZ-0032\] Inserted (\d+) hold buffers|FLW-0941\] eco: (\d+) hold buffers)"),
    ("hold resized", r"RSZ-0132\] Resized (\d+) instances"),
]


def stage_counts(text):
    counts = collections.Counter()
    for name, pattern in COUNTS:
        for match in re.finditer(pattern, text):
            counts[name] += sum(int(group) for group in match.groups() if group is not None)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="the level's flow logs")
    parser.add_argument("definition", type=pathlib.Path, help="the level's final DEF")
    arguments = parser.parse_args()

    rows = []
    for stage, title in STAGES:
        log = arguments.logs / f"{stage}.log"
        if not log.exists():
            sys.exit(f"FAIL no log {log}")
        counts = stage_counts(log.read_text())
        rows.append((title, counts))
    names = [name for name, _ in COUNTS]
    print("stage".ljust(30) + "".join(name.rjust(20) for name in names))
    for title, counts in rows:
        print(title.ljust(30) + "".join(str(counts[name]).rjust(20) for name in names))

    areas = []
    for stage in ("3_2_place_iop", "5_2_route"):
        log = arguments.logs / f"{stage}.log"
        found = re.findall(r"Design area (\d+) um\^2 (\d+)% utilization", log.read_text()) if log.exists() else []
        if not found:
            sys.exit(f"FAIL no design area in {log}")
        areas.append((stage, found[-1]))
    print("design area: " + ", ".join(f"{stage} {area} um2 ({share}%)" for stage, (area, share) in areas))

    routing = (arguments.logs / "5_1_grt.log").read_text()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", routing, re.MULTILINE)
    if not totals:
        sys.exit("FAIL no congestion report in the global route log")
    print(f"global route overflow: {totals[-1][2]} (horizontal {totals[-1][0]}, vertical {totals[-1][1]})")

    mix = collections.Counter()
    in_components = False
    for line in arguments.definition.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            master = line.split()[2]
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if match:
                mix[match.group(1)] += 1
    cells = sum(mix.values())
    if not cells:
        sys.exit(f"FAIL no standard cells in {arguments.definition}")
    print(f"threshold mix of {cells} cells without taps and fill: SLVT {100 * mix['SL'] / cells:.1f}%, "
          f"LVT {100 * mix['L'] / cells:.1f}%, RVT {100 * mix['R'] / cells:.1f}%")


if __name__ == "__main__":
    main()
