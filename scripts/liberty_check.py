"""Compare a block's timing model with its routed layout, port by port, and fail on a miss over the tolerance."""

import re
import sys

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02


def read_report(path):
    side, clocks, ports, insertion, registers = None, {}, {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "side" and len(words) == 3:
                side = (words[1], words[2])
            elif kind == "clock" and len(words) == 4:
                clocks[words[1]] = (float(words[2]), words[3])
            elif kind == "port" and len(words) == 6:
                ports[words[1]] = (words[2], words[3], words[4], words[5])
            elif kind == "derate":
                continue
            elif kind == "insertion" and len(words) == 4:
                insertion[words[1]] = (words[2], words[3])
            elif kind == "registers" and len(words) == 7:
                registers.append(words[1:])
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    if side is None:
        raise ValueError(f"{path}: no side line")
    return side, clocks, ports, insertion, registers


def clock_tree_paths(path):
    """Earliest and latest insertion of each clock pin's rising edge, at an ideal edge (the first entry of each table)."""
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        start = pin.end()
        depth, end = 1, start
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        for group in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)\n\s*\}\s*\n\s*\}", body, re.S):
            rise = re.search(r'cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)', group.group(2))
            if rise is None:
                raise ValueError(f"{path}: clock tree path of {pin.group(1)} has no rising table")
            first = [float(rise.group(1).split(",")[0])]
            side = group.group(1)
            low, high = found.get(pin.group(1), (None, None))
            if side == "min":
                low = min(first)
            else:
                high = max(first)
            found[pin.group(1)] = (low, high)
    return found


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def allowed(reference):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


def main(layout_path, model_path, model_lib, title):
    try:
        layout_side, clocks, layout, insertion, registers = read_report(layout_path)
        model_side, model_clocks, model, _, _ = read_report(model_path)
        if layout_side[0] != "layout" or model_side[0] != "model" or layout_side[1] != model_side[1]:
            raise ValueError(f"the reports are of {' '.join(layout_side)} and {' '.join(model_side)}")
        trees = clock_tree_paths(model_lib)
    except (OSError, ValueError) as error:
        print(f"FAIL liberty check: {error}")
        return 1
    failures = []
    if not layout:
        failures.append("the layout's report has no port")
    if set(model_clocks) != set(clocks):
        failures.append(f"the model was timed with clocks {sorted(model_clocks)}, the layout with {sorted(clocks)}")

    # Worst figure of each bus over its bits, with the largest difference of any bit
    rows = {}
    for port, (clock, direction, first, second) in layout.items():
        if port not in model:
            failures.append(f"{port} is not in the model's report")
            continue
        model_first, model_second = model[port][2], model[port][3]
        names = ("setup", "hold") if direction == "input" else ("clock to output, latest", "clock to output, earliest")
        for name, reference, measured, worst in ((names[0], first, model_first, max), (names[1], second, model_second,
                                                 max if direction == "input" else min)):
            key = (bus(port), name)
            row = rows.setdefault(key, {"clock": clock, "layout": None, "model": None, "miss": 0.0, "bit": None,
                                        "bad": False, "paths": 0})
            if reference == "none" and measured == "none":
                continue
            if reference == "none" or measured == "none":
                row["bad"] = True
                failures.append(f"{port} {name}: a path in only one of layout ({reference}) and model ({measured})")
                continue
            reference, measured = float(reference), float(measured)
            row["paths"] += 1
            row["layout"] = reference if row["layout"] is None else worst(row["layout"], reference)
            row["model"] = measured if row["model"] is None else worst(row["model"], measured)
            miss = measured - reference
            if abs(miss) > abs(row["miss"]) or row["bit"] is None:
                row["miss"], row["bit"] = miss, port
            if abs(miss) > allowed(reference):
                row["bad"] = True
                failures.append(f"{port} {name}: model {measured:.1f} ps against {reference:.1f} ps in the layout")

    for source, (early, late) in insertion.items():
        if source not in trees or None in trees[source]:
            failures.append(f"the model has no clock tree path on {source}")
            continue
        for name, reference, measured in (("insertion, earliest", early, trees[source][0]),
                                          ("insertion, latest", late, trees[source][1])):
            reference = float(reference)
            bad = abs(measured - reference) > allowed(reference)
            rows[(source, name)] = {"clock": source, "layout": reference, "model": measured,
                                    "miss": measured - reference, "bit": source, "bad": bad, "paths": 1}
            if bad:
                failures.append(f"{source} {name}: model {measured:.1f} ps against {reference:.1f} ps in the layout")

    # Table
    print(title)
    print("=" * len(title))
    print()
    print(f"Misses over {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the layout's figure, whichever is larger, fail.")
    print()
    header = ("port", "clock", "figure", "layout ps", "model ps", "worst miss ps", "result")
    table = []
    for (port, name), row in rows.items():
        if row["paths"] == 0 and not row["bad"]:
            table.append((port, row["clock"], name, "no path", "no path", "--", "pass"))
            continue
        layout_text = "--" if row["layout"] is None else f"{row['layout']:.1f}"
        model_text = "--" if row["model"] is None else f"{row['model']:.1f}"
        table.append((port, row["clock"], name, layout_text, model_text, f"{row['miss']:+.1f}",
                      "FAIL" if row["bad"] else "pass"))
    widths = [max(len(header[column]), *(len(line[column]) for line in table)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()

    if registers:
        print("Clock arrival at the port registers in the layout")
        print()
        header = ("ports", "clock", "registers", "earliest ps", "latest ps", "skew ps")
        widths = [max(len(header[column]), *(len(line[column]) for line in registers)) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for line in registers:
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        print(rule)
        print()

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL liberty check, {title}: {len(failures)} misses")
        return 1
    print(f"PASS liberty check, {title}: {len(layout)} port bits and {len(insertion)} clock pins within the tolerance")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: liberty_check.py LAYOUT_REPORT MODEL_REPORT MODEL_LIBERTY TITLE", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
