# Layout picture of a GDS
# klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd png=OUT.png -rd width=800

import pya

width = int(globals().get("width", "800"))

# metal layers of the ASAP7 map and their colours
metals = {20: 0x3050c0, 30: 0x30a050, 40: 0xc08020, 50: 0xc03060, 60: 0x20a0c0, 70: 0x8040c0}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

for layer in view.each_layer():
    number = layer.source_layer
    layer.visible = number in metals or number == 235
    if number in metals:
        layer.fill_color = metals[number]
        layer.frame_color = metals[number]
        layer.dither_pattern = 0
    elif number == 235:
        layer.frame_color = 0xffffff
        layer.dither_pattern = 1
        layer.width = 1

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
