import sys

import klayout.lay as lay

gds, layers, image = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

# routing metal M2 to M7, each in a colour of its own, and the die outline
colours = {(20, 0): 0x4060ff, (30, 0): 0xff4040, (40, 0): 0x40c040, (50, 0): 0xffa020, (60, 0): 0xd040d0,
           (70, 0): 0x40d0d0, (235, 0): 0xffffff}

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layers)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 1
    layer.next()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"{image}: {width} x {height} pixels")
