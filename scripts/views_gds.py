# GDS of cckrx read in KLayout: top cells, the top's extent and its pin labels
#
# Run in KLayout: klayout -b -r scripts/views_gds.py -rd gds=FILE.gds -rd report=FILE.json

import json

import pya

layout = pya.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
found = {"top_cells": tops, "dbu": layout.dbu}

top = layout.cell("cckrx")
if top is not None:
    box = top.dbbox()
    found["extent"] = [box.left, box.bottom, box.right, box.top]

    # labels straight in the top cell, by text and layer
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(pya.Shapes.STexts):
            labels.setdefault(shape.text_string, []).append(f"{info.layer}/{info.datatype}")
    found["labels"] = labels
    found["instances"] = top.child_instances()

with open(report, "w") as out:
    json.dump(found, out)
