#!/usr/bin/env python3
import argparse
import re
import sys

# TOLERANCE
# Setup and hold are scalars that the view writer takes from the same netlist,
# SPEF and libraries at a zero input slew, as the session here does, so they
# must agree to the printed digits. An output's table puts the external load on
# the driver, where the timer puts it behind the port wire, whose resistance
# adds at most R times the load.
ROUNDING_PS = 0.01
LOAD_FF = 10.0
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}

GROUP = re.compile(r"^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
COMPLEX = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*;\s*$")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            if match := GROUP.match(line):
                group = Group(*match.groups())
                stack[-1].groups.append(group)
                stack.append(group)
            elif CLOSE.match(line):
                if len(stack) == 1:
                    raise ValueError(f"{path} line {number}: closing brace outside any group")
                stack.pop()
            elif match := COMPLEX.match(line):
                stack[-1].attributes[match.group(1)] = match.group(2)
            elif match := SIMPLE.match(line):
                stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            else:
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def liberty_pin(library, cell_name, pin_name):
    cells = [cell for top in library.groups for cell in top.find("cell", cell_name)]
    if len(cells) != 1:
        raise ValueError(f"{library.name}: {len(cells)} cells {cell_name}")
    pins = cells[0].find("pin", pin_name) + [pin for bus in cells[0].find("bus") for pin in bus.find("pin", pin_name)]
    if len(pins) != 1:
        raise ValueError(f"{library.name}: {len(pins)} pins {pin_name} in {cell_name}")
    return pins[0]


def view_value(pin, kind, edge):
    arcs = [timing for timing in pin.find("timing")
            if timing.attributes.get("related_pin") == "clk" and timing.attributes.get("timing_type") == TIMING_TYPES[kind]]
    if len(arcs) != 1:
        raise ValueError(f"pin {pin.name}: {len(arcs)} {TIMING_TYPES[kind]} arcs to clk")
    if kind in ("setup", "hold"):
        tables = arcs[0].find(f"{edge}_constraint")
        if len(tables) != 1 or tables[0].name != "scalar":
            raise ValueError(f"pin {pin.name}: no scalar {edge}_constraint for {kind}")
        return numbers(tables[0].attributes["values"])[0], None
    tables = arcs[0].find(f"cell_{edge}")
    if len(tables) != 1:
        raise ValueError(f"pin {pin.name}: no cell_{edge} table")
    loads = numbers(tables[0].attributes["index_1"])
    delays = numbers(tables[0].attributes["values"])
    load = LOAD_FF + float(pin.attributes["capacitance"])
    for low, high, early, late in zip(loads, loads[1:], delays, delays[1:]):
        if low <= load <= high:
            return early + (late - early) * (load - low) / (high - low), load
    raise ValueError(f"pin {pin.name}: load {load} fF is off the table")


# PORT WIRES
# Total resistance of the net on a port, the driver's wire to the pin.
def port_resistance(path, port):
    number = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                continue
            fields = line.split()
            if number is None and len(fields) == 2 and fields[1] == port and fields[0].startswith("*"):
                number = fields[0]
            elif number is not None and line.startswith("*D_NET ") and fields[1] == number:
                break
        else:
            raise ValueError(f"{path}: no net {port}")
        total = 0.0
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "*END":
                return total
            if fields and fields[0] == "*RES":
                break
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "*END":
                return total
            if len(fields) != 4:
                raise ValueError(f"{path}: cannot read resistor '{line.strip()}' of {port}")
            total += float(fields[3])
    raise ValueError(f"{path}: net {port} does not end")


def read_figures(path):
    figures = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] != "arc" or fields[1] not in TIMING_TYPES or fields[3] not in ("rise", "fall"):
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'")
            figures.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "CORNER", "LIBERTY", "FIGURES", "SPEF", "FLAT_FIGURES"))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [
        "Liberty views against the routed netlist and SPEF of the same corner, in ps. The timer takes each level",
        "as its view was written (the top with the partition's view) and times the ports the same way: zero input",
        "slew, no port budget, no uncertainty and no derate. For information, 'flat' is the top timed with every",
        "partition copy linked as its netlist, and 'derated' the timer's figure with the SDC's derates. An output",
        f"is read at the SDC's {LOAD_FF:g} fF plus the view's pin capacitance. Tolerance: {ROUNDING_PS} ps, and for an",
        "output also the port wire's resistance times the load.",
        "",
        f"{'level':<10} {'corner':<6} {'arc':<28} {'edge':<4} {'view':>9} {'timer':>9} {'diff':>7} {'bound':>6} "
        f"{'verdict':<7} {'flat':>9} {'diff':>7} {'derated':>9}",
    ]
    failures = 0
    try:
        for level, corner, liberty, figures_path, spef, flat_path in arguments.case:
            library = read_liberty(liberty)
            resistance = {}
            flat = {}
            if flat_path != "-":
                flat = {figure[:3]: figure[3] for figure in read_figures(flat_path)}
            for kind, port, edge, timer, derated in read_figures(figures_path):
                value, _ = view_value(liberty_pin(library, level, port), kind, edge)
                bound = ROUNDING_PS
                if kind == "output":
                    if port not in resistance:
                        resistance[port] = port_resistance(spef, port)
                    bound += resistance[port] * LOAD_FF * 1e-3
                difference = value - timer
                verdict = "pass" if abs(difference) <= bound else "FAIL"
                failures += verdict == "FAIL"
                arc = f"{kind} {port}" if kind != "output" else f"clk to {port}"
                flat_columns = f"{'-':>9} {'-':>7}"
                if flat_path != "-":
                    if (kind, port, edge) not in flat:
                        raise ValueError(f"{flat_path}: no figure for {kind} {port} {edge}")
                    flat_value = flat[(kind, port, edge)]
                    flat_columns = f"{flat_value:9.3f} {value - flat_value:7.3f}"
                lines.append(f"{level:<10} {CORNER_NAMES[corner]:<6} {arc:<28} {edge:<4} {value:9.3f} {timer:9.3f} "
                             f"{difference:7.3f} {bound:6.2f} {verdict:<7} {flat_columns} {derated:9.3f}")
            for port, ohms in sorted(resistance.items()):
                lines.append(f"{'':<10} {CORNER_NAMES[corner]:<6} port wire of {port}: {ohms:.1f} ohm")
    except (OSError, ValueError, KeyError) as error:
        failures += 1
        lines.append(f"FAIL cannot compare the views: {error}")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL liberty_views: {failures} figures out of tolerance or unread, see {arguments.report}")
        return 1
    print(f"PASS liberty_views: every arc within its tolerance, see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
