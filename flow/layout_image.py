import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# CLASSES
classes = [
    ("die", 0xffffff, 0x000000, 1),
    ("logic", 0x9ccc9c, 0x9ccc9c, 0),
    ("buffer", 0xe8b040, 0xe8b040, 0),
    ("flop", 0x3a68b0, 0x3a68b0, 0),
    ("tap", 0xc8c8c8, 0xc8c8c8, 0),
    ("macro", 0xc8b8e0, 0x503080, 0),
    ("pin", 0xe03020, 0xe03020, 0),
]

def kind(master):
    if master.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    if master.startswith(("BUF", "HB", "INV")):
        return "buffer"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"

# SHAPES
drawing = db.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("PLACED")
layers = {name: drawing.layer(number, 0) for number, (name, _, _, _) in enumerate(classes)}
with open(boxes_file) as listing:
    for line in listing:
        fields = line.split()
        what, master = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        if what == "inst":
            what = kind(master)
        canvas.shapes(layers[what]).insert(db.Box(x0, y0, x1, y1))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.select_cell(view.cellview(index).layout().cell("PLACED").cell_index(), index)
view.clear_layers()
for number, (name, fill, frame, dither) in enumerate(classes):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = drawing.top_cell().bbox()
width = 1000
view.save_image(png_file, width, max(200, int(width * box.height() / box.width())))
