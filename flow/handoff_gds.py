import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWING_DATATYPE = 0


def fail(message):
    print(f"handoff_gds: {message}")
    sys.exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# The top's stream reads every kit cell that the partition uses twice, from
# the kit and from the partition's stream, and keeps both copies of its
# shapes. Cells are therefore compared by the set of their shapes.
def cell_content(layout, cell):
    content = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size():
            content[str(layout.get_info(layer))] = {str(shape) for shape in shapes.each()}
    content["instances"] = {f"{inst.cell.name} {inst.trans} {inst.size()}" for inst in cell.each_inst()}
    return content


def first_difference(layout, other, name):
    names = [layout.cell(index).name for index in layout.cell(name).called_cells()] + [name]
    other_names = {other.cell(index).name for index in other.cell(name).called_cells()} | {name}
    if set(names) != other_names:
        return f"cells {sorted(set(names) ^ other_names)[:5]} are in one only"
    for cell_name in names:
        mine = cell_content(layout, layout.cell(cell_name))
        theirs = cell_content(other, other.cell(cell_name))
        if mine != theirs:
            keys = sorted(key for key in set(mine) | set(theirs) if mine.get(key) != theirs.get(key))
            return f"{cell_name} differs on {', '.join(keys)}"
    return ""


def read_abstract(lef, tech, tech_lef, dbu):
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(lef, options)
    if abs(layout.dbu - dbu) > 1e-12:
        fail(f"{lef} reads at {layout.dbu} um per unit, the GDS at {dbu}")
    cells = [cell for cell in layout.each_cell() if not cell.is_empty()]
    if len(cells) != 1:
        fail(f"{lef} gives {len(cells)} cells, not one macro")
    return layout, cells[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs=2, metavar=("CELL", "GDS"))
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]

    # HARDENED PARTITION
    # The top's stream takes the partition's GDS as it stood when the top was
    # streamed, so it must still equal the partition's own stream.
    if arguments.partition:
        name, path = arguments.partition
        if not layout.has_cell(name):
            fail(f"{arguments.gds} holds no cell {name}")
        partition = db.Layout()
        partition.read(path)
        if not partition.has_cell(name):
            fail(f"{path} holds no cell {name}")
        instances = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        difference = first_difference(layout, partition, name)
        if difference:
            fail(f"cell {name} in {arguments.gds} differs from {path}: {difference}")
        print(f"{name}: {instances} instances in {top.name}, equal to {path}")

    # SRAM ABSTRACTS
    # The kit has no layout of its fakeram macros, so the stream leaves their
    # cells empty. Each gets the outline, pins and pin labels of its LEF, and
    # its pin shapes again on the drawing layer so that the routes land on
    # metal. The obstructions are left out.
    tech = db.Technology.technology_from_xml(open(arguments.tech).read())
    for lef in arguments.lef:
        abstract, macro = read_abstract(lef, tech, arguments.tech_lef, layout.dbu)
        if not layout.has_cell(macro.name):
            fail(f"{arguments.gds} holds no cell {macro.name}")
        cell = layout.cell(macro.name)
        if shape_count(layout, cell) or cell.child_cells():
            fail(f"cell {macro.name} in {arguments.gds} is not empty")
        for source in abstract.layer_indexes():
            info = abstract.get_info(source)
            shapes = macro.shapes(source)
            if not shapes.size():
                continue
            cell.shapes(layout.layer(info)).insert(shapes)
            if info.datatype == PIN_DATATYPE:
                drawing = db.LayerInfo(info.layer, DRAWING_DATATYPE)
                for shape in shapes.each():
                    if not shape.is_text():
                        cell.shapes(layout.layer(drawing)).insert(shape)
        print(f"{macro.name}: {shape_count(layout, cell)} shapes from {lef}")

    empty = [cell.name for cell in layout.each_cell() if not shape_count(layout, cell) and not cell.child_cells()]
    if empty:
        fail(f"cells still empty: {', '.join(sorted(empty))}")

    # Without timestamps the same layout always gives the same bytes.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"wrote {arguments.out}: {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
