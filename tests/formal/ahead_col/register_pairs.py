#!/usr/bin/env python3
"""Write a module that holds every register and latch of a module equal in two instances."""
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

FLOP_TYPES = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$dlatch"}


def register_names(top, sources):
    with tempfile.TemporaryDirectory() as work:
        netlist = Path(work) / "netlist.json"
        script = f"read_slang --top {top} {' '.join(sources)}; hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        module = json.loads(netlist.read_text())["modules"][top]

    names_of_bit = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            names_of_bit.setdefault(bit, []).append(name)

    names = set()
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["Q"]:
            candidates = names_of_bit.get(bit)
            if not candidates:
                sys.exit(f"FAIL register_pairs: {top}: cell {cell_name} drives no named wire")
            # The shortest name is the register itself, not a port of a gate it drives.
            names.add(min(candidates, key=lambda name: (name.count("."), len(name), name)))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="name of the generated module")
    parser.add_argument("--top", required=True, help="module whose registers are paired")
    parser.add_argument("--first", required=True, help="hierarchical path of the first instance")
    parser.add_argument("--second", required=True, help="hierarchical path of the second instance")
    parser.add_argument("--skip", action="append", default=[], help="register left out")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    names = register_names(args.top, args.sources)
    missing = [name for name in args.skip if name not in names]
    if missing:
        sys.exit(f"FAIL register_pairs: {args.top} has no register {', '.join(missing)}")
    names = [name for name in names if name not in args.skip]

    lines = [f"// Every register and latch of {args.top} but {len(args.skip)}, equal in two instances.",
             f"module {args.module} (",
             "  input logic clk,",
             "  input logic first_cycle,",
             "  input logic check",
             ");",
             "",
             "  always_comb begin",
             "    if (first_cycle) begin"]
    lines += [f"      assume ({args.first}.{name} == {args.second}.{name});" for name in names]
    lines += ["    end", "  end", "", "  always @(posedge clk) begin", "    if (check) begin"]
    lines += [f"      assert ({args.first}.{name} == {args.second}.{name});" for name in names]
    lines += ["    end", "  end", "", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.top}: {len(names)} registers paired, {len(args.skip)} left out")


if __name__ == "__main__":
    main()
