import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")
METALS = [f"M{index}" for index in range(1, 10)]


class Unreadable(Exception):
    pass


# KIT LAYERS
# The kit's LEF/DEF layer map for KLayout gives each metal's drawing, pin and
# label layer in the GDS.
def read_layer_map(path):
    text = open(path).read()
    entries = re.findall(r"'(\w+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text)
    if not entries:
        raise Unreadable(f"{path}: no LEF/DEF layer map")
    layers = defaultdict(dict)
    for name, purpose, number, datatype in entries:
        layers[name][purpose.lstrip(".") or "DRAWING"] = (int(number), int(datatype))
    missing = [metal for metal in METALS if set(layers[metal]) != {"DRAWING", "PIN", "LABEL"}]
    if missing:
        raise Unreadable(f"{path}: no drawing, pin and label layers for {', '.join(missing)}")
    return layers


# LEF
def read_lef(path, name):
    macro = {"pins": {}, "obs": []}
    pin = None
    section = None
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            where = f"{path} line {number}"
            keyword = fields[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or fields == ["END", "UNITS"]:
                continue
            if keyword == "MACRO":
                if fields[1] != name:
                    raise Unreadable(f"{where}: macro {fields[1]}, not {name}")
                section = "macro"
            elif keyword == "CLASS" and section == "macro":
                macro["class"] = fields[1]
            elif keyword == "FOREIGN" and section == "macro":
                macro["foreign"] = fields[1:4]
            elif keyword == "SIZE" and section == "macro":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN" and section == "macro":
                pin = {"rects": [], "direction": None, "use": None}
                macro["pins"][fields[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = fields[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = fields[1]
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "OBS" and section == "macro":
                section = "obs"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = fields[1]
            elif keyword == "RECT" and section in ("port", "obs") and layer and len(fields) == 6:
                box = tuple(float(value) for value in fields[1:5])
                (pin["rects"] if section == "port" else macro["obs"]).append((layer, box))
            elif keyword == "END" and len(fields) == 1 and section in ("port", "obs"):
                section = "pin" if section == "port" else "macro"
                layer = None
            elif keyword == "END" and section == "pin" and len(fields) == 2:
                section = "macro"
            elif keyword == "END" and section == "macro" and fields[1] == name:
                section = "done"
            elif fields == ["END", "LIBRARY"] and section == "done":
                section = "end"
            else:
                raise Unreadable(f"{where}: cannot read '{line.strip()}'")
    if section != "end":
        raise Unreadable(f"{path}: ends inside {section or 'the header'}")
    for key in ("class", "foreign", "size"):
        if key not in macro:
            raise Unreadable(f"{path}: no {key.upper()}")
    return macro


# DEF
# Only the die area and the pins are read. Every pin placement in this design
# is N, so a pin's boxes are offsets from its placed point.
DEF_PIN = re.compile(r"^- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$")
DEF_LAYER = re.compile(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
DEF_PLACED = re.compile(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$")


def read_def(path, name):
    design = {"pins": {}}
    section = "header"
    pin = None
    pending = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = " ".join(line.split())
            where = f"{path} line {number}"
            if section == "header":
                if text.startswith("DESIGN "):
                    if text.split()[1] != name:
                        raise Unreadable(f"{where}: design {text.split()[1]}, not {name}")
                elif text.startswith("UNITS DISTANCE MICRONS "):
                    design["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA "):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(points) != 4:
                        raise Unreadable(f"{where}: die area is not a rectangle")
                    design["die"] = tuple(points)
                elif text.startswith("PINS "):
                    design["count"] = int(text.split()[1])
                    section = "pins"
                continue
            if text == "END PINS":
                break
            if match := DEF_PIN.match(text):
                pin = {"net": match.group(2), "special": bool(match.group(3)), "direction": match.group(4),
                       "use": match.group(5), "rects": []}
                design["pins"][match.group(1)] = pin
            elif text == "+ PORT" and pin is not None:
                pending = []
            elif (match := DEF_LAYER.match(text)) and pin is not None:
                pending.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            elif (match := DEF_PLACED.match(text)) and pin is not None:
                if match.group(4) != "N":
                    raise Unreadable(f"{where}: pin placed {match.group(4)}, only N is read")
                x, y = int(match.group(2)), int(match.group(3))
                for layer, (left, bottom, right, top) in pending:
                    pin["rects"].append((layer, (x + left, y + bottom, x + right, y + top)))
                pending = []
            else:
                raise Unreadable(f"{where}: cannot read '{text}'")
        else:
            raise Unreadable(f"{path}: no END PINS")
    for key in ("units", "die"):
        if key not in design:
            raise Unreadable(f"{path}: no {key}")
    if len(design["pins"]) != design["count"]:
        raise Unreadable(f"{path}: {len(design['pins'])} pins read of {design['count']}")
    return design


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, level, name, passed, detail):
        self.failures += not passed
        self.lines.append(f"{'pass' if passed else 'FAIL'} {level} {name}: {detail}")


def microns(box, units):
    return tuple(round(value / units, 4) for value in box)


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_level(report, level, lef_path, gds_path, def_path, layers):
    lef = read_lef(lef_path, level)
    design = read_def(def_path, level)
    units = design["units"]
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        raise Unreadable(f"{gds_path}: top cells {[cell.name for cell in tops]}, not {level} alone")
    top = tops[0]
    dbu = layout.dbu

    def gds_box(box):
        return (round(box.left * dbu, 4), round(box.bottom * dbu, 4), round(box.right * dbu, 4), round(box.top * dbu, 4))

    def layer_index(metal, purpose):
        index = layout.find_layer(*layers[metal][purpose])
        return index

    # SIZE
    width, height = lef["size"]
    die = microns(design["die"], units)
    outline_index = layout.find_layer(*layers["DIEAREA"]["DRAWING"])
    outlines = [gds_box(shape.bbox()) for shape in top.shapes(outline_index).each()] if outline_index is not None else []
    report.item(level, "class", lef["class"] == "BLOCK" and lef["foreign"] == [level, "0", "0"],
                f"CLASS {lef['class']}, FOREIGN {' '.join(lef['foreign'])}")
    report.item(level, "size", die == (0, 0, width, height),
                f"LEF {width} x {height} um, DEF die {die[2] - die[0]:g} x {die[3] - die[1]:g} um from ({die[0]:g}, {die[1]:g})")
    report.item(level, "outline", outlines == [(0, 0, width, height)] and gds_box(top.bbox()) == (0, 0, width, height),
                f"GDS outline {outlines}, every shape within {gds_box(top.bbox())}")

    # PINS
    labels = defaultdict(list)
    pin_shapes = defaultdict(list)
    for metal in METALS:
        label_index = layer_index(metal, "LABEL")
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels[shape.text_string].append((metal, shape.text_dpos))
        pin_index = layer_index(metal, "PIN")
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                pin_shapes[metal].append(gds_box(shape.bbox()))
    names = set(lef["pins"])
    report.item(level, "pin names", names == set(design["pins"]) == set(labels),
                f"{len(names)} in the LEF, {len(design['pins'])} in the DEF, {len(labels)} labels in the GDS; "
                f"LEF only {sorted(names - set(design['pins']))[:5]}, DEF only {sorted(set(design['pins']) - names)[:5]}, "
                f"GDS only {sorted(set(labels) - names)[:5]}")

    wrong = defaultdict(list)
    for name, pin in sorted(lef["pins"].items()):
        supply = pin["use"] in SUPPLY_USES
        def_pin = design["pins"].get(name)
        if not pin["rects"]:
            wrong["no shape"].append(name)
            continue
        if def_pin is None:
            continue
        def_rects = [(layer, microns(box, units)) for layer, box in def_pin["rects"]]
        if pin["direction"] != def_pin["direction"] or pin["use"] != def_pin["use"]:
            wrong["direction or use against the DEF"].append(name)
        # A supply pin's straps may be written in segments, each within a strap.
        if supply:
            if not all(any(layer == other and inside(box, def_box) for other, def_box in def_rects) for layer, box in pin["rects"]):
                wrong["supply shape outside the DEF's"].append(name)
            if not all(any(inside(box, gds) for gds in pin_shapes[layer]) for layer, box in pin["rects"]):
                wrong["supply shape outside the GDS pin shapes"].append(name)
        else:
            if sorted(pin["rects"]) != sorted(def_rects):
                wrong["shapes unlike the DEF's"].append(name)
            if not all(box in pin_shapes[layer] for layer, box in pin["rects"]):
                wrong["shapes not in the GDS pin layer"].append(name)
            if not any(box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height for _, box in pin["rects"]):
                wrong["off the die edge"].append(name)
        if not any(metal == layer and box[0] <= point.x <= box[2] and box[1] <= point.y <= box[3]
                   for metal, point in labels.get(name, []) for layer, box in pin["rects"]):
            wrong["label outside its shapes"].append(name)
    signals = sum(pin["use"] not in SUPPLY_USES for pin in lef["pins"].values())
    report.item(level, "pin shapes", not wrong,
                f"{signals} signal and {len(lef['pins']) - signals} supply pins against the DEF and the GDS pin and label "
                f"layers; " + ("; ".join(f"{reason}: {', '.join(pins[:4])}{' ...' if len(pins) > 4 else ''} ({len(pins)})"
                                        for reason, pins in wrong.items()) or "all agree"))
    pin_layers = defaultdict(set)
    for pin in lef["pins"].values():
        for layer, _ in pin["rects"]:
            pin_layers[pin["use"] in SUPPLY_USES].add(layer)
    report.lines.append(f"info {level} pin layers: signal pins on {', '.join(sorted(pin_layers[False]))}, "
                        f"supply pins on {', '.join(sorted(pin_layers[True]))}")

    # LAYERS
    # Every metal of the layout, the whole hierarchy, must lie under an
    # obstruction or a pin of the abstract on its layer, and the abstract may
    # block no metal that the layout leaves free for the level above.
    covering = defaultdict(db.Region)
    for layer, box in lef["obs"] + [rect for pin in lef["pins"].values() for rect in pin["rects"]]:
        if layer in METALS:
            covering[layer].insert(db.DBox(*box).to_itype(dbu))
    drawn = []
    uncovered = []
    for metal in METALS:
        index = layer_index(metal, "DRAWING")
        if index is None or top.bbox(index).empty():
            continue
        drawn.append(metal)
        # A layer whose extent lies within one covering box needs no boolean,
        # which takes about a minute a layer on the top.
        if any(db.Region(top.bbox(index)).inside(db.Region(box)).count() for box in covering[metal].each()):
            continue
        outside = db.Region(top.begin_shapes_rec(index)) - covering[metal]
        if not outside.is_empty():
            uncovered.append(f"{metal}: {outside.count()} shapes uncovered within {gds_box(outside.bbox())}")
    abstract = sorted(covering, key=METALS.index)
    report.item(level, "layers", drawn == abstract,
                f"layout draws {', '.join(drawn)}; abstract covers {', '.join(abstract)}")
    report.item(level, "coverage", not uncovered,
                "every metal shape under an obstruction or pin of its layer" if not uncovered else "; ".join(uncovered))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", required=True, metavar=("LEVEL", "LEF", "GDS", "DEF"))
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        for path in [arguments.layer_map] + [path for case in arguments.case for path in case[1:]]:
            if not os.path.isfile(path) or not os.path.getsize(path):
                raise Unreadable(f"missing {path}")
        layers = read_layer_map(arguments.layer_map)
        for level, lef, gds, def_file in arguments.case:
            report.lines.append(f"{level}: {lef} against {gds} and {def_file}")
            check_level(report, level, lef, gds, def_file, layers)
            report.lines.append("")
    except (OSError, RuntimeError, Unreadable, ValueError, IndexError) as error:
        report.failures += 1
        report.lines.append(f"FAIL cannot compare the abstracts: {error}")

    with open(arguments.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    if report.failures:
        print(f"FAIL lef_views: {report.failures} items fail, see {arguments.report}")
        return 1
    print(f"PASS lef_views: size, pins and layers of every abstract agree with its GDS and DEF, see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
