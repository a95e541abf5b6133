#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(func|shift)\s+(slow|fast)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\d+)\s+(\S+) -> (\S+)$")
HEADER = re.compile(r"^mode\s+corner\s+check\s+WNS\s+TNS\s+failing\s+seconds\s+worst path$")


def read_report(path):
    """The table rows by mode, corner and check, and the rest of the report without run times."""
    rows = {}
    rest = []
    section = "head"
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if section == "head":
                if HEADER.match(line):
                    section = "table"
                elif not (line.startswith("Flat timing of ") or line.startswith("Inputs: ") or not line):
                    raise ValueError(f"{path} line {number}: cannot read '{line}'")
            elif section == "table":
                if not line:
                    section = "endpoints"
                elif match := ROW.match(line):
                    mode, corner, check, wns, tns, failing, _, start, end = match.groups()
                    rows[(mode, corner, check)] = (float(wns), float(tns), int(failing), start, end)
                elif line.startswith("FAIL "):
                    raise ValueError(f"{path}: a session failed: {line}")
                else:
                    raise ValueError(f"{path} line {number}: cannot read '{line}'")
            elif not line.startswith("Sessions took "):
                rest.append(line)
    if not rows:
        raise ValueError(f"{path}: no figures")
    return rows, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [
        "Flat timing on the top's and the partition's netlists (two files) and on the hand-off's flat netlist",
        "(one file), with the same SPEF and SDC. Every figure and every listed endpoint must be equal. WNS and TNS in ps.",
        "",
        f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS two':>9} {'WNS one':>9} {'TNS two':>9} {'TNS one':>9} "
        f"{'failing':>8}  verdict",
    ]
    failures = 0
    try:
        reference, reference_rest = read_report(arguments.reference)
        flat, flat_rest = read_report(arguments.flat)
        if set(reference) != set(flat):
            raise ValueError(f"the runs time different sessions: {sorted(set(reference) ^ set(flat))}")
        for key in sorted(reference):
            two, one = reference[key], flat[key]
            verdict = "same" if two == one else "DIFFERS"
            failures += two != one
            lines.append(f"{key[0]:<6} {key[1]:<6} {key[2]:<6} {two[0]:9.1f} {one[0]:9.1f} {two[1]:9.1f} {one[1]:9.1f} "
                         f"{two[2]:4d}/{one[2]:<3d}  {verdict}")
            if two[3:] != one[3:]:
                lines.append(f"  worst path {two[3]} -> {two[4]} against {one[3]} -> {one[4]}")
        endpoints = sum(1 for line in reference_rest if line and not line.startswith("Worst "))
        if reference_rest == flat_rest:
            lines.append(f"The {endpoints} lines of the worst endpoint lists are equal.")
        else:
            failures += 1
            first = next(index for index, (left, right) in enumerate(zip(reference_rest + [""], flat_rest + [""])) if left != right)
            lines.append(f"DIFFERS worst endpoint lists, first at '{reference_rest[first] if first < len(reference_rest) else ''}'")
    except (OSError, ValueError) as error:
        failures += 1
        lines.append(f"FAIL cannot compare the runs: {error}")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL flat_netlist_views: {failures} differences or unread reports, see {arguments.report}")
        return 1
    print(f"PASS flat_netlist_views: the flat netlist gives the figures of the two netlists, see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
