# Picture of a placed level: partitions or SRAMs, cells, taps and spares
import pya

# One layer per kind of object, from the box list in database units
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("igs_top")
layers = {name: picture.layer(number, 0) for number, name in
          enumerate(("die", "partition", "cell", "tap", "spare"), start=1)}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))
die = canvas.bbox()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
colors = {"die": (0x000000, 0xffffff, -1), "partition": (0x304070, 0xc8d2e6, 0),
          "cell": (0xb03020, 0xd05030, 0), "tap": (0x909090, 0xb0b0b0, 0),
          "spare": (0x00a040, 0x00c050, 0)}
for index, (name, layer) in enumerate(layers.items()):
    frame, fill, pattern = colors[name]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern if pattern >= 0 else 1
    properties.width = 3 if name == "spare" else 1
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(die.to_dtype(picture.dbu))
width = 1000
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)
