#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

# LIMITS
# Block targets, then the clock budget's segments, in ps at SS.
INSERTION = 600
SKEW_WITHIN = 80
SKEW_ACROSS = 100
TAP_ARRIVAL = 290
TAP_SPREAD = 20
PARTITION_TREE = 230
PARTITION_SPREAD = 60
PORT_OFFSET = 30

CLOCKS = ("clk", "ring_clk")


def read_arrivals(path):
    """Sinks, taps and port registers from one clock_arrivals.tcl session."""
    sinks = defaultdict(dict)
    taps = defaultdict(lambda: defaultdict(list))
    ports = set()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "sink":
                clock, pin, cell, early, late = fields[1:6]
                sinks[clock][pin] = (cell, float(early), float(late))
            elif fields[0] == "tap":
                clock, tap, pin, early, late = fields[1:6]
                taps[clock][tap].append(float(late))
            elif fields[0] == "port_register":
                ports.add(fields[1])
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if not sinks:
        raise ValueError(f"{path}: no clock sinks")
    return sinks, taps, ports


def group_of(pin):
    match = re.match(r"(u_column\d)/", pin)
    return match.group(1) if match else "top"


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, text=""):
        self.lines.append(text)

    def check(self, name, value, limit, detail):
        passed = value <= limit
        self.failures += not passed
        self.add(f"{'PASS' if passed else 'FAIL'} {name}: {value:.1f} ps against {limit} ps, {detail}")

    def note(self, name, value, limit, detail):
        self.add(f"info {name}: {value:.1f} ps (budget {limit} ps at SS), {detail}")


def flat_tables(report, corner, sinks, taps, judged):
    verdict = report.check if judged else report.note
    for clock in CLOCKS:
        if clock not in sinks:
            raise ValueError(f"flat {corner}: no sink of {clock}")
        groups = defaultdict(dict)
        for pin, (cell, early, late) in sinks[clock].items():
            groups[group_of(pin)][pin] = late
        columns = sorted(name for name in groups if name != "top")
        if len(columns) != 8:
            raise ValueError(f"flat {corner}: {clock} reaches {len(columns)} partitions, not 8")
        tap_port = "clk" if clock == "clk" else "ring_clk"
        tap_arrival = {}
        for column in columns:
            loads = taps[clock].get(f"{column}/{tap_port}")
            if not loads:
                raise ValueError(f"flat {corner}: no arrival at {column}/{tap_port}")
            tap_arrival[column] = max(loads)

        report.add(f"{clock} at {corner}")
        report.add(f"{'instance':<10} {'tap':>7} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>6} {'tree':>6}")
        for name in columns + (["top"] if "top" in groups else []):
            values = list(groups[name].values())
            tap = f"{tap_arrival[name]:7.1f}" if name in tap_arrival else f"{'-':>7}"
            tree = f"{max(values) - tap_arrival[name]:6.1f}" if name in tap_arrival else f"{'-':>6}"
            report.add(f"{name:<10} {tap} {len(values):6d} {min(values):7.1f} {max(values):7.1f} "
                       f"{statistics.mean(values):7.1f} {max(values) - min(values):6.1f} {tree}")
        every = {pin: late for group in groups.values() for pin, late in group.items()}
        worst = max(every, key=every.get)
        first = min(every, key=every.get)
        report.add(f"{'block':<10} {'':>7} {len(every):6d} {every[first]:7.1f} {every[worst]:7.1f} "
                   f"{statistics.mean(every.values()):7.1f} {every[worst] - every[first]:6.1f}")
        report.add()

        verdict(f"insertion/{clock}/{corner}", every[worst], INSERTION, worst)
        for name, group in sorted(groups.items()):
            spread = max(group.values()) - min(group.values())
            verdict(f"skew_within/{clock}/{corner}/{name}", spread, SKEW_WITHIN,
                    f"{max(group, key=group.get)} latest, {min(group, key=group.get)} earliest")
        verdict(f"skew_across/{clock}/{corner}", every[worst] - every[first], SKEW_ACROSS, f"{worst} latest, {first} earliest")
        latest_tap = max(tap_arrival, key=tap_arrival.get)
        verdict(f"tap/{clock}/{corner}", tap_arrival[latest_tap], TAP_ARRIVAL, f"{latest_tap} latest")
        verdict(f"tap_spread/{clock}/{corner}", max(tap_arrival.values()) - min(tap_arrival.values()), TAP_SPREAD,
                f"{min(tap_arrival, key=tap_arrival.get)} earliest, {latest_tap} latest")
        trees = {column: max(groups[column].values()) - tap_arrival[column] for column in columns}
        deepest = max(trees, key=trees.get)
        verdict(f"partition_tree/{clock}/{corner}", trees[deepest], PARTITION_TREE, f"{deepest} from its tap")
        report.add()


def partition_tables(report, corner, sinks, ports, judged):
    verdict = report.check if judged else report.note
    report.add(f"lu_column alone at {corner}")
    report.add(f"{'clock':<9} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7} {'ports':>6} {'offset':>7} "
               f"{'midmean':>8}")
    rows = []
    for clock in CLOCKS:
        if clock not in sinks:
            raise ValueError(f"lu_column {corner}: no sink of {clock}")
        late = {pin: values[2] for pin, values in sinks[clock].items()}
        mean = statistics.mean(late.values())
        at_ports = {pin: abs(late[pin] - mean) for pin in ports if pin in late}
        if not at_ports:
            raise ValueError(f"lu_column {corner}: no port register on {clock}")
        farthest = max(at_ports, key=at_ports.get)
        middle = statistics.mean((early + late) / 2 for _, early, late in sinks[clock].values())
        report.add(f"{clock:<9} {len(late):6d} {min(late.values()):7.1f} {max(late.values()):7.1f} {mean:7.1f} "
                   f"{max(late.values()) - min(late.values()):7.1f} {len(at_ports):6d} {at_ports[farthest]:7.1f} "
                   f"{middle:8.1f}")
        rows.append((clock, late, mean, at_ports, farthest))
    report.add()
    for clock, late, mean, at_ports, farthest in rows:
        worst = max(late, key=late.get)
        verdict(f"partition_tree/{clock}/{corner}", late[worst], PARTITION_TREE, f"{worst} from the clock pin")
        verdict(f"partition_spread/{clock}/{corner}", max(late.values()) - min(late.values()), PARTITION_SPREAD,
                f"{min(late, key=late.get)} earliest")
        verdict(f"port_offset/{clock}/{corner}", at_ports[farthest], PORT_OFFSET,
                f"{farthest} at {late[farthest]:.1f} ps, mean {mean:.1f} ps, "
                f"{sum(offset > PORT_OFFSET for offset in at_ports.values())} of {len(at_ports)} port registers over")
    report.add()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-slow", required=True)
    parser.add_argument("--flat-fast", required=True)
    parser.add_argument("--column-slow", required=True)
    parser.add_argument("--column-fast", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    report.add("Clock arrival is the late arrival of the rising edge, with the SDC's 5% late derate and its driving")
    report.add("cell on the clock port. A tap is timed at the first cells inside the partition. Skew and spread are")
    report.add("the range of arrivals in a group. SS is judged, FF is reported. All figures in ps. The partition's")
    report.add("midmean is the mean of arrivals taken midway between early and late, as sign-off takes its latency.")
    report.add()
    try:
        flat_slow = read_arrivals(arguments.flat_slow)
        flat_fast = read_arrivals(arguments.flat_fast)
        column_slow = read_arrivals(arguments.column_slow)
        column_fast = read_arrivals(arguments.column_fast)
        flat_tables(report, "slow", flat_slow[0], flat_slow[1], True)
        flat_tables(report, "fast", flat_fast[0], flat_fast[1], False)
        partition_tables(report, "slow", column_slow[0], column_slow[2], True)
        partition_tables(report, "fast", column_fast[0], column_fast[2], False)
    except (OSError, ValueError) as error:
        report.failures += 1
        report.add(f"FAIL cannot build the budget: {error}")

    with open(arguments.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    worst_lines = [line for line in report.lines if line.startswith("FAIL")]
    if report.failures:
        print(f"FAIL clock_budget: {report.failures} misses, first: {worst_lines[0]}")
        return 1
    print(f"PASS clock_budget: every SS figure within its budget, see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
