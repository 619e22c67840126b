"""Copies a layout's pin shapes onto the drawn metal and its pin texts onto the label datatype of each metal layer."""
import sys

import klayout.db as db

METALS = range(19, 91)  # M1 is 19 and M2 20, then M3 to M9 on the tens
PIN, DRAWN, LABEL = 251, 0, 2

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = labelled = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN or info.layer not in METALS:
        continue
    drawn = top.shapes(layout.layer(info.layer, DRAWN))
    labels = top.shapes(layout.layer(info.layer, LABEL))
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.insert(shape.text)
            labelled += 1
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            drawn.insert(shape)
            copied += 1
layout.write(target)
print(f"gds pins: {copied} pin shapes drawn and {labelled} pin texts labelled in {top.name}")
