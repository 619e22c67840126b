#!/usr/bin/env python3
"""Failing paths of a timing profile by unit and by kind, with each path's cell, wire and macro delays."""
import argparse
import collections
import json
import re
import sys

# UNITS BY INSTANCE NAME
STRIPE_UNITS = {
    "u_cache_prev": "reference_cache",
    "u_cache_cur": "reference_cache",
    "u_filter": "bilinear_filter",
    "u_sequencer": "position_sequencer",
    "u_window": "vector_window",
    "u_prefetcher": "tile_prefetcher",
    "u_address": "address_generator",
    "u_classifier": "occlusion_classifier",
    "u_blend": "pixel_blend",
    "u_output": "pixel_output",
    "u_config_gate": "clock_gate",
    "u_limit_gate": "clock_gate",
}
TOP_UNITS = {
    "u_core_reset": "reset_sync",
    "u_ring_reset": "reset_sync",
    "u_ring_node": "ring_node",
    "u_config_sync": "config_sync",
    "u_frame_sequencer": "frame_sequencer",
    "u_axi_read_master": "axi_read_master",
    "u_read_return": "read_return",
    "u_vector_read_arbiter": "vector_read_arbiter",
    "u_feed": "vector_feed",
    "u_stripe": "interp_stripe",
}
TOP_BUFFERS = {"g_field": "vector_row_buffer", "g_pixel": "pixel_buffer"}
MACROS = re.compile(r"^(fakeram\w*|interp_stripe)$")
STRIPE_COPY = re.compile(r"^g_stripe\[(\d)\]\.u_stripe/")


def split_pin(name):
    name = name.replace("\\", "")
    if "/" not in name:
        return "", name
    instance, pin = name.rsplit("/", 1)
    return instance, pin


def unit_of(instance, level):
    """Level ('stripe' or 'top') and unit of a leaf instance; a port has no instance."""
    if level == "flat":
        match = STRIPE_COPY.match(instance + "/")
        if match and instance != f"g_stripe[{match.group(1)}].u_stripe":
            return "stripe", unit_of(instance[match.end():], "stripe")[1]
        level = "top"
    segments = [re.sub(r"\[\d+\]$", "", segment) for segment in instance.split(".")]
    if level == "stripe":
        for segment in segments:
            if segment in STRIPE_UNITS:
                return "stripe", STRIPE_UNITS[segment]
        if instance.startswith("spare_"):
            return "stripe", "spare cells"
        return "stripe", "interp_stripe (own logic)"
    for index, segment in enumerate(segments):
        if segment in TOP_BUFFERS and index + 1 < len(segments) and segments[index + 1] == "u_buffer":
            return "top", TOP_BUFFERS[segment]
        if segment in TOP_UNITS:
            return "top", TOP_UNITS[segment]
    if instance.startswith("spare_"):
        return "top", "spare cells"
    return "top", "interp_top (own logic)"


def kind_of(level, start, end):
    """Kind of a path from its start and end points: (instance, cell, level, unit) each."""
    start_instance, start_cell, start_level, start_unit = start
    end_instance, end_cell, end_level, end_unit = end
    if not start_instance or not end_instance:
        if level == "stripe":
            return "across the stripe's boundary (stripe port)"
        return "port path"
    if MACROS.match(end_cell or "") and end_cell != "interp_stripe":
        return f"into {end_cell}"
    if MACROS.match(start_cell or "") and start_cell != "interp_stripe":
        return f"out of {start_cell}"
    crossing = start_cell == "interp_stripe" or end_cell == "interp_stripe" or start_level != end_level
    if crossing:
        top_unit = start_unit if start_level == "top" and start_cell != "interp_stripe" else end_unit
        if top_unit == "vector_feed":
            return "vector bus across the channel"
        if top_unit == "read_return":
            return "read return across the channel"
        return "across the stripe's boundary"
    if start_unit == end_unit:
        return "inside a unit"
    return "between units"


def path_record(check, level):
    points = check["source_path"]
    if not points:
        raise ValueError(f"path to {check['endpoint']} has no points")
    cell = wire = macro = 0.0
    cells = 0
    for previous, point in zip(points, points[1:]):
        delay = (point["arrival"] - previous["arrival"]) * 1e12
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            if MACROS.match(point.get("cell") or ""):
                macro += delay
            else:
                cell += delay
                cells += 1
        else:
            wire += delay
    def insertion(clock_path):
        return (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e12 if clock_path else 0.0
    launch = insertion(check.get("source_clock_path") or [])
    capture = insertion(check.get("target_clock_path") or [])
    ends = []
    for point, name in ((points[0], check["startpoint"]), (points[-1], check["endpoint"])):
        instance, _ = split_pin(name)
        point_level, unit = unit_of(instance, level) if instance else ("top" if level != "stripe" else "stripe", "port")
        ends.append((instance, point.get("cell") if instance else "", point_level, unit))
    return {
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"].replace("\\", ""),
        "end": check["endpoint"].replace("\\", ""),
        "start_unit": ends[0][3],
        "end_unit": ends[1][3],
        "start_level": ends[0][2],
        "end_level": ends[1][2],
        "kind": kind_of(level, ends[0], ends[1]),
        "cells": cells,
        "cell_ps": cell,
        "wire_ps": wire,
        "macro_ps": macro,
        "launch_ps": launch,
        "capture_ps": capture,
        "margin_ps": check.get("margin", 0.0) * 1e12,
    }


def distinct_key(record):
    def general(name):
        name = re.sub(r"^g_stripe\[\d\]\.u_stripe/", "g_stripe[*].u_stripe/", name)
        return re.sub(r"\[\d+\]", "[*]", name)
    return general(record["start"]), general(record["end"])


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["stripe", "top", "flat"])
    parser.add_argument("paths", help="setup paths as the timer writes them in JSON, one an endpoint")
    parser.add_argument("--tsv", help="every failing path, one a line")
    parser.add_argument("--worst", type=int, default=20, help="distinct paths to list")
    parser.add_argument("--endpoints", help="the worst distinct paths' endpoints, one a line")
    arguments = parser.parse_args()

    # The timer's warnings come ahead of the report in the same stream.
    with open(arguments.paths) as handle:
        text = handle.read()
    start = text.find("{")
    for line in text[:max(start, 0)].splitlines():
        if line.strip() and not line.startswith("[WARNING STA-"):
            sys.exit(f"{arguments.paths}: unexpected line ahead of the paths: {line}")
    checks = json.loads(text[start:]).get("checks") if start >= 0 else None
    if not checks:
        sys.exit(f"{arguments.paths} holds no paths")
    records = sorted((path_record(check, arguments.level) for check in checks), key=lambda record: record["slack"])

    if arguments.tsv:
        columns = list(records[0])
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for record in records:
                handle.write("\t".join(f"{record[c]:.1f}" if isinstance(record[c], float) else str(record[c]) for c in columns) + "\n")

    failing = [record for record in records if record["slack"] < 0]
    print(f"{len(failing)} failing endpoints, total {sum(record['slack'] for record in failing):.1f} ps; "
          f"{len(records)} endpoints listed, worst {records[0]['slack']:.1f} ps\n")

    for title, key in (("By kind", lambda r: (r["kind"],)),
                       ("By unit", lambda r: (r["start_unit"], r["end_unit"]))):
        groups = collections.defaultdict(list)
        for record in records:
            groups[key(record)].append(record["slack"])
        rows = [[" to ".join(group), sum(1 for slack in slacks if slack < 0), len(slacks), f"{min(slacks):.1f}",
                 f"{sum(slack for slack in slacks if slack < 0):.1f}"]
                for group, slacks in sorted(groups.items(), key=lambda item: (sum(s for s in item[1] if s < 0), min(item[1])))]
        print(title)
        print(table(rows, ["group", "failing", "listed", "worst (ps)", "total negative (ps)"]))
        print()

    worst = {}
    for record in records:
        worst.setdefault(distinct_key(record), record)
    listed = sorted(worst.values(), key=lambda record: record["slack"])[:arguments.worst]
    rows = [[index + 1, f"{r['slack']:.1f}", r["start"], r["end"], r["kind"], r["cells"], f"{r['cell_ps']:.0f}",
             f"{r['wire_ps']:.0f}", f"{r['macro_ps']:.0f}", f"{r['margin_ps']:.0f}", f"{r['capture_ps'] - r['launch_ps']:.0f}"]
            for index, r in enumerate(listed)]
    print(f"Worst {len(listed)} distinct paths (bits and stripe copies taken together)")
    print(table(rows, ["#", "slack", "start", "end", "kind", "cells", "cell ps", "wire ps", "macro ps", "setup ps", "skew ps"]))
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as handle:
            handle.write("\n".join(record["end"] for record in listed) + "\n")


if __name__ == "__main__":
    main()
