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
        if (len(fields) != 9 or not re.fullmatch(r"\d+|[A-Z]\d+(-wide)?(-numbered|-shuffled\d+)?", fields[0])
                or not all(field.isdigit() for field in fields[1:])):
            fail(f"cannot parse network line '{line}'")
        networks.append([fields[0]] + [int(field) for field in fields[1:]])
    if not networks:
        fail("no networks in the network table")

    refactors = [int(m.group(1)) for m in (re.match(r"\s+refactorization from input word \d+: (\d+) cycles$", l) for l in log) if m]
    solves = [int(m.group(1)) for m in (re.match(r"\s+solve of step \d+: (\d+) cycles$", l) for l in log) if m]
    figures = dict(re.match(r"FIGURE (\w+) (\d+)$", l).groups() for l in log if re.match(r"FIGURE \w+ \d+$", l))
    if len(refactors) != sum(network[6] for network in networks):
        fail(f"{len(refactors)} refactorizations measured for {sum(network[6] for network in networks)}")
    if len(solves) != sum(network[7] for network in networks):
        fail(f"{len(solves)} solves measured for {sum(network[7] for network in networks)}")
    if set(figures) != {"solve_cycles", "refactor_cycles"}:
        fail("the bench printed no figures")

    # A network's figures are the worst of its refactorizations and of its solves.
    print("network             nonzeros  l_entries  height  barriers  separators  words  refactor  solve  missed")
    refactor_position = 0
    solve_position = 0
    for name, nonzeros, entries, height, barriers, separators, refactor_count, solve_count, words in networks:
        refactor = max(refactors[refactor_position:refactor_position + refactor_count])
        solve = max(solves[solve_position:solve_position + solve_count])
        refactor_position += refactor_count
        solve_position += solve_count
        missed = " ".join(figure for figure, value, target in (("solve", solve, SOLVE_TARGET),
                                                              ("refactor", refactor, REFACTOR_TARGET))
                          if value > target)
        print(f"{name:18s}  {nonzeros:8d}  {entries:9d}  {height:6d}  {barriers:8d}  {separators:10d}  {words:5d}  "
              f"{refactor:8d}  {solve:5d}  {missed or '-'}")
    print(f"worst solve {max(solves)} cycles (target {SOLVE_TARGET}), "
          f"worst refactorization {max(refactors)} cycles (target {REFACTOR_TARGET})")
    if int(figures["solve_cycles"]) != max(solves) or int(figures["refactor_cycles"]) != max(refactors):
        fail("the bench's figures differ from its summary lines")


if __name__ == "__main__":
    main()
