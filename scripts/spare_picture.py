import re
import sys

import klayout.db as db
import klayout.lay as lay

# Each spare cell is drawn as a square of this half-width, since the cells would vanish at a top's scale, and
# the wires of the nets named with --nets as paths of this width.
MARK_UM = 2.0
WIRE_UM = 1.0


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def net_wires(text, nets_start, name, units):
    """The routed segments of one net of the DEF, as lists of points in microns."""
    start = text.find(f"\n    - {name} ", nets_start)
    if start < 0:
        sys.exit(f"spare picture: no net {name}")
    end = text.index(";\n", start)
    wires = []
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text[start:end])[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
            last = points[-1] if points else None
            if (x == "*" or y == "*") and last is None:
                sys.exit(f"spare picture: unparsed wire of {name}: {piece.strip()}")
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        if len(points) >= 2:
            wires.append(points)
    if not wires:
        sys.exit(f"spare picture: net {name} has no routed wire")
    return wires


def main():
    arguments = sys.argv[1:]
    nets = []
    if len(arguments) >= 2 and arguments[0] == "--nets":
        nets = [name for name in arguments[1].split(",") if name]
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit("usage: spare_picture.py [--nets NET,...] DEF PNG UM_PER_PIXEL LEF...")
    def_path, png, um_per_pixel, lefs = arguments[0], arguments[1], float(arguments[2]), arguments[3:]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes(lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    used = layout.layer(4, 0)
    wires = layout.layer(5, 0)
    top.shapes(outline).insert(db.DBox(*die))

    # With --nets, the spares on those nets are drawn apart, with the nets' wires
    nets_start = text.index("\nNETS")
    on_nets = set()
    for name in nets:
        start = text.find(f"\n    - {name} ", nets_start)
        if start >= 0:
            header = text[start:text.index("\n", start + 1)]
            on_nets.update(re.findall(r"\( (spare_\S+) \S+ \)", header))
        for points in net_wires(text, nets_start, name, units):
            top.shapes(wires).insert(db.DPath([db.DPoint(x, y) for x, y in points], WIRE_UM))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    count = 0
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            mark = 1.5 * MARK_UM if name in on_nets else MARK_UM
            top.shapes(used if name in on_nets else spares).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))
            count += 1
    if count == 0:
        sys.exit(f"spare picture: no spare cell in {def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for layer, frame, fill, pattern in ((outline, "#000000", "#ffffff", 0), (macros, "#406080", "#a0c0e0", 0),
                                        (spares, "#c00000", "#ff3030", 0), (wires, "#008000", "#00c000", 0),
                                        (used, "#000000", "#ffd000", 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    width = int((die[2] - die[0] + 4) / um_per_pixel)
    height = int((die[3] - die[1] + 4) / um_per_pixel)
    view.save_image(png, width, height)
    print(f"spare picture: {count} spare cells of {def_path} in {png}, {len(on_nets)} on the nets given"
          f"{': ' + ' '.join(sorted(on_nets)) if on_nets else ''}")


main()
