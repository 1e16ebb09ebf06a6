# Layout picture of a GDS with the outline and instance name of every block placed in it
# klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=800 [-rd tech=IN.lyt]

import itertools
import os
import re

import pya

width = int(globals().get("width", "800"))
text_pixels = float(globals().get("text_pixels", "8"))

# Block sizes are read from the LEFs named in the technology file written beside the GDS, because
# the kit's SRAM macros have no layout and their GDS cells are empty.
technology_file = globals().get("tech") or os.path.splitext(gds)[0] + ".lyt"
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
blocks = {}
for name in options.lefdef_config.lef_files:
    with open(os.path.join(os.path.dirname(technology_file), name)) as file:
        lef = file.read()
    for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef, re.M | re.S):
        body = macro.group(2)
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
        if size and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
            left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0, 0)
            right, upper = left + float(size.group(1)), bottom + float(size.group(2))
            blocks[macro.group(1)] = pya.DBox(left, bottom, right, upper)

# metal layers of the ASAP7 map, dimmed so that outlines and names stand out
metals = {20: 0x1c3070, 30: 0x1c6030, 40: 0x704c14, 50: 0x701c38, 60: 0x146070, 70: 0x4c2670}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#ffffff")

for layer in view.each_layer():
    number = layer.source_layer
    layer.visible = (number in metals and layer.source_datatype == 0) or number == 235
    if number in metals:
        layer.fill_color = metals[number]
        layer.frame_color = metals[number]
        layer.dither_pattern = 0
    elif number == 235:
        layer.frame_color = 0x808080
        layer.dither_pattern = 1
        layer.width = 1

layout = view.cellview(0).layout()
top = view.cellview(0).cell
frame = top.dbbox()
scale = width / frame.width()

# Names use KLayout's sans-serif stroke font (font 2) because the bitmap font cannot turn. Its
# advances are those of the Hershey simplex font, about 1/19 of the text size per unit.
text_size = text_pixels / scale
pitch = 1.5 * text_size
letters = [19, 19, 18, 19, 18, 12, 19, 19, 8, 10, 17, 8, 30,
           19, 19, 19, 19, 13, 17, 12, 19, 16, 22, 17, 16, 17]
widths = dict(zip("abcdefghijklmnopqrstuvwxyz0123456789._", letters + [20] * 10 + [10, 16]))


def extent(rows):
    return max(sum(widths.get(character, 21) for character in row) for row in rows) * text_size / 19


def split(name, lines):
    parts = name.split(".")
    best = None
    for cuts in itertools.combinations(range(1, len(parts)), lines - 1):
        bounds = (0,) + cuts + (len(parts),)
        rows = [".".join(parts[a:b]) + ("." if b < len(parts) else "") for a, b in zip(bounds, bounds[1:])]
        if best is None or extent(rows) < extent(best):
            best = rows
    return best


# A long name is broken at hierarchy dots into up to three lines. A label too thick for its block
# goes beside it, on the right of a tall block or below a wide one.
def label(name, box):
    turned = box.height() > box.width()
    along, across = (box.height(), box.width()) if turned else (box.width(), box.height())
    for lines in range(1, min(3, name.count(".") + 1) + 1):
        rows = split(name, lines)
        if extent(rows) <= along - 6 / scale:
            break

    length = extent(rows)
    thickness = len(rows) * pitch
    place = pya.DTrans(pya.DTrans.R90 if turned else pya.DTrans.R0, box.center().to_v())
    centre = 0
    if thickness > across - 2 / scale:
        centre = -(across + thickness) / 2 - 2 / scale
        if not frame.contains(place * pya.DPoint(0, centre - thickness / 2)):
            centre = -centre

    # A centred text is centred on its capitals, so each line moves up to centre the descenders.
    texts = []
    for row, line in enumerate(rows):
        offset = centre + ((len(rows) - 1) / 2 - row) * pitch + 0.2 * text_size
        text = pya.DText(line, place * pya.DTrans(pya.DVector(-length / 2, offset)))
        text.size = text_size
        text.font = 2
        text.halign = pya.HAlign.HAlignLeft
        text.valign = pya.VAlign.VAlignCenter
        texts.append(text)
    backing = pya.DBox(-length / 2, centre - thickness / 2, length / 2, centre + thickness / 2)
    return texts, place * backing.enlarged(1.5 / scale)


# blocks in the top cell, named by the instance property of the GDS
outlines = layout.layer(pya.LayerInfo(1000, 0))
names = layout.layer(pya.LayerInfo(1000, 1))
backings = layout.layer(pya.LayerInfo(1000, 2))
for instance in top.each_inst():
    shape = blocks.get(instance.cell.name)
    if shape is None:
        continue
    box = instance.dcplx_trans * shape
    texts, backing = label(instance.property(1) or instance.cell.name, box)
    top.shapes(outlines).insert(box)
    top.shapes(backings).insert(backing)
    for text in texts:
        top.shapes(names).insert(text)

# The view draws the last layer of its list on top. The names layer is black so that the dot at
# each text origin vanishes into the backing (the text colour is set with the view).
drawing = (("1000/2@1", 0x000000, 0), ("1000/0@1", 0xffe070, 1), ("1000/1@1", 0x000000, 0))
for source, colour, pattern in drawing:
    node = pya.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)

height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(png, width, height)
