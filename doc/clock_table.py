#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

# TARGETS
# The specification's block targets at SS, in ps.
INSERTION = 600
SKEW_ACROSS = 100

CLOCKS = ("clk", "ring_clk")
CORNERS = {"SS": "slow", "FF": "fast"}
COLUMNS = tuple(f"u_column{index}" for index in range(8))
PLAN_ITEMS = (
    ("tap", "latest tap"),
    ("tap_spread", "tap spread"),
    ("partition_tree", "partition tree from its tap"),
    ("top_window", "top registers from the partitions' mean"),
)

# REPORT LINES
TIME = r"(-|\d+\.\d)"
FLAT_SECTION = re.compile(r"(clk|ring_clk) at (SS|FF)")
ALONE_SECTION = re.compile(r"lu_column alone at (SS|FF)")
FLAT_GROUPS = "flop clock pins SRAM clock pins"
FLAT_HEADER = "instance tap count earliest mean latest count earliest mean latest skew tree"
ALONE_HEADER = "clock sinks srams min max mean spread ports offset midmean"
GROUP_ROW = re.compile(rf"(u_column\d|top) +{TIME} +(\d+) +{TIME} +{TIME} +{TIME} +(\d+) +{TIME} +{TIME} +{TIME} +"
                       rf"(\d+\.\d) +{TIME}")
BLOCK_ROW = re.compile(rf"block +(\d+) +{TIME} +{TIME} +{TIME} +(\d+) +{TIME} +{TIME} +{TIME} +(\d+\.\d)")
ALONE_ROW = re.compile(r"(clk|ring_clk) +\d+ +\d+( +\d+\.\d){4} +\d+ +\d+\.\d +\d+\.\d")
VERDICT = re.compile(r"(PASS|FAIL|info) (\S+): (\d+\.\d) ps (?:against (\d+) ps|\(budget (\d+) ps at SS\)), (.+)")
NOT_BUILT = re.compile(r"FAIL cannot build the budget: (.+)")
INPUTS = re.compile(r"Sessions and budget took \d+ s\. Inputs: (.+)")


class ReportError(Exception):
    pass


def time_of(text):
    return None if text == "-" else float(text)


def pins(count, earliest, mean, latest):
    return {"count": int(count), "earliest": time_of(earliest), "mean": time_of(mean), "latest": time_of(latest)}


def read_report(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    if not lines or not lines[0].startswith("Clock arrival is"):
        raise ReportError(f"{path}: not a clock budget report")

    flat = {}
    verdicts = {}
    inputs = None
    section = None
    in_legend = True
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        if in_legend:
            in_legend = bool(text)
            continue
        if not text:
            continue
        where = f"{path} line {number}"

        # The legend ends at the first blank line. Every later line must be one of these.
        if match := FLAT_SECTION.fullmatch(text):
            key = match.groups()
            if key in flat:
                raise ReportError(f"{where}: second section '{text}'")
            flat[key] = {"rows": {}, "header": 0}
            section = ("flat", key)
        elif match := ALONE_SECTION.fullmatch(text):
            section = ("alone", match.group(1))
        elif section and section[0] == "flat" and text in (FLAT_GROUPS, FLAT_HEADER):
            flat[section[1]]["header"] += 1
        elif section and section[0] == "alone" and text == ALONE_HEADER:
            pass
        elif section and section[0] == "flat" and (match := GROUP_ROW.fullmatch(text)):
            name, tap, *fields, skew, tree = match.groups()
            rows = flat[section[1]]["rows"]
            if name in rows:
                raise ReportError(f"{where}: second row {name}")
            rows[name] = {"tap": time_of(tap), "flop": pins(*fields[0:4]), "sram": pins(*fields[4:8]),
                          "skew": float(skew), "tree": time_of(tree)}
        elif section and section[0] == "flat" and (match := BLOCK_ROW.fullmatch(text)):
            *fields, skew = match.groups()
            flat[section[1]]["rows"]["block"] = {"tap": None, "flop": pins(*fields[0:4]), "sram": pins(*fields[4:8]),
                                                 "skew": float(skew), "tree": None}
        elif section and section[0] == "alone" and ALONE_ROW.fullmatch(text):
            pass
        elif section and (match := VERDICT.fullmatch(text)):
            # The partition alone repeats some names, so only the flat sections' verdicts are kept.
            word, name, value, against, budget, detail = match.groups()
            if section[0] == "alone":
                continue
            if name in verdicts:
                raise ReportError(f"{where}: second verdict {name}")
            verdicts[name] = {"word": word, "value": float(value), "limit": int(against or budget), "detail": detail}
        elif match := NOT_BUILT.fullmatch(text):
            raise ReportError(f"{where}: the check did not build the budget ({match.group(1)})")
        elif match := INPUTS.fullmatch(text):
            inputs = match.group(1).split(", ")
        else:
            raise ReportError(f"{where}: cannot parse '{line.strip()}'")

    # COMPLETENESS
    if inputs is None:
        raise ReportError(f"{path}: no line naming the inputs")
    for clock in CLOCKS:
        for corner, role in CORNERS.items():
            name = f"{clock} at {corner}"
            if (clock, corner) not in flat:
                raise ReportError(f"{path}: no section '{name}'")
            found = flat[(clock, corner)]
            if found["header"] != 2:
                raise ReportError(f"{path}: section '{name}' lacks its column headers")
            for row in (*COLUMNS, "top", "block"):
                if row not in found["rows"]:
                    raise ReportError(f"{path}: section '{name}' has no row {row}")
            for row in COLUMNS:
                if found["rows"][row]["tap"] is None or not found["rows"][row]["flop"]["count"]:
                    raise ReportError(f"{path}: section '{name}' gives {row} no tap or no flop")
            needed = [f"insertion/{clock}/{role}", f"skew_across/{clock}/{role}"]
            if corner == "SS":
                needed += [f"{item}/{clock}/{role}" for item, _ in PLAN_ITEMS]
            for verdict in needed:
                if verdict not in verdicts:
                    raise ReportError(f"{path}: no verdict {verdict}")
                judged = verdicts[verdict]["word"] != "info"
                if judged != (corner == "SS"):
                    raise ReportError(f"{path}: {verdict} is {'judged' if judged else 'not judged'} at {corner}")

            # The verdicts must describe the table above them.
            block = found["rows"]["block"]
            latest = max(value for value in (block["flop"]["latest"], block["sram"]["latest"]) if value is not None)
            for verdict, value in ((needed[0], latest), (needed[1], block["skew"])):
                if abs(verdicts[verdict]["value"] - value) > 0.05:
                    raise ReportError(f"{path}: {verdict} gives {verdicts[verdict]['value']} ps, "
                                      f"the block row of '{name}' {value} ps")
    return flat, verdicts, inputs


# RST
def table(header, rows):
    """A simple table. Header lines after the first continue its cells."""
    widths = [max(len(cell) for cell in column) for column in zip(*header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, *map(line, header), rule, *map(line, rows), rule, ""]


def shown(value):
    return "--" if value is None else f"{value:.1f}"


def verdict_word(word):
    return {"PASS": "met", "FAIL": "missed", "info": "not judged"}[word]


def instance_table(section):
    header = [
        ["instance", "tap", "flop", "flop", "flop", "SRAM", "SRAM", "SRAM", "skew"],
        ["", "", "earliest", "mean", "latest", "earliest", "mean", "latest", ""],
    ]
    rows = []
    for name in (*COLUMNS, "top"):
        row = section["rows"][name]
        rows.append([name if name != "top" else "top registers", shown(row["tap"]),
                     *(shown(row[kind][field]) for kind in ("flop", "sram") for field in ("earliest", "mean", "latest")),
                     shown(row["skew"])])
    return table(header, rows)


def write_table(flat, verdicts, inputs, arguments):
    command = shlex.join(["python3", "doc/clock_table.py", "--report", arguments.report, "--run", arguments.run,
                          "--out", arguments.out])
    lines = [
        f".. Generated by make clock-table ({command}); do not edit.",
        f".. Report: {arguments.report}, written by make check-clock-budget on {arguments.run}.",
        f".. Inputs of the report: {', '.join(inputs)}.",
        "",
        f"Clock arrivals of {arguments.run}, from ``make check-clock-budget`` on the final netlists and SPEF "
        f"of both levels. Each is the late arrival of the rising edge in ps, counted from the block's clock pin, "
        f"with the SDC's 5% late derate. A tap is the arrival at the partition's clock pin, and skew is the range "
        f"of arrivals over the flop and SRAM clock pins of one instance, or over the top's registers.",
        "",
    ]
    for corner in CORNERS:
        for clock in CLOCKS:
            section = flat[(clock, corner)]
            column = section["rows"][COLUMNS[0]]
            counts = f"{column['flop']['count']:,} flop clock pins"
            if column["sram"]["count"]:
                counts += f" and {column['sram']['count']} SRAM clock pins"
            lines += [f"``{clock}`` at {corner}, with {counts} in each instance and "
                      f"{section['rows']['top']['flop']['count']:,} registers at the top:", ""]
            lines += instance_table(section)

    # BLOCK TARGETS
    lines += [f"The block against the specification's targets, {INSERTION} ps of insertion and {SKEW_ACROSS} ps "
              f"of skew across levels, which apply at SS:", ""]
    header = [["clock", "corner", "latest pin", "insertion", "skew across", "result"],
              ["", "", "", "", "levels", ""]]
    rows = []
    for corner, role in CORNERS.items():
        for clock in CLOCKS:
            insertion = verdicts[f"insertion/{clock}/{role}"]
            across = verdicts[f"skew_across/{clock}/{role}"]
            words = {insertion["word"], across["word"]}
            result = "missed" if "FAIL" in words else verdict_word(insertion["word"])
            rows.append([f"``{clock}``", corner, f"``{insertion['detail']}``", f"{insertion['value']:.1f}",
                         f"{across['value']:.1f}", result])
    lines += table(header, rows)

    # OWN CLOCK PLAN
    lines += ["Our own clock plan splits the insertion at the taps. Its segments at SS, against the budgets of "
              "``tests/timing/clock_plan.toml``:", ""]
    header = [["segment", "``clk``", "result", "``ring_clk``", "result", "budget"]]
    rows = []
    for item, label in PLAN_ITEMS:
        cells = [label]
        limits = set()
        for clock in CLOCKS:
            verdict = verdicts[f"{item}/{clock}/slow"]
            cells += [f"{verdict['value']:.1f}", verdict_word(verdict["word"])]
            limits.add(verdict["limit"])
        if len(limits) != 1:
            raise ReportError(f"{arguments.report}: {item} has budgets {sorted(limits)} for the two clocks")
        rows.append([*cells, f"{limits.pop()}"])
    lines += table(header, rows)

    temporary = f"{arguments.out}.new"
    with open(temporary, "w") as out:
        out.write("\n".join(lines))
    os.replace(temporary, arguments.out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/checks/clock_budget.rpt")
    parser.add_argument("--run", required=True, help="the runs that the report measured, as the notes name them")
    parser.add_argument("--out", default="doc/clock_table.inc")
    arguments = parser.parse_args()
    try:
        flat, verdicts, inputs = read_report(arguments.report)
        write_table(flat, verdicts, inputs, arguments)
    except (OSError, ReportError) as error:
        print(f"FAIL clock_table: {error}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.out} from {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
