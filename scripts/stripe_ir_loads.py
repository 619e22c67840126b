"""Writes the stripe's supply loads at its feed points, for the top's drop run.

usage: stripe_ir_loads.py STRIPE_DEF STRIPE_SOURCES_TOML STRIPE_POWER_TSV STRIPE_LIMITS_TOML STRIPE_REPORT_JSON MACRO_LEF_DIR OUTPUT_TSV

Each cell's power from the stripe's own power run goes to the nearest feed point of each net. A memory's power,
with the specification's macro power added, is shared evenly among the feed points over the memory, so that its
current is not drawn at one via stack. The total must equal the power of the stripe's own sign-off run.
"""
import json
import math
import re
import sys

stripe_def, sources_toml, power_tsv, limits_toml, report_json, lef_dir, output = sys.argv[1:8]


def fail(message):
    sys.exit(f"stripe IR loads: {message}")


# FEED POINTS
text = open(sources_toml).read()
points = {}
for net in ("VDD", "VSS"):
    block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not block:
        fail(f"{sources_toml} has no sources.{net}")
    points[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M6", ([-\d.]+), ([-\d.]+)\]', block.group(1))]
    if not points[net]:
        fail(f"{sources_toml} has no M6 feed point of {net}")

# CELL POWER
power = {}
for line in open(power_tsv).read().splitlines()[1:]:
    fields = line.split("\t")
    power[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
if not power:
    fail(f"{power_tsv} lists no instance")
macro_watts = {name: float(value) / 1000 for name, value in
               re.findall(r"(\w+) = ([\d.]+)", re.search(r"macro_mw = \{(.*?)\}", open(limits_toml).read()).group(1))}

# PLACEMENT
text = open(stripe_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
    placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)


def macro_size(master):
    lef = open(f"{lef_dir}/{master}.lef").read()
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
    return float(width), float(height)


# LOADS
loads = {net: [0.0] * len(points[net]) for net in points}
total = 0.0
for name, (master, watts) in power.items():
    if name not in placed:
        if watts > 0:
            fail(f"{name} draws {watts:.3g} W but is not placed in {stripe_def}")
        continue
    _, x, y, orient = placed[name]
    watts += macro_watts.get(master, 0.0)
    total += watts
    for net, feed in points.items():
        if master in macro_watts:
            width, height = macro_size(master)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            inside = [i for i, (px, py) in enumerate(feed) if x <= px <= x + width and y <= py <= y + height]
            if not inside:
                fail(f"no {net} feed point over the memory {name}")
            for i in inside:
                loads[net][i] += watts / len(inside)
        else:
            nearest = min(range(len(feed)), key=lambda i: math.hypot(feed[i][0] - x, feed[i][1] - y))
            loads[net][nearest] += watts

# The stripe's own sign-off run must have drawn the same power.
reported = json.load(open(report_json))["figures"]["power_mw"] / 1000
if abs(total - reported) > 1e-3 * reported:
    fail(f"the loads add up to {total * 1000:.2f} mW, the stripe's own run to {reported * 1000:.2f} mW")

with open(output, "w") as handle:
    handle.write("net\tx_um\ty_um\twatts\n")
    for net, feed in points.items():
        for (x, y), watts in zip(feed, loads[net]):
            handle.write(f"{net}\t{x:.3f}\t{y:.3f}\t{watts:.6e}\n")
print(f"stripe IR loads: {total * 1000:.2f} mW at {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points, "
      f"into {output}")
