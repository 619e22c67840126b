# The abstract keeps the block's wires in its edge band as obstructions, so a pin's own stub stood in the end-of-line
# keep-out of the top's wire ending on the pin. Metal on the pin's layer that touches the pin, directly or through
# other shapes of the band, is the pin's net, so it joins the pin. Shapes that reach the interior stay obstructions.

import re
import sys


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    path, band = sys.argv[1], float(sys.argv[2])
    lines = open(path).read().split("\n")

    size = next(re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines if re.match(r"\s*SIZE\s", line))
    width, height = float(size.group(1)), float(size.group(2))

    def in_band(rect):
        return rect[1] >= height - band or rect[3] <= band or rect[0] >= width - band or rect[2] <= band

    # Pins: their rectangles by layer, and the line after each port's last rectangle
    pins = {}
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"rects": [], "insert": {}}
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            pins[pin]["rects"].append((layer, rect))
            pins[pin]["insert"][layer] = number + 1
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

    # Obstructions by layer
    start = next(number for number, line in enumerate(lines) if line.strip() == "OBS")
    end = next(number for number in range(start, len(lines)) if lines[number].strip() == "END")
    obstructions = []
    layer = None
    for number in range(start + 1, end):
        words = lines[number].split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            obstructions.append((number, layer, tuple(float(value) for value in words[1:5])))

    # Grow each pin through the band's shapes on its layers
    taken = {}
    for name, pin in pins.items():
        grown = list(pin["rects"])
        changed = True
        while changed:
            changed = False
            for number, layer, rect in obstructions:
                if number in taken or not in_band(rect):
                    continue
                if any(layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in grown):
                    taken[number] = (name, layer, rect)
                    grown.append((layer, rect))
                    changed = True

    # Rewrite: taken shapes leave the obstructions and follow their pin's rectangles on that layer
    additions = {}
    for number, (name, layer, rect) in taken.items():
        if layer not in pins[name]["insert"]:
            sys.exit(f"abstract pins: {name} has no port on {layer}")
        text = "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;"
        additions.setdefault(pins[name]["insert"][layer], []).append(text)
    output = []
    for number, line in enumerate(lines):
        if number in additions:
            output.extend(additions[number])
        if number not in taken:
            output.append(line)
    open(path, "w").write("\n".join(output))
    print(f"abstract pins: {len(taken)} shapes of the edge band joined {len({n for n, _, _ in taken.values()})} pins")


main()
