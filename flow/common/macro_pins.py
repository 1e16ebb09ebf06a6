# Pin layouts of the kit's memory macros, which ship with a LEF and no layout
# Run as: klayout -zz -r flow/common/macro_pins.py -rd lyt=TECH.lyt -rd out=OUT.gds -rd lefs="A.lef B.lef"
import re

import klayout.db as db

# GDS layers of the metals, from the kit's layer map
layer_numbers = {}
for name, number in re.findall(r"'(M\d) : (\d+)/0'", open(lyt).read()):
    layer_numbers[name] = int(number)

layout = db.Layout()
layout.dbu = 0.00025

# One cell for each MACRO, holding the rectangles of its pins
for lef in lefs.split():
    macro = None
    in_properties = False
    in_pin = False
    layer = None
    for line in open(lef):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO":
            macro = layout.create_cell(words[1])
        elif words[0] == "PIN":
            in_pin = True
        elif in_pin and words[:2] == ["END", "PORT"]:
            layer = None
        elif in_pin and words[0] == "END":
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            if words[1] not in layer_numbers:
                raise RuntimeError(f"{lef}: no GDS layer for {words[1]}")
            layer = layout.layer(layer_numbers[words[1]], 0)
        elif in_pin and words[0] == "RECT":
            if macro is None or layer is None:
                raise RuntimeError(f"{lef}: RECT outside a pin's port")
            macro.shapes(layer).insert(db.DBox(*[float(value) for value in words[1:5]]))
    if macro is None or macro.is_empty():
        raise RuntimeError(f"{lef}: no MACRO with pins")
    print(f"{macro.name}: {sum(macro.shapes(index).size() for index in layout.layer_indexes())} pin rectangles")

layout.write(out)
