import argparse
import hashlib
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
LEVEL_NAMES = {"interp_stripe": "Stripe", "interp_top": "Top"}

# PLANNED FIGURES
# Estimates typed in from the project's documents, as (cells, registers); None where a document gives nothing.
PLAN = {
    "interp_stripe": {
        "reference_cache": (None, 3840 + 960 + 510),
        "vector_window": (None, 2232),
        "pixel_output": (None, 960),
        "spare cells": (16 * 24, 16 * 2),
        "total": (26000, 12000),
    },
    "interp_top": {
        "read_return": (12000, 7936),
        "spare cells": (14 * 24, 14 * 2),
    },
}
SOURCES = {
    "interp_stripe": [
        "Frame interpolator budgets, Floorplan area: the stripe's 26,000 cells and 12,000 registers, the vector "
        "window's 2,232 registers and the output FIFO's 960. The caches' figure adds their landing buffers, read "
        "registers and outstanding requests (3,840, 960 and 510). The 920 registers of region tags, valid bits and "
        "holders, which the caches share with the prefetcher, and the 2,600 of the pipeline and control are given "
        "for no one unit.",
        "Frame interpolator specification, Floorplan and Spare cells: 16 clusters of 24 cells, two of them flops.",
    ],
    "interp_top": [
        "Frame interpolator budgets, Return store: the store's 32 entries of 248 flops, about 12,000 cells with its "
        "read select and control. The input register and the broadcast are not in that figure.",
        "Frame interpolator specification, Floorplan and Spare cells: 14 clusters of 24 cells, two of them flops.",
        "The documents give no total for the top.",
    ],
}

# LAYOUT NAMES
# Cells that the flow adds or rebuilds take names of their own, so they are counted apart from the units.
FLOW_ROWS = [
    ("flow buffers and tree", re.compile(r"^(clkbuf_|rebuffer\d|hold\d|input\d|output\d|load_slew\d|port_input_\d"
                                         r"|max_length\d|wire\d|split\d|eco_(slew|port)_\d|scan_chain\d+_\w+_buffer$)")),
    ("logic rebuilt by timing repair", re.compile(r"^remap\d")),
    ("spare cells", re.compile(r"^spare_")),
    ("not attributed", None),
]
PHYSICAL = re.compile(r"^(FILLER|TAP_TAPCELL|PHY_EDGE_ROW)_")
SYNTHESIS_NAME = re.compile(r"^(_\d+_.*|.*\$.*)$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+([A-Za-z_]\w*)\s*\(", re.M)
BLOCK = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")
KEYWORDS = {"module", "macromodule", "function", "task", "return", "else", "new"}


class Failure(Exception):
    pass


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the synthesis report {path}: {error}")
    with handle:
        for line in handle:
            header = re.match(r"^=== (.+) ===", line)
            if header:
                name = header.group(1)
                modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0, "children": []}
                in_submodules = False
                continue
            if name is None:
                continue
            module = modules[name]
            total = re.match(r"^\s+(\d+)\s+([\d.]+) cells$", line)
            if total:
                module["cells"] = int(total.group(1))
                module["area"] = float(total.group(2))
                continue
            if re.match(r"^\s+\d+\s+- submodules$", line):
                in_submodules = True
                continue
            child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
            if in_submodules and child:
                module["children"].append((child.group(2), int(child.group(1))))
                continue
            cell = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
            if cell:
                count, kind = int(cell.group(1)), cell.group(2)
                if REGISTER.match(kind):
                    module["registers"] += count
                elif not kind.endswith(("_R", "_L", "_SL")):
                    module["macros"] += count
    return modules


def totals(modules, name):
    module = modules[name]
    result = {key: module[key] for key in ("cells", "area", "registers", "macros")}
    for child, count in module["children"]:
        below = totals(modules, child)
        for key in result:
            result[key] += count * below[key]
    return result


def unit_rows(modules, level, path):
    if level not in modules:
        raise Failure(f"{path} has no module {level}")
    rows = {}
    for child, count in modules[level]["children"]:
        unit = child.split("$")[0]
        figures = totals(modules, child)
        entry = rows.setdefault(unit, {"instances": 0, "cells": 0, "area": 0.0, "registers": 0, "macros": 0})
        entry["instances"] += count
        for key in ("cells", "area", "registers", "macros"):
            entry[key] += count * figures[key]
    own = modules[level]
    rows[f"{level} (own logic)"] = {"instances": 1, "cells": own["cells"], "area": own["area"],
                                    "registers": own["registers"], "macros": own["macros"]}
    return rows, totals(modules, level)


def read_instances(path, units):
    """Instance paths of the level's top module, generate labels included, as {path: module}."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the RTL {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    events = [(found.start(), "block", found) for found in BLOCK.finditer(text)]
    events += [(found.start(), "instance", found) for found in INSTANCE.finditer(text)]
    scopes = []
    instances = {}
    labels = set()
    for _, kind, found in sorted(events, key=lambda event: event[0]):
        if kind == "instance":
            module, name = found.groups()
            if module not in KEYWORDS:
                path_key = tuple(label for label in scopes if label) + (name,)
                instances[path_key] = module
        elif found.group(0) == "end":
            if not scopes:
                raise Failure(f"{path}: an end without a begin")
            scopes.pop()
        else:
            scopes.append(found.group(1))
            if found.group(1):
                labels.add(found.group(1))
    if not any(module in units for module in instances.values()):
        raise Failure(f"{path} instantiates none of the units {', '.join(sorted(units))}")
    return instances, labels


def read_components(path, level):
    """Instance names of a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise Failure(f"no layout {path}")
    design = None
    declared = None
    names = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                found = re.match(r"^DESIGN\s+(\S+)\s*;", line)
                if found:
                    design = found.group(1)
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"^\s*-\s+(\S+)\s+\S+", line)
            if found:
                names.append(re.sub(r"\\(.)", r"\1", found.group(1)))
        else:
            if declared is None:
                raise Failure(f"{path} has no COMPONENTS section")
            raise Failure(f"{path} ends inside its COMPONENTS section")
    if design != level:
        raise Failure(f"{path} is the layout of {design}, not {level}")
    if declared == 0 or len(names) != declared:
        raise Failure(f"{path} declares {declared} components and lists {len(names)}")
    return names


def placed_rows(names, instances, labels, units, level):
    scoped_units = {}
    own_instances = set()
    for path_key, module in instances.items():
        if module in units:
            scoped_units[path_key] = module
        else:
            own_instances.add(path_key[-1])
    depth = max(len(path_key) for path_key in scoped_units)

    counts = {}
    seen = {}
    unattributed = []
    for name in names:
        if PHYSICAL.match(name):
            row = "taps and fill"
        else:
            row = None
            parts = name.split(".")
            stripped = [re.sub(r"\[\d+\]$", "", part) for part in parts]
            for length in range(1, min(depth, len(parts) - 1) + 1):
                unit = scoped_units.get(tuple(label for label in stripped[:length]))
                if unit:
                    row = unit
                    seen.setdefault(unit, set()).add(".".join(parts[:length]))
                    break
            if row is None:
                for flow_row, pattern in FLOW_ROWS:
                    if pattern and pattern.match(name):
                        row = flow_row
                        break
            if row is None:
                inner = [part for part, label in zip(parts, stripped) if label not in labels]
                cell = inner[0] if len(inner) == 1 else ""
                if SYNTHESIS_NAME.match(cell) or re.sub(r"_\d+$", "", cell) in own_instances:
                    row = f"{level} (own logic)"
            if row is None:
                row = "not attributed"
                unattributed.append(name)
        counts[row] = counts.get(row, 0) + 1
    return counts, seen, unattributed


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def figure(value):
    return "-" if value is None else str(value)


def table(header, lines):
    widths = [max(len(row[i]) for row in lines + [list(header)]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(t.ljust(w) for t, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(t.ljust(w) for t, w in zip(row, widths)).rstrip() for row in lines]
    return text + [rule]


def level_section(level, report, rtl, layout):
    modules = read_report(report)
    rows, everything = unit_rows(modules, level, report)
    units = {name for name in rows if not name.startswith(level)}
    instances, labels = read_instances(rtl, units)
    names = read_components(layout, level)
    counts, seen, unattributed = placed_rows(names, instances, labels, units, level)

    # Every unit must be found in the layout, once for each of its instances.
    for unit in sorted(units):
        found = len(seen.get(unit, ()))
        if found != rows[unit]["instances"]:
            raise Failure(f"{layout}: {found} instances of {unit} keep their names, synthesis has "
                          f"{rows[unit]['instances']}")
    plan = PLAN[level]
    lines = []
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        planned = plan.get(name, (None, None))
        lines.append([name, str(row["instances"]), str(row["cells"]), str(row["registers"]), str(row["macros"]),
                      f"{row['area']:.0f}", figure(counts.get(name, 0)), figure(planned[0]), figure(planned[1])])
    for flow_row, _ in FLOW_ROWS:
        if counts.get(flow_row) or flow_row in plan:
            planned = plan.get(flow_row, (None, None))
            lines.append([flow_row, "", "-", "-", "-", "-", figure(counts.get(flow_row, 0)), figure(planned[0]),
                          figure(planned[1])])
    placed = len(names) - counts.get("taps and fill", 0)
    planned = plan.get("total", (None, None))
    lines.append(["total", "", str(everything["cells"]), str(everything["registers"]), str(everything["macros"]),
                  f"{everything['area']:.0f}", str(placed), figure(planned[0]), figure(planned[1])])
    lines.append(["taps and fill", "", "-", "-", "-", "-", figure(counts.get("taps and fill", 0)), "-", "-"])
    lines.append(["all components", "", "-", "-", "-", "-", str(len(names)), "-", "-"])

    header = ("unit", "instances", "cells", "registers", "macros", "area (um2)", "placed", "planned cells",
              "planned registers")
    title = LEVEL_NAMES[level]
    text = [title, "-" * len(title), ""]
    if level == "interp_top":
        text += ["The four stripes are black boxes here and count as macros.", ""]
    text += table(header, lines)
    text += ["", "Planned figures:", ""]
    text += [f"* {source}" for source in SOURCES[level]]
    if unattributed:
        print(f"{layout}: {len(unattributed)} components not attributed, such as {', '.join(unattributed[:5])}",
              file=sys.stderr)
    summary = {"cells": everything["cells"], "registers": everything["registers"], "placed": placed,
               "planned": planned, "digest": digest(layout)}
    return text, summary


def main():
    parser = argparse.ArgumentParser(description="Cells by unit, synthesized and placed, against the plan.")
    parser.add_argument("--rtl-id", required=True)
    parser.add_argument("--layouts", required=True, help="which layouts the DEFs are, for the first lines")
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("TOP", "REPORT", "RTL", "DEF"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sections = []
    summaries = {}
    for level, report, rtl, layout in arguments.level:
        if level not in PLAN:
            raise Failure(f"no plan for the level {level}")
        text, summaries[level] = level_section(level, report, rtl, layout)
        sections.append(text)

    digests = " and ".join(f"{LEVEL_NAMES[level].lower()} {summary['digest']}"
                           for level, summary in summaries.items())
    text = ["Cells by unit", "=============", "",
            f"Written by make cell-table from the synthesis reports of cells by module at RTL commit "
            f"{arguments.rtl_id}, and from the routed layouts of {arguments.layouts} (final DEFs, SHA-256 "
            f"{digests}).",
            "Registers count flops before the scan swap, and area is cell area in um2, macros included.",
            "Placed counts the layout's instances whose names keep the unit's instance path, macros included.",
            "The flow's buffers, clock tree and the logic that timing repair rebuilt have names of their own and",
            "are counted apart. Tie cells that the flow adds take the name of the cell that they tie and count",
            "with its unit. A dash means no figure.", ""]
    for section in sections:
        text += section + [""]

    lines = []
    for level, summary in summaries.items():
        cells, registers = summary["planned"]
        lines.append([LEVEL_NAMES[level].lower(), str(summary["cells"]), figure(cells),
                      f"{summary['cells'] / cells:.2f}" if cells else "-", str(summary["registers"]),
                      figure(registers), f"{summary['registers'] / registers:.2f}" if registers else "-",
                      str(summary["placed"])])
    text += ["Totals against the plan", "-----------------------", ""]
    text += table(("level", "cells", "planned", "ratio", "registers", "planned", "ratio", "placed"), lines)
    text += ["", "Placed is without taps and fill, and the top's counts each stripe as one instance."]

    temporary = arguments.output + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(temporary, arguments.output)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL cell table: {failure}")
        sys.exit(1)
