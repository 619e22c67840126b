"""Count cells, registers and area by unit from the synthesis report of cells by module, as reStructuredText."""

import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    with open(path) as handle:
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


def main(report, top):
    modules = read_report(report)
    rows = {}
    for child, count in modules[top]["children"]:
        unit = child.split("$")[0]
        figures = totals(modules, child)
        entry = rows.setdefault(unit, {"instances": 0, "cells": 0, "area": 0.0, "registers": 0, "macros": 0})
        entry["instances"] += count
        for key in ("cells", "area", "registers", "macros"):
            entry[key] += count * figures[key]
    own = modules[top]
    rows[f"{top} (own logic)"] = {"instances": 1, "cells": own["cells"], "area": own["area"],
                                  "registers": own["registers"], "macros": own["macros"]}
    everything = totals(modules, top)
    header = ("unit", "instances", "cells", "registers", "macros", "area (um2)")
    lines = [[name, str(r["instances"]), str(r["cells"]), str(r["registers"]), str(r["macros"]), f"{r['area']:.0f}"]
             for name, r in sorted(rows.items(), key=lambda item: -item[1]["cells"])]
    lines.append(["total", "", str(everything["cells"]), str(everything["registers"]), str(everything["macros"]),
                  f"{everything['area']:.0f}"])
    widths = [max(len(row[i]) for row in lines + [list(header)]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
