#!/usr/bin/env python3
import re
import sys

SOLVE_TARGET = 1800
REFACTOR_TARGET = 7200


def fail(message):
    print(f"FAIL throughput report: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: report.py BENCH_LOG VECTOR_FOLDER")
    log_path, vectors = sys.argv[1], sys.argv[2]
    try:
        log = open(log_path).read().splitlines()
        table = open(f"{vectors}/network_class_seeds.txt").read().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}")

    networks = []
    for line in table[2:]:
        fields = line.split()
        if len(fields) != 7 or not all(field.isdigit() for field in fields):
            fail(f"cannot parse seed line '{line}'")
        networks.append([int(field) for field in fields])
    if not networks:
        fail("no networks in the seed table")

    refactors = [int(m.group(1)) for m in (re.match(r"\s+refactorization from input word \d+: (\d+) cycles$", l) for l in log) if m]
    solves = [int(m.group(1)) for m in (re.match(r"\s+solve of step \d+: (\d+) cycles$", l) for l in log) if m]
    figures = dict(re.match(r"FIGURE (\w+) (\d+)$", l).groups() for l in log if re.match(r"FIGURE \w+ \d+$", l))
    if len(refactors) != len(networks):
        fail(f"{len(refactors)} refactorizations measured for {len(networks)} networks")
    if len(solves) != sum(network[6] for network in networks):
        fail(f"{len(solves)} solves measured for {sum(network[6] for network in networks)}")
    if set(figures) != {"solve_cycles", "refactor_cycles"}:
        fail("the bench printed no figures")

    print("seed  nonzeros  l_entries  height  barriers  separators  refactor  solve  missed")
    position = 0
    for (seed, nonzeros, entries, height, barriers, separators, count), refactor in zip(networks, refactors):
        solve = max(solves[position:position + count])
        position += count
        missed = " ".join(name for name, value, target in (("solve", solve, SOLVE_TARGET),
                                                          ("refactor", refactor, REFACTOR_TARGET)) if value > target)
        print(f"{seed}  {nonzeros:8d}  {entries:9d}  {height:6d}  {barriers:8d}  {separators:10d}  "
              f"{refactor:8d}  {solve:5d}  {missed or '-'}")
    print(f"worst solve {max(solves)} cycles (target {SOLVE_TARGET}), "
          f"worst refactorization {max(refactors)} cycles (target {REFACTOR_TARGET})")
    if int(figures["solve_cycles"]) != max(solves) or int(figures["refactor_cycles"]) != max(refactors):
        fail("the bench's figures differ from its summary lines")


if __name__ == "__main__":
    main()
