# Picture of the routed top from its merged GDS: partitions with their logic
# and SRAMs, the spine and the estimator
import re
import pya

# The SRAM cells of the kit have no layout, so their outlines come from the LEF
sizes = {}
for lef in lef_files.split():
    with open(lef) as source:
        text = source.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

# Outlines of the partitions and the SRAMs, on layers of their own
outline_layer = layout.layer(1000, 0)
sram_layer = layout.layer(1001, 0)
wanted = [cell.cell_index() for cell in layout.each_cell() if cell.name in sizes or cell.name in ("igs_slice", "igs_est")]
iterator = pya.RecursiveInstanceIterator(layout, top)
iterator.targets = wanted
while not iterator.at_end():
    cell = iterator.inst_cell()
    trans = iterator.trans() * iterator.inst_trans()
    if cell.name in sizes:
        width, height = sizes[cell.name]
        box = pya.Box(0, 0, round(width / dbu), round(height / dbu))
        top.shapes(sram_layer).insert(box.transformed(trans))
    else:
        top.shapes(outline_layer).insert(cell.bbox().transformed(trans))
    iterator.next()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Routing layers from the bottom up, then the SRAMs and the partition
# outlines on top. The supply layers above M4 would hide the logic and are
# left out.
styles = [
    (19, 0xb8b8b8, 0xb8b8b8, 0, 0), (20, 0x7fa6e0, 0x7fa6e0, 0, 0),
    (30, 0x78c48a, 0x78c48a, 0, 0), (40, 0xe8b060, 0xe8b060, 0, 0),
    (1001, 0x604000, 0xf0d070, 0, 2), (1000, 0x000000, 0xffffff, 1, 2),
]
for number, frame, fill, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

die = top.bbox()
view.zoom_box(die.to_dtype(dbu))
width = int(picture_width)
view.save_image(png_file, width, int(width * die.height() / die.width()))
