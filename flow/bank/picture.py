import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# a plain copy: one box a cell, one a macro, the pins, and the outline of the die
picture = pya.Layout()
picture.dbu = placed.dbu
drawing = picture.create_cell("qdm_bank")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
pins = picture.layer(3, 0)
outline = picture.layer(4, 0)

for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("fakeregfile"):
        drawing.shapes(macros).insert(box)
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        drawing.shapes(cells).insert(box)
for index in placed.layer_indexes():
    if placed.get_info(index).name == "M5.PIN":
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                drawing.shapes(pins).insert(shape.bbox().enlarged(120, 400))
drawing.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for layer, color, dither in ((outline, 0x000000, 1), (cells, 0x7090b0, 0), (macros, 0x203080, 0), (pins, 0xd02020, 0)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 640, 640)
