import glob
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

# usage: drc_windows.py PNG LABEL=DRC_FOLDER ...
png_file = sys.argv[1]
draws = [argument.split("=", 1) for argument in sys.argv[2:]]
if not draws or any(len(draw) != 2 for draw in draws):
    sys.exit("usage: drc_windows.py PNG LABEL=DRC_FOLDER ...")

colours = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd]
outline = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline.tcl")).read()
found_die = re.search(r"dabola_lu \{([\d.]+) ([\d.]+)\}", outline)
if not found_die:
    sys.exit("FAIL drc_windows: no dabola_lu outline in flow/outline.tcl")
DIE_WIDTH, DIE_HEIGHT = float(found_die.group(1)), float(found_die.group(2))


# WINDOW EXTENT
# Each window GDS is the die clipped to the window plus a halo, except the
# row and boundary layers, which stay whole. The window is the union of the
# layers whose shapes span less than 40 um each way.
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 40 or box.height() > 40:
            continue
        extent += box
    if extent.empty():
        sys.exit("FAIL drc_windows: no window extent in %s" % path)
    return extent


# WINDOWS OF EACH DRAW

found = []
for label, folder in draws:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit("FAIL drc_windows: no window GDS in %s" % folder)
    boxes = [window_box(path) for path in paths]
    found.append((label, boxes))

# Two windows of different draws are the same window when their centres lie
# within 3 um, since the halo is clipped at the die's edge.
def same(first, second):
    return abs(first.center().x - second.center().x) < 3 and abs(first.center().y - second.center().y) < 3


for label, boxes in found:
    width = sum(box.width() for box in boxes) / len(boxes)
    height = sum(box.height() for box in boxes) / len(boxes)
    print("%s: %d windows, about %.1f x %.1f um with halo" % (label, len(boxes), width, height))
distinct = []
for label, boxes in found:
    for box in boxes:
        if not any(same(box, other) for other in distinct):
            distinct.append(box)
print("all draws: %d distinct windows" % len(distinct))
for first in range(len(found)):
    for second in range(first + 1, len(found)):
        shared = sum(1 for box in found[first][1] if any(same(box, other) for other in found[second][1]))
        print("%s and %s share %d windows" % (found[first][0], found[second][0], shared))

# DRAWING
drawing = db.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("WINDOWS")
styles = [(0xffffff, 0x000000, 1)]
canvas.shapes(drawing.layer(0, 0)).insert(db.DBox(0, 0, DIE_WIDTH, DIE_HEIGHT))
font = db.TextGenerator.default_generator()
for number, (label, boxes) in enumerate(found):
    colour = colours[number % len(colours)]
    styles.append((colour, colour, 0))
    shapes = canvas.shapes(drawing.layer(number + 1, 0))
    for box in boxes:
        shapes.insert(box)
    legend = font.text("%s: %d windows" % (label, len(boxes)), drawing.dbu, 8.0)
    shapes.insert(legend.moved(int(200000 * number), -16000))
    shapes.insert(db.Box(int(200000 * number) - 10000, -16000, int(200000 * number) - 4000, -10000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.select_cell(view.cellview(index).layout().cell("WINDOWS").cell_index(), index)
view.clear_layers()
for number, (fill, frame, dither) in enumerate(styles):
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
picture = db.DBox(-15, -25, DIE_WIDTH + 15, DIE_HEIGHT + 10)
view.zoom_box(picture)
width = 2400
view.save_image(png_file, width, int(width * picture.height() / picture.width()))
print("Picture: %s" % png_file)
