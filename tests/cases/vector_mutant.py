#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import host  # noqa: E402
import vectors  # noqa: E402
from host import Plan  # noqa: E402

VECTORS = os.path.join(ROOT, "tb", "vectors")
INDEP_BIT = 62
NEED_SHIFT = 52                           # slot field of the diagonal entry, bits 58:52
NEED_MASK = 0x7F
NEED_CUT = 2
ENTRY_FLAGS = 0xFFFFFFFF << 32            # everything but the value field
ORDER_FIELD_MASK = 0x1F
ORDER_FIELDS = 8                          # pair fields of one order entry
ORDER_BIT = 40                            # injection header: an ordered frame


def case_plan(case):
    """The plan of a case as model/vectors.py makes it; for crossbar that of its first layout."""
    if case == "crossbar":
        network = vectors.crossbar_network()
        return Plan(network["adjacency"], order=network["order"], unit=network["unit"], processing_key=host.height_key)
    _, adjacency, _ = host.load_case()
    return host.plan_network(adjacency, host.boundary_key)


# MUTATIONS
# indep may be set only where no earlier U entry of the column lies in another unit and has an L
# entry in the row. The entry chosen directly follows such a remote entry, so with the flag its
# read of f(row) may pass that entry's remote job, whose update of the row goes out only once its
# responses are in. The read passes a job only where the walker has sent the request ahead of the
# update work (one group holds the rest of the section) and the responses are still out, which the
# rules leave to the timing of the run.

def indep_mutants(plan, units):
    for unit in units:
        for address, record in enumerate(plan.entries[unit]):
            row, column = record["row"], record["column"]
            if record.get("source") or row >= column or record["independent"]:
                continue
            upper = plan.upper[column]
            before = upper[upper.index(row) - 1] if upper.index(row) > 0 else None
            if before is not None and plan.unit[before] != unit and row in plan.lower[before]:
                reason = (f"indep set on U({row},{column}), unit {unit} entry {address}; the U entry before it is "
                          f"U({before},{column}), and column {before}, in unit {plan.unit[before]}, has an L entry in row {row}")
                yield unit, address, 1 << INDEP_BIT, 1 << INDEP_BIT, reason, f"indep_{row}_{column}"


# A need cut by 2 leaves out the last pair of buffer words that the column waits for. It lets the
# column start earlier only where no column before it in the unit needs that pair, and only a
# column of barrier segment 0 without forward partial sums, with a need of 4 or more, uses its need
# at all. The column chosen updates a row in the second word of that pair, which comes 16 cycles
# after the words that the cut need asks for in an ordered frame at stream rate, so the update
# meets the row before its injection. Every other column whose need the cut makes too small is
# listed too, by what the pair holds: a row that the column updates in its first word only, or
# only the column's own row.

def need_mutants(plan, units):
    for unit in units:
        order = plan.injection_order[unit]
        earlier = 0
        for local, column in enumerate(plan.columns_of[unit]):
            need = plan.need[column]
            usable = plan.barrier[column] == 0 and not plan.forward_sources[column] and need >= 4
            if usable and earlier <= need - NEED_CUT:
                left_out = order[need // 2 - 1]
                rows = [plan.local[i] for i in plan.lower[column] if plan.unit[i] == unit]
                second = [r for r in rows if r // 4 == left_out and r % 4 >= 2]
                first = [r for r in rows if r // 4 == left_out and r % 4 < 2]
                kind = "second_word" if second else "first_word" if first else "own_row"
                reason = (f"need of column {column} (unit {unit}, local column {local}) cut from {need} to "
                          f"{need - NEED_CUT}; the pair left out, buffer words {2 * left_out} and {2 * left_out + 1}, "
                          f"holds {'its own row only' if kind == 'own_row' else f'row {(second or first)[0]}, which it updates'}")
                address = plan.address[(column, column)]
                yield (unit, address, NEED_MASK << NEED_SHIFT, (need - NEED_CUT) << NEED_SHIFT, reason,
                       f"need_{unit}_{local}_{kind}")
            earlier = max(earlier, need)


# Field p of a unit's order changed to the pair of field p + 1. That pair is then named twice, and
# field p + 1 writes it after field p, so it ends the frame with its own words. Pair order[p] is
# named by no field, so its two buffer words keep what the previous solve left in them. The field
# chosen is the first whose pair holds a row whose injection differs between an ordered frame and
# the frame before it, so that keeping the earlier step's value changes that step's voltages.

def injection_frames(words, plan):
    """Each injection frame of the input stream up to a second structure load, as (ordered, buffer
    words of every unit)."""
    frames = []
    index = 0
    while index < len(words):
        header = words[index]
        if header >> 48 != host.HEADER_MARK:
            raise SystemExit(f"FAIL vector_mutant: input word {index} is {header:016x} where a header is expected")
        kind, count = header >> 44 & 0xF, header & 0xFFFF
        if kind == host.FRAME_LOAD_FACTOR and frames:
            break
        data = (count + 1) // 2 if kind == host.FRAME_CONDUCTANCE else 0 if kind == host.FRAME_REFACTOR else count
        if kind == host.FRAME_INJECTION:
            ordered = bool(header >> ORDER_BIT & 1)
            body = words[index + 1:index + 1 + data]
            buffer = [[0] * vectors.WORDS_PER_UNIT for _ in range(host.UNITS)]
            for unit in range(host.UNITS):
                targets = plan.word_order(unit) if ordered else range(vectors.WORDS_PER_UNIT)
                for k, target in enumerate(targets):
                    buffer[unit][target] = body[host.UNITS * k + unit] if ordered else body[vectors.WORDS_PER_UNIT * unit + k]
            frames.append((ordered, buffer))
        index += 1 + data
    return frames


def order_mutants(plan, units, words):
    frames = injection_frames(words, plan)
    for unit in units:
        order = plan.injection_order[unit]
        for field in range(len(order) - 1):
            left_out, twice = order[field], order[field + 1]
            rows = [2 * left_out + half for half in range(2)]
            changed = next((step for step in range(1, len(frames)) if frames[step][0]
                            and any(frames[step][1][unit][r] != frames[step - 1][1][unit][r] for r in rows)), None)
            if changed is None:
                continue
            reason = (f"order[{field}] of unit {unit} set from pair {left_out} to pair {twice}, which order[{field + 1}] "
                      f"also names; buffer words {rows[0]} and {rows[1]} get no word of an ordered frame, and "
                      f"their injections in step {changed + 1} differ from step {changed}")
            address = plan.order_address(unit) + field // ORDER_FIELDS
            shift = 5 * (field % ORDER_FIELDS)
            yield (unit, address, ORDER_FIELD_MASK << shift, twice << shift, reason, f"order_{unit}_{field}")


def chosen(mutants, label_end):
    for mutant in mutants:
        if mutant[-1].endswith(label_end):
            return mutant
    raise SystemExit("FAIL vector_mutant: no entry of the case fits the rule")


# FILES

def read_words(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return [line for line in lines if line.startswith("//")], [int(line, 16) for line in lines if not line.startswith("//")]


def write_words(path, title, words):
    with open(path, "w") as handle:
        handle.write(title + "\n")
        handle.write("".join(f"{word:016x}\n" for word in words))


def top_entry_index(words, plan, unit):
    """Input word of the first structure load that holds entry 0 of the unit."""
    header = (host.HEADER_MARK << 48 | host.FRAME_LOAD_FACTOR << 44 | unit << 40 | len(plan.entries[unit]))
    if header not in words:
        raise SystemExit(f"FAIL vector_mutant: no factor load of unit {unit} from entry 0")
    return words.index(header) + 1


def partition_entry_index(words, plan, unit):
    if words[0] != unit or words[1] != len(plan.entries[unit]):
        raise SystemExit(f"FAIL vector_mutant: the view is not unit {unit} with {len(plan.entries[unit])} entries")
    return 2


def top_order_index(words, plan, unit):
    """Input word of the first order load of the unit."""
    header = (host.HEADER_MARK << 48 | host.FRAME_LOAD_FACTOR << 44 | unit << 40 | plan.order_address(unit) << 30
              | host.ORDER_ENTRIES)
    if header not in words:
        raise SystemExit(f"FAIL vector_mutant: no order load of unit {unit}")
    return words.index(header) + 1


def mutate(words, plan, view, mutant):
    unit, address, mask, value, reason, _ = mutant
    if address >= len(plan.entries[unit]):
        group = address - plan.order_address(unit)
        index = top_order_index(words, plan, unit) + group
        expected, compared = plan.order_words(unit)[group], (1 << 64) - 1
    elif view == "top":
        index = top_entry_index(words, plan, unit) + address
        expected, compared = plan.entry_word(plan.entries[unit][address]), ENTRY_FLAGS
    else:
        index = partition_entry_index(words, plan, unit) + address
        expected, compared = plan.entry_word(plan.entries[unit][address]), ENTRY_FLAGS
    if (words[index] ^ expected) & compared:
        raise SystemExit(f"FAIL vector_mutant: word {index} is {words[index]:016x}, the plan gives {expected:016x}")
    if words[index] & mask == value:
        raise SystemExit(f"FAIL vector_mutant: word {index} already holds the mutation")
    mutated = list(words)
    mutated[index] = words[index] & ~mask | value
    return mutated, index


def write_case(out, case, files, target, title):
    os.makedirs(out, exist_ok=True)
    for suffix, (_, file_words) in files.items():
        write_words(os.path.join(out, f"{case}_{suffix}.hex"),
                    title if suffix == target else f"// {case} of model/vectors.py", file_words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=("workload", "mixed_frames", "crossbar"))
    parser.add_argument("--view", default="top", choices=("top", "partition"))
    parser.add_argument("--mutation", required=True, choices=("none", "indep", "need", "order"))
    parser.add_argument("--every", action="store_true",
                        help="write every mutant of the kind, each into its own folder under --out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    plan = case_plan(arguments.case)
    suffixes = ("in", "out", "marks", "count") if arguments.view == "top" else ("partition",)
    files = {suffix: read_words(os.path.join(VECTORS, f"{arguments.case}_{suffix}.hex")) for suffix in suffixes}
    target = "in" if arguments.view == "top" else "partition"
    _, words = files[target]
    units = range(host.UNITS) if arguments.view == "top" else [words[0]]

    if arguments.mutation == "none":
        write_case(arguments.out, arguments.case, files,
                   target, f"// {arguments.case} of model/vectors.py, unchanged by tests/cases/vector_mutant.py")
        print(f"{arguments.case} ({arguments.view}) unchanged")
        return
    if arguments.mutation == "order" and arguments.view != "top":
        raise SystemExit("FAIL vector_mutant: the order mutation reads the injection frames of the top view")
    if arguments.mutation == "indep":
        mutants = list(indep_mutants(plan, units))
    elif arguments.mutation == "need":
        mutants = list(need_mutants(plan, units))
    else:
        mutants = list(order_mutants(plan, units, words))
    if not arguments.every:
        mutants = [chosen(mutants, "second_word" if arguments.mutation == "need" else "")]
    for mutant in mutants:
        mutated, index = mutate(words, plan, arguments.view, mutant)
        reason, label = mutant[4], mutant[5]
        out = os.path.join(arguments.out, label) if arguments.every else arguments.out
        write_case(out, arguments.case, {**files, target: (None, mutated)}, target,
                   f"// {arguments.case} of model/vectors.py with one word changed by tests/cases/vector_mutant.py: {reason}")
        print(f"{label}: word {index} of {arguments.case} ({arguments.view}): {reason}")


if __name__ == "__main__":
    main()
