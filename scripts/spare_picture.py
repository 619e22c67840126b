import re
import sys

import klayout.db as db
import klayout.lay as lay

# Each spare cell is drawn as a square of this half-width, since the cells would vanish at a top's scale.
MARK_UM = 2.0


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: spare_picture.py DEF PNG UM_PER_PIXEL LEF...")
    def_path, png, um_per_pixel, lefs = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4:]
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
    top.shapes(outline).insert(db.DBox(*die))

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
            top.shapes(spares).insert(db.DBox(x - MARK_UM, y - MARK_UM, x + MARK_UM, y + MARK_UM))
            count += 1
    if count == 0:
        sys.exit(f"spare picture: no spare cell in {def_path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for layer, frame, fill, pattern in ((outline, "#000000", "#ffffff", 0), (macros, "#406080", "#a0c0e0", 0),
                                        (spares, "#c00000", "#ff3030", 0)):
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
    print(f"spare picture: {count} spare cells of {def_path} in {png}")


main()
