import argparse
import csv
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

VIEWS = "flow/write_views.tcl"
FINAL = "flow/final.tcl, stage 10_final"
ONE_EXTRACTION = ("copy of the level's one extraction (6_final.spef): the kit has one set of extraction rules, "
                  "so the SS, TT and FF parasitics are the same file")
LIBERTY = ("written in a session of its own corner from the routed database and its SPEF, without the driving "
           "cell; write_timing_model sets every derate aside, so the values carry neither the 5% OCV nor the "
           "SRAMs' 10%, and the SRAM arcs inside are the kit's typical view at every corner")
SDC_BUDGETS = "port budgets count from the mean clock arrival at the registers (at_mean_arrival of the sign-off SDC helpers)"
SRAM_CELLS = ("the kit has no SRAM layouts, so each fakeram cell holds its LEF abstract: outline, pin shapes on the "
              "drawing and pin layers and pin labels, without the obstructions")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
VIEW_STAGES = {"slow": "11_views", "typical": "11_views_typical", "fast": "11_views_fast"}


def level_views(level):
    """Hand-off name, source, command and note. A source under FLOW_BUILD is in the flow
    build folder, any other in the repository."""
    rows = [(f"{level}.lef", f"FLOW_BUILD/{level}/{level}.lef",
             f"{VIEWS}, stage 11_views (VIEW_CORNER=slow VIEW_SOURCE=6_final): write_abstract_lef -bloat_occupied_layers",
             "abstract of the routed level")]
    for corner, name in CORNERS:
        rows.append((f"{level}_{corner}.lib", f"FLOW_BUILD/{level}/{level}_{corner}.lib",
                     f"{VIEWS}, stage {VIEW_STAGES[corner]} (VIEW_CORNER={corner} VIEW_SOURCE=6_final): write_timing_model",
                     f"Liberty view at {name}, {LIBERTY}"))
    for corner, name in CORNERS:
        rows.append((f"{level}_{corner}.spef", f"FLOW_BUILD/{level}/6_final.spef",
                     f"{FINAL}: extract_parasitics, write_spef; copied", f"parasitics at {name}, {ONE_EXTRACTION}"))
    return rows


ROWS = (
    level_views("lu_column")
    + [
        ("lu_column.gds", "FLOW_BUILD/lu_column/lu_column.gds",
         "flow/handoff_gds.py on lu_column/6_final.gds (ORFS do-gds, stage 10_gds)",
         f"layout of the partition, {SRAM_CELLS}"),
        ("lu_column.v", "FLOW_BUILD/lu_column/6_final.v", f"{FINAL}: write_verilog; copied",
         "netlist of the partition without fill and taps"),
        ("lu_column_func.sdc", "constraints/lu_column_func.sdc", "constraints/lu_column_func.sdc; copied",
         "functional mode of the partition and its port budgets as the top sees them (55% of the period outside "
         f"each strip port, 5 ns outside each ring port); {SDC_BUDGETS}"),
        ("lu_column_shift.sdc", "constraints/lu_column_shift.sdc", "constraints/lu_column_shift.sdc; copied",
         f"scan shift mode of the partition, and its port budgets as the top sees them; {SDC_BUDGETS}"),
    ]
    + level_views("dabola_lu")
    + [
        ("dabola_lu.gds", "FLOW_BUILD/dabola_lu/dabola_lu.gds",
         "flow/handoff_gds.py on dabola_lu/6_final.gds (ORFS do-gds, stage 10_gds) with --partition lu_column",
         "layout of the block with the eight partitions merged, their cell checked equal to the partition's "
         f"stream; {SRAM_CELLS}"),
        ("dabola_lu.v", "FLOW_BUILD/dabola_lu/6_final.v", f"{FINAL}: write_verilog; copied",
         "netlist of the top alone, the partitions as lu_column instances, without fill and taps"),
        ("dabola_lu_flat.v", "FLOW_BUILD/dabola_lu/dabola_lu_flat.v", "flow/flat_netlist.py on dabola_lu/6_final.v and lu_column/6_final.v",
         "the whole block: one module lu_column and the top with its eight instances u_column0 to u_column7; "
         "time it with dabola_lu_*.spef first and lu_column_*.spef read on each instance (read_spef -path)"),
        ("dabola_lu_func.sdc", "constraints/dabola_lu_func.sdc", "constraints/dabola_lu_func.sdc; copied",
         f"functional mode of the block, scan enable held low; {SDC_BUDGETS}"),
        ("dabola_lu_shift.sdc", "constraints/dabola_lu_shift.sdc", "constraints/dabola_lu_shift.sdc; copied",
         f"scan shift mode of the block, both clocks at 100 MHz; {SDC_BUDGETS}"),
    ]
)
COLUMNS = ("file", "bytes", "sha256", "run", "commit", "source", "command", "note")


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout_commit(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True, capture_output=True,
                                 text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit of {root}: {error}")
    return f"{commit}-modified" if changes else commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    flow = Path(arguments.flow)
    out = Path(arguments.out)
    sources = {name: flow / source.removeprefix("FLOW_BUILD/") if source.startswith("FLOW_BUILD/") else root / source
               for name, source, _, _ in ROWS}

    run = arguments.run.strip()
    if not run:
        fail("HANDOFF_RUN is empty; it must name the run that built the layouts")
    commit = checkout_commit(root)

    # INPUTS
    # Every view is checked before anything is copied.
    missing = []
    for name, path in sources.items():
        if not path.is_file():
            missing.append(f"{name} (no {path})")
        elif path.stat().st_size == 0:
            missing.append(f"{name} ({path} is empty)")
    if missing:
        fail(f"{len(missing)} of {len(ROWS)} files missing or empty: {'; '.join(missing)}")

    # COPIES
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    records = []
    for name, source, command, note in ROWS:
        target = out / name
        shutil.copyfile(sources[name], target)
        size = target.stat().st_size
        if size != sources[name].stat().st_size:
            fail(f"{name}: copied {size} of {sources[name].stat().st_size} bytes")
        records.append(dict(zip(COLUMNS, (name, size, sha256(target), run, commit, source, command, note))))

    # MANIFEST AND CHECKSUMS
    with open(out / "MANIFEST.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(records)
    with open(out / "SHA256SUMS", "w") as file:
        for record in records:
            file.write(f"{record['sha256']}  {record['file']}\n")
        file.write(f"{sha256(out / 'MANIFEST.csv')}  MANIFEST.csv\n")
    total = sum(record["bytes"] for record in records)
    print(f"PASS handoff: {len(records)} files, {total / 1e6:.1f} MB, run {run}, commit {commit}, in {out}")


if __name__ == "__main__":
    main()
