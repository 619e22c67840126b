import hashlib
import json
import re
import sys

# Both levels' sign-off figures count a level's own standard cells: synth_cells every one in the synthesized
# netlist, logic_cells the same without buffers and ties, placed_cells those of the routed layout without taps,
# fill and decaps. Memories and hardened blocks are in none of them, so the block's total is the stripe's figure
# once for each copy plus the top's, and no instance is subtracted.
STAGES = [
    ("synthesis", "synth_cells"),
    ("synthesis, buffers and ties aside", "logic_cells"),
    ("final layout, taps, fill and decaps aside", "placed_cells"),
]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class Failure(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the sign-off report {path}: {error}")
    if not isinstance(report.get("figures"), dict) or not report.get("top"):
        raise Failure(f"{path} has no figures or no top")
    for _, figure in STAGES:
        value = report["figures"].get(figure)
        if value is None:
            raise Failure(f"no figure {figure} in {path}")
        if not isinstance(value, (int, float)) or value != int(value) or value <= 0:
            raise Failure(f"{figure} is {value!r} in {path}, not a count of cells")
    return report


def read_netlist(path, report, report_path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise Failure(f"cannot read the netlist {path}: {error}")

    # The netlist must be the one that the sign-off run read.
    digest = hashlib.sha256(data).hexdigest()
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or digest not in inputs.values():
        raise Failure(f"{path} is not among the inputs of {report_path}")

    text = re.sub(r"/\*.*?\*/", " ", data.decode(errors="replace"), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            instances[found.group(1)] = instances.get(found.group(1), 0) + 1
    if not instances:
        raise Failure(f"no instance in {path}")
    return instances


def grouped(number):
    return f"{number:,}"


def main(stripe_report_path, stripe_netlist_path, top_report_path, top_netlist_path):
    stripe = read_report(stripe_report_path)
    top = read_report(top_report_path)
    stripe_cells = read_netlist(stripe_netlist_path, stripe, stripe_report_path)
    top_cells = read_netlist(top_netlist_path, top, top_report_path)

    # Each level's netlist against its figure
    copies = top_cells.get(stripe["top"], 0)
    if not copies:
        raise Failure(f"{top_netlist_path} has no instance of {stripe['top']}")
    levels = {}
    for name, report, cells, path in (("stripe", stripe, stripe_cells, stripe_netlist_path),
                                      ("top", top, top_cells, top_netlist_path)):
        standard = sum(count for cell, count in cells.items() if STANDARD_CELL.search(cell))
        others = {cell: count for cell, count in cells.items() if not STANDARD_CELL.search(cell)}
        if standard != report["figures"]["synth_cells"]:
            raise Failure(f"{path} has {standard} standard cells, its report's synth_cells is "
                          f"{report['figures']['synth_cells']}")
        levels[name] = (standard, others)
        print(f"{name}: {grouped(sum(cells.values()))} instances in {path}: {grouped(standard)} standard cells, "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())))
    memories = sum(count for cell, count in levels["top"][1].items() if cell != stripe["top"]) \
        + copies * sum(levels["stripe"][1].values())
    print(f"the block: {copies} copies of {stripe['top']} and {memories} memories, which no figure below counts")
    print()

    # Totals
    print("rule: block = copies x stripe + top")
    print()
    rows = []
    totals = {}
    for stage, figure in STAGES:
        stripe_value = int(stripe["figures"][figure])
        top_value = int(top["figures"][figure])
        totals[figure] = copies * stripe_value + top_value
        rows.append((stage, figure, grouped(stripe_value), str(copies), grouped(top_value), grouped(totals[figure])))
    header = ("stage", "figure", "stripe", "copies", "top", "block")
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()

    # The sign-off's own total of both levels counts logic_cells.
    levels_figure = top["figures"].get("all_levels_cells")
    if levels_figure is None:
        raise Failure(f"no figure all_levels_cells in {top_report_path}")
    if int(levels_figure) != totals["logic_cells"]:
        raise Failure(f"all_levels_cells is {grouped(int(levels_figure))} in {top_report_path}, the rule gives "
                      f"{grouped(totals['logic_cells'])}")
    print(f"all_levels_cells of {top_report_path}: {grouped(int(levels_figure))}, equal to the logic_cells total")
    print(f"PASS block cells: {grouped(totals['synth_cells'])} at synthesis, "
          f"{grouped(totals['placed_cells'])} in the final layouts")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: block_cells.py STRIPE_REPORT STRIPE_NETLIST TOP_REPORT TOP_NETLIST", file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except Failure as failure:
        print(f"FAIL block cells: {failure}")
        sys.exit(1)
