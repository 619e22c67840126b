#!/usr/bin/env python3
# usage: cell_library.py KIT_MODEL_DIR OUTPUT
import re
import sys
from pathlib import Path

# The kit models only the regular threshold; the low and super-low threshold cells share its function.
THRESHOLDS = ("R", "L", "SL")

# Flop and latch outputs get 10 ps. With zero delay, a flop behind a clock gate sees the edge a few
# simulation steps after the flop that feeds it has already changed, and takes the new bit.
OUTPUT_DELAY = "#0.01 "

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end(primitive|module)\b", re.S | re.M)


def main():
    source, output = Path(sys.argv[1]), Path(sys.argv[2])
    primitives = {}
    modules = []
    # A final netlist also holds taps, fill and decaps, whose empty models stand in a file of their own
    for path in sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]:
        for block in BLOCK.finditer(path.read_text()):
            kind, name = block.group(1), block.group(2)
            if kind == "primitive":
                primitives.setdefault(name, block.group(0))
            else:
                modules.append(block.group(0))
    if not primitives or not modules:
        sys.exit(f"cell_library.py: no cell models in {source}")

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for text in modules:
            text = re.sub(r"^(\s*buf\s*)(\(\s*QN?\s*,)", rf"\1{OUTPUT_DELAY}\2", text, flags=re.M)
            for threshold in THRESHOLDS:
                handle.write("`celldefine\n" + text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}") +
                             "\n`endcelldefine\n\n")
    print(f"cell models: {len(modules)} cells in {len(THRESHOLDS)} thresholds, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
