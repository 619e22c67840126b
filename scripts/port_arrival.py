import sys
from decimal import ROUND_HALF_UP, Decimal

# Row names of the integration notes, in their order
GROUPS = [
    ("axi_*", "AXI"),
    ("pix*", "pixel streams"),
    ("frame_sync", "frame sync"),
    ("ring_in_*", "ring inputs"),
    ("ring_out_*", "ring outputs"),
]
SINKS = [
    ("clk", "every sink, through both levels"),
    ("ring_clk", "every sink"),
]


class Failure(Exception):
    pass


def read_report(path):
    side, registers, insertion = None, {}, {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "side" and len(words) == 3:
            side = words[1]
        elif words[0] == "registers" and len(words) == 7:
            registers[words[1]] = words[2:]
        elif words[0] == "insertion" and len(words) == 4:
            insertion[words[1]] = words[2:]
    if side != "layout":
        raise Failure(f"{path} is not the layout side of the model check")
    return registers, insertion


def tenths(text, where):
    if text == "none":
        raise Failure(f"{where} has no arrival")
    return str(Decimal(text).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP))


def main(slow_path, fast_path, run):
    corners = [read_report(slow_path), read_report(fast_path)]

    # Port register groups, then every sink of each clock
    rows = []
    for number, (pattern, name) in enumerate(GROUPS):
        found = [registers.get(pattern) for registers, _ in corners]
        if None in found:
            raise Failure(f"no registers of {pattern} in {slow_path if found[0] is None else fast_path}")
        (clock, count, *_), fast = found[0], found[1]
        if fast[:2] != [clock, count]:
            raise Failure(f"{pattern}: {clock} with {count} registers at the slow corner, {fast[0]} with {fast[1]} "
                          "at the fast one")
        if count == "0":
            raise Failure(f"{pattern} has no register with a clock arrival")
        label = f"{name} ({count} registers)" if number == 0 else f"{name} ({count})"
        row = [label, f"``{clock}``"]
        for corner, values in zip(("slow", "fast"), found):
            row.append(f"{tenths(values[2], pattern)} to {tenths(values[3], pattern)}")
            row.append("--" if count == "1" else tenths(values[4], pattern))
        rows.append(row)
    for clock, name in SINKS:
        found = [insertion.get(clock) for _, insertion in corners]
        if None in found:
            raise Failure(f"no insertion of {clock} in {slow_path if found[0] is None else fast_path}")
        row = [name, f"``{clock}``"]
        for values in found:
            row += [f"{tenths(values[0], clock)} to {tenths(values[1], clock)}", "--"]
        rows.append(row)

    # Table
    header = ["port registers", "clock", "slow, ps", "slow skew", "fast, ps", "fast skew"]
    widths = [max(least, len(header[column]), *(len(row[column]) for row in rows))
              for column, least in enumerate((37, 12, 17, 10, 17, 10))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Clock arrival at the top's port registers from its clock pins, without derates ({run}).")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: port_arrival.py SLOW_REPORT FAST_REPORT RUN", file=sys.stderr)
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except Failure as failure:
        print(f"FAIL port arrival: {failure}")
        sys.exit(1)
