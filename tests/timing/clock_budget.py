#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
import tomllib
from collections import defaultdict, namedtuple
from pathlib import Path

# LIMITS
# The specification's block targets, in ps at SS. The plan's segments are
# read from clock_plan.toml.
INSERTION = 600
SKEW_WITHIN = 80
SKEW_ACROSS = 100
PLAN_FILE = Path(__file__).with_name("clock_plan.toml")
PLAN_KEYS = ("tap", "tap_spread", "tap_transition", "partition_tree", "partition_spread", "port_offset", "top_window")

CLOCKS = ("clk", "ring_clk")
SRAM_CLOCKS = ("clk",)
KINDS = ("flop", "sram")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

Sink = namedtuple("Sink", "cell kind early late")


def read_plan(path):
    with open(path, "rb") as file:
        plan = tomllib.load(file)
    missing = [key for key in PLAN_KEYS if key not in plan]
    unknown = [key for key in plan if key not in PLAN_KEYS]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if unknown:
        raise ValueError(f"{path}: unknown {', '.join(unknown)}")
    for key in PLAN_KEYS:
        if not isinstance(plan[key], (int, float)) or isinstance(plan[key], bool) or plan[key] <= 0:
            raise ValueError(f"{path}: {key} = {plan[key]!r} is no time in ps")
    return plan


def read_arrivals(path):
    """Sinks, taps and port registers from one clock_arrivals.tcl session."""
    sinks = defaultdict(dict)
    taps = defaultdict(lambda: defaultdict(list))
    slews = defaultdict(lambda: defaultdict(list))
    ports = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "sink" and len(fields) == 7 and fields[4] in KINDS:
                    clock, pin, cell, kind = fields[1:5]
                    sinks[clock][pin] = Sink(cell, kind, float(fields[5]), float(fields[6]))
                elif fields[0] == "tap" and len(fields) == 6:
                    clock, tap = fields[1:3]
                    float(fields[4])
                    taps[clock][tap].append(float(fields[5]))
                elif fields[0] == "tap_slew" and len(fields) == 5:
                    clock, tap = fields[1:3]
                    slews[clock][tap].append(float(fields[4]))
                elif fields[0] == "port_register" and len(fields) == 2:
                    ports.add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path} line {number}: cannot read '{line.strip()}'") from None
    if not sinks:
        raise ValueError(f"{path}: no clock sinks")
    return sinks, (taps, slews), ports


def group_of(pin):
    match = re.match(r"(u_column\d)/", pin)
    return match.group(1) if match else "top"


def kind_counts(sinks):
    return {kind: sum(sink.kind == kind for sink in sinks.values()) for kind in KINDS}


def spread(values):
    return max(values) - min(values)


class Report:
    def __init__(self, plan):
        self.plan = plan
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


# PER-TAP TABLE
# Earliest, mean and latest late arrival of one kind of sink, or dashes.
def arrival_columns(sinks, kind):
    late = [sink.late for sink in sinks.values() if sink.kind == kind]
    if not late:
        return f"{0:6d} {'-':>8} {'-':>7} {'-':>7}"
    return f"{len(late):6d} {min(late):8.1f} {statistics.mean(late):7.1f} {max(late):7.1f}"


def tap_table(report, clock, corner, groups, tap_arrival):
    report.add(f"{clock} at {CORNER_NAMES[corner]}")
    report.add(f"{'':18} {'flop clock pins':^31}  {'SRAM clock pins':^31}".rstrip())
    report.add(f"{'instance':<10} {'tap':>7} {'count':>6} {'earliest':>8} {'mean':>7} {'latest':>7}  "
               f"{'count':>6} {'earliest':>8} {'mean':>7} {'latest':>7} {'skew':>6} {'tree':>6}")
    every = {}
    for name in sorted(groups, key=lambda name: (name == "top", name)):
        group = groups[name]
        every.update(group)
        late = [sink.late for sink in group.values()]
        tap = f"{tap_arrival[name]:7.1f}" if name in tap_arrival else f"{'-':>7}"
        tree = f"{max(late) - tap_arrival[name]:6.1f}" if name in tap_arrival else f"{'-':>6}"
        report.add(f"{name:<10} {tap} {arrival_columns(group, 'flop')}  {arrival_columns(group, 'sram')} "
                   f"{spread(late):6.1f} {tree}")
    late = [sink.late for sink in every.values()]
    report.add(f"{'block':<10} {'':>7} {arrival_columns(every, 'flop')}  {arrival_columns(every, 'sram')} "
               f"{spread(late):6.1f}")
    report.add()


def flat_tables(report, corner, sinks, tap_lines, partition_sinks, judged):
    verdict = report.check if judged else report.note
    plan = report.plan
    taps, slews = tap_lines
    for clock in CLOCKS:
        if clock not in sinks:
            raise ValueError(f"flat {corner}: no sink of {clock}")
        groups = defaultdict(dict)
        for pin, sink in sinks[clock].items():
            groups[group_of(pin)][pin] = sink
        columns = sorted(name for name in groups if name != "top")
        if len(columns) != 8:
            raise ValueError(f"flat {corner}: {clock} reaches {len(columns)} partitions, not 8")
        if "top" not in groups:
            raise ValueError(f"flat {corner}: {clock} reaches no register of the top")

        # Each instance must show every sink of the partition timed alone.
        expected = kind_counts(partition_sinks[clock])
        for column in columns:
            found = kind_counts(groups[column])
            for kind in KINDS:
                if found[kind] != expected[kind]:
                    raise ValueError(f"flat {corner}: {column} has {found[kind]} {kind} clock pins on {clock}, "
                                     f"the partition alone {expected[kind]}")

        tap_arrival = {}
        for column in columns:
            loads = taps[clock].get(f"{column}/{clock}")
            if not loads:
                raise ValueError(f"flat {corner}: no arrival at {column}/{clock}")
            tap_arrival[column] = max(loads)
        tap_slew = {}
        for column in columns:
            loads = slews[clock].get(f"{column}/{clock}")
            if not loads:
                raise ValueError(f"flat {corner}: no transition at {column}/{clock}")
            tap_slew[column] = max(loads)
        tap_table(report, clock, corner, groups, tap_arrival)

        every = {pin: sink.late for group in groups.values() for pin, sink in group.items()}
        worst = max(every, key=every.get)
        first = min(every, key=every.get)
        verdict(f"insertion/{clock}/{corner}", every[worst], INSERTION, worst)
        for name, group in sorted(groups.items()):
            late = {pin: sink.late for pin, sink in group.items()}
            verdict(f"skew_within/{clock}/{corner}/{name}", spread(late.values()), SKEW_WITHIN,
                    f"{max(late, key=late.get)} latest, {min(late, key=late.get)} earliest")
        verdict(f"skew_across/{clock}/{corner}", every[worst] - every[first], SKEW_ACROSS, f"{worst} latest, {first} earliest")
        latest_tap = max(tap_arrival, key=tap_arrival.get)
        verdict(f"tap/{clock}/{corner}", tap_arrival[latest_tap], plan["tap"], f"{latest_tap} latest")
        verdict(f"tap_spread/{clock}/{corner}", spread(tap_arrival.values()), plan["tap_spread"],
                f"{min(tap_arrival, key=tap_arrival.get)} earliest, {latest_tap} latest")
        slowest = max(tap_slew, key=tap_slew.get)
        verdict(f"tap_transition/{clock}/{corner}", tap_slew[slowest], plan["tap_transition"],
                f"{slowest} slowest, {min(tap_slew.values()):.1f} ps at {min(tap_slew, key=tap_slew.get)}")
        # The top's registers are aligned to the partitions' mean arrival.
        partition_mean = statistics.mean(
            statistics.mean(sink.late for sink in groups[column].values()) for column in columns)
        top_late = {pin: sink.late for pin, sink in groups["top"].items()}
        off = {pin: abs(late - partition_mean) for pin, late in top_late.items()}
        farthest = max(off, key=off.get)
        verdict(f"top_window/{clock}/{corner}", off[farthest], plan["top_window"],
                f"{farthest} at {top_late[farthest]:.1f} ps against the partitions' mean {partition_mean:.1f} ps, "
                f"{sum(value > plan['top_window'] for value in off.values())} of {len(off)} top registers outside")
        trees = {column: max(sink.late for sink in groups[column].values()) - tap_arrival[column] for column in columns}
        deepest = max(trees, key=trees.get)
        verdict(f"partition_tree/{clock}/{corner}", trees[deepest], plan["partition_tree"], f"{deepest} from its tap")
        report.add()


def partition_tables(report, corner, sinks, ports, judged):
    verdict = report.check if judged else report.note
    plan = report.plan
    report.add(f"lu_column alone at {CORNER_NAMES[corner]}")
    report.add(f"{'clock':<9} {'sinks':>6} {'srams':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7} {'ports':>6} "
               f"{'offset':>7} {'midmean':>8}")
    rows = []
    for clock in CLOCKS:
        if clock not in sinks:
            raise ValueError(f"lu_column {corner}: no sink of {clock}")
        counts = kind_counts(sinks[clock])
        if clock in SRAM_CLOCKS and not counts["sram"]:
            raise ValueError(f"lu_column {corner}: no SRAM clock pin on {clock}")
        late = {pin: sink.late for pin, sink in sinks[clock].items()}
        mean = statistics.mean(late.values())
        at_ports = {pin: abs(late[pin] - mean) for pin in ports if pin in late}
        if not at_ports:
            raise ValueError(f"lu_column {corner}: no port register on {clock}")
        farthest = max(at_ports, key=at_ports.get)
        middle = statistics.mean((sink.early + sink.late) / 2 for sink in sinks[clock].values())
        report.add(f"{clock:<9} {len(late):6d} {counts['sram']:6d} {min(late.values()):7.1f} {max(late.values()):7.1f} "
                   f"{mean:7.1f} {spread(late.values()):7.1f} {len(at_ports):6d} {at_ports[farthest]:7.1f} {middle:8.1f}")
        rows.append((clock, late, mean, at_ports, farthest))
    report.add()
    for clock, late, mean, at_ports, farthest in rows:
        worst = max(late, key=late.get)
        verdict(f"partition_tree/{clock}/{corner}", late[worst], plan["partition_tree"], f"{worst} from the clock pin")
        verdict(f"partition_spread/{clock}/{corner}", spread(late.values()), plan["partition_spread"],
                f"{min(late, key=late.get)} earliest")
        verdict(f"port_offset/{clock}/{corner}", at_ports[farthest], plan["port_offset"],
                f"{farthest} at {late[farthest]:.1f} ps, mean {mean:.1f} ps, "
                f"{sum(offset > plan['port_offset'] for offset in at_ports.values())} of {len(at_ports)} port registers over")
    report.add()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-slow", required=True)
    parser.add_argument("--flat-fast", required=True)
    parser.add_argument("--column-slow", required=True)
    parser.add_argument("--column-fast", required=True)
    parser.add_argument("--plan", default=PLAN_FILE)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report({})
    report.add("Clock arrival is the late arrival of the rising edge, with the SDC's 5% late derate and its driving")
    report.add("cell on the clock port, counted from the block clock pin. A tap is timed at the first cells inside")
    report.add("the partition. For each instance the tables give its tap, then the earliest, mean and latest of its")
    report.add("flop and of its SRAM clock pins, the skew over both and the tree from the tap to the latest. Skew")
    report.add("and spread are the range of arrivals in a group. SS is judged, FF is reported. All figures in ps.")
    report.add("The partition's midmean is the mean of arrivals taken midway between early and late, as sign-off")
    report.add("takes its latency.")
    report.add()
    try:
        report.plan = read_plan(arguments.plan)
        flat_slow = read_arrivals(arguments.flat_slow)
        flat_fast = read_arrivals(arguments.flat_fast)
        column_slow = read_arrivals(arguments.column_slow)
        column_fast = read_arrivals(arguments.column_fast)
        flat_tables(report, "slow", flat_slow[0], flat_slow[1], column_slow[0], True)
        flat_tables(report, "fast", flat_fast[0], flat_fast[1], column_fast[0], False)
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
