# layout picture from the boxes that picture.tcl writes:
# klayout -zz -r picture.py -rd boxes=FILE -rd png=FILE
import pya

colours = {
    "die": 0x000000, "bank": 0xb0b8c8, "keepout": 0xe8e0c8, "physical": 0xd0d0d0,
    "west": 0x1f5fbf, "relay": 0x2e9e4f, "south_east": 0xc0392b, "egress": 0xe67e22,
    "other": 0x505050, "pin": 0x8e44ad,
}
order = ["die", "keepout", "bank", "physical", "other", "relay", "west", "south_east", "egress", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("qdm_top")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(order)}

with open(boxes) as file:
    for line in file:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind in order:
    props = pya.LayerPropertiesNode()
    props.source = f"{order.index(kind)}/0@{index + 1}"
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 720)
