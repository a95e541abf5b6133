#!/usr/bin/env python3
import argparse
import sys

# LIMITS
HOLD_AREA_SHARE = 10.0
SLVT_SHARE = 32.0

COPIES = {"lu_column": 8, "dabola_lu": 1}


def read_census(path):
    census = {}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.strip().partition(" ")
            census[key] = value
    for key in ("cells", "cell_area", "macro_area", "core_area", "slvt", "holds", "hold_area"):
        if key not in census:
            raise ValueError(f"{path}: no {key}")
        census[key] = float(census[key])
    return census


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "CENSUS"), required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = ["A hold buffer is a cell that repair_timing -hold inserted, named hold<N> by the resizer (any buffer",
             "named hold*). Cells leave out fill, decap and taps, and at the top the partitions. Utilization counts",
             "cells and macros over the core. The block row counts the top once and the partition eight times.", ""]
    failures = []
    rows = []
    try:
        for name, path in arguments.level:
            rows.append((name, COPIES[name], read_census(path)))
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"cannot read a census: {error}")

    if not failures:
        lines.append(f"{'level':<10} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold um2':>9} {'hold %':>7} "
                     f"{'SLVT':>7} {'SLVT %':>7} {'util %':>7}")
        total = {"cells": 0.0, "cell_area": 0.0, "holds": 0.0, "hold_area": 0.0, "slvt": 0.0}
        for name, copies, census in rows:
            hold_share = 100 * census["hold_area"] / census["cell_area"]
            slvt_share = 100 * census["slvt"] / census["cells"]
            utilization = 100 * (census["cell_area"] + census["macro_area"]) / census["core_area"]
            lines.append(f"{name:<10} {census['cells']:8.0f} {census['cell_area']:10.1f} {census['holds']:6.0f} "
                         f"{census['hold_area']:9.1f} {hold_share:7.2f} {census['slvt']:7.0f} {slvt_share:7.2f} "
                         f"{utilization:7.1f}")
            for key in total:
                total[key] += copies * census[key]
            if hold_share > HOLD_AREA_SHARE:
                failures.append(f"{name} hold buffers {hold_share:.2f}% of cell area")
            if slvt_share > SLVT_SHARE:
                failures.append(f"{name} SLVT {slvt_share:.2f}% of cells")
        hold_share = 100 * total["hold_area"] / total["cell_area"]
        slvt_share = 100 * total["slvt"] / total["cells"]
        lines.append(f"{'block':<10} {total['cells']:8.0f} {total['cell_area']:10.1f} {total['holds']:6.0f} "
                     f"{total['hold_area']:9.1f} {hold_share:7.2f} {total['slvt']:7.0f} {slvt_share:7.2f}")
        if hold_share > HOLD_AREA_SHARE:
            failures.append(f"block hold buffers {hold_share:.2f}% of cell area")
        if slvt_share > SLVT_SHARE:
            failures.append(f"block SLVT {slvt_share:.2f}% of cells")
        lines.append("")
        for name, copies, census in rows:
            lines.append(f"{name} from {census['database']}, hold buffers by cell: {census.get('hold_masters') or 'none'}")
        lines.append("")
        lines.append(f"limits: hold buffers {HOLD_AREA_SHARE}% of cell area, SLVT {SLVT_SHARE}% of cells")

    lines += [f"FAIL {failure}" for failure in failures]
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if failures:
        print(f"FAIL physical_shares: {'; '.join(failures)}")
        return 1
    print(f"PASS physical_shares: hold buffers {hold_share:.2f}% of cell area, SLVT {slvt_share:.2f}% of cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
