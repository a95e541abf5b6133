#!/usr/bin/env python3
import argparse
import os
import sys
import time
from dataclasses import dataclass, fields as dataclass_fields

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
from host import (FRAME_CONDUCTANCE, FRAME_INJECTION, FRAME_LOAD_COLUMN, FRAME_LOAD_FACTOR,  # noqa: E402
                  FRAME_REFACTOR, HEADER_MARK, REPOSITORY, SECTION_ROWS, SECTIONS, UNITS)

ZERO = np.float32(0.0)
MINUS_ONE = np.float32(-1.0)
NEVER = 1 << 40
REQUEST_AHEAD = 8            # columns that the request engine may run ahead of the walker
VECTORS = os.path.join(REPOSITORY, "tb", "vectors")


@dataclass(frozen=True)
class Latency:
    update_chain: int = 3        # update to the next update of the same row (forwarded)
    read_result: int = 4         # row read issued to its value at the walker
    scaled_result: int = 7       # back sweep: row read issued to x(j) = round(y(j) r(j)) at the walker
    late_multiplier: int = 2     # solve: a column's first operation goes out this much ahead of its multiplier
    pipeline: int = 8            # operation issued to its result in the buffer
    remote: int = 8              # request register to first response register
    barrier: int = 6             # seq_reached change to seq_open seen by every unit
    sweep_start: int = 6         # seq_start, the four-cycle hold of seq_open, first issue
    reciprocal: int = 14         # iterative pivot reciprocal
    scaling: int = 4             # staging multiplier
    update_credits: int = 8      # update bus credits per unit (UPDATE_CREDITS)
    update_round_trip: int = 6   # update word sent to its credit back at the ingress
    ingress: int = 3             # input word accepted to its update sent
    egress: int = 3              # x(j) out of the scaling to its voltage word on out_data
    unit_switch: int = 0         # pause of the egress between the words of two units
    remote_reads: int = 16       # REMOTE_READS queue entries per unit
    request_credits: int = 2     # request station entries per unit
    request_station: int = 2     # request sent to its credit back
    lookahead: int = 3           # columns ahead that the walker may take partial sums and multipliers
    column_gap: int = 0          # idle cycles of the walker between two columns
    overlap_input: int = 1       # 1: a unit starts its forward sweep once its own injections are in
    overlap_output: int = 1      # 1: each voltage word leaves during the back sweep, once its rows hold x
    fused_multiplier: int = 0    # 1: the multiplier read or scaling takes no issue slot of its own
    pair_reads: int = 1          # 1: forward sweep, a multiplier whose row shares its word with the last read takes no slot


# STREAM DECODING

ENTRY_FIELDS = {"row": (32, 10), "owner": (42, 3), "local": (45, 7), "slot": (52, 7),
                "a": (59, 1), "first": (60, 1)}
COLUMN_FIELDS = {"start": (0, 10), "sec1": (10, 8), "sec2": (18, 8), "sec3": (26, 8),
                 "fend": (34, 8), "diag": (42, 8), "pf": (50, 4), "pb": (54, 4), "barrier": (58, 6)}


def unpack(word, spans):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in spans.items()}


def decode_stream(words):
    """Frames of the input stream: (kind, unit, start, count, data words)."""
    frames = []
    position = 0
    while position < len(words):
        header = words[position]
        assert header >> 48 == HEADER_MARK, f"word {position} is not a header"
        kind = header >> 44 & 0xF
        count = header & 0xFFFF
        data_words = {FRAME_LOAD_FACTOR: count, FRAME_LOAD_COLUMN: count,
                      FRAME_CONDUCTANCE: (count + 1) // 2, FRAME_REFACTOR: 0,
                      FRAME_INJECTION: count}[kind]
        frames.append((kind, header >> 40 & 0x7, header >> 30 & 0x3FF, count,
                       words[position + 1:position + 1 + data_words]))
        position += 1 + data_words
    return frames


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


class Unit:
    def __init__(self, number):
        self.number = number
        self.values = np.zeros(1024, dtype=np.float32)
        self.entries = [None] * 1024
        self.table = [None] * 128
        self.buffer = np.zeros(256, dtype=np.float32)
        self.slot_ready = {}
        self.written = {}
        self.order = list(range(64))  # injection order: buffer word of the k-th word
        self.word_arrivals = []       # cycle at which each of the step's injection words is in
        self.ordered = False

    def columns(self):
        result = []
        for word in self.table:
            if word is None or word["fend"] == 0:
                break
            result.append(word)
        return result

    def entry_range(self, column):
        return list(range(column["start"], column["start"] + column["fend"]))

    def section_bounds(self, column):
        offsets = [0, column["sec1"], column["sec2"], column["sec3"], column["fend"]]
        return [(offsets[s], offsets[s + 1]) for s in range(SECTIONS)]

    def lower_entries(self, local, section):
        column = self.table[local]
        return [a for a in self.entry_range(column)[column["diag"] + 1:]
                if self.entries[a]["row"] // SECTION_ROWS == section]

    def sources(self, column, forward):
        first = column["start"] + column["fend"]
        if forward:
            return list(range(first, first + column["pf"]))
        return list(range(first + column["pf"], first + column["pf"] + column["pb"]))


class Server:
    """A unit's remote-read server: answers in request order, one response a cycle."""

    def __init__(self):
        self.free = 0

    def answer(self, request_cycle, responses, latency):
        first = max(request_cycle + latency, self.free)
        self.free = first + max(responses, 1)
        return first


# BLOCK

class Block:
    def __init__(self, latency=Latency()):
        self.latency = latency
        self.units = [Unit(u) for u in range(UNITS)]
        self.cycle = 0
        self.credits = [[0] * latency.update_credits for _ in range(UNITS)]
        self.refactor_cycles = []
        self.refactor_sweeps = []
        self.solve_cycles = []
        self.solve_phases = []
        self.outputs = []
        self.operations = {"refactor": [], "forward": [], "back": []}
        self.requests = {"refactor": [], "forward": [], "back": []}

    def send_update(self, unit_number, cycle):
        """One word on a unit's update bus: it waits for a credit, which is back a round trip later."""
        credits = self.credits[unit_number]
        slot = min(range(len(credits)), key=lambda c: credits[c])
        sent = max(cycle, credits[slot])
        credits[slot] = sent + self.latency.update_round_trip
        return sent + 1

    def updates_performed(self):
        return max(max(credits) for credits in self.credits)

    def run_stream(self, words):
        refactor_start = None
        for kind, unit_number, start, count, data in decode_stream(words):
            unit = self.units[unit_number]
            if kind == FRAME_INJECTION:
                self.solve(data, ordered=bool(unit_number & 1))
                continue
            if kind == FRAME_REFACTOR:
                self.cycle = max(self.cycle + 1, self.updates_performed())
                sweep_start = self.cycle + self.latency.sweep_start
                end = self.sweep("refactor", sweep_start) + self.latency.sweep_start
                self.refactor_cycles.append(end - refactor_start)
                self.refactor_sweeps.append(end - sweep_start)
                self.cycle = end
                refactor_start = None
                continue
            if kind == FRAME_CONDUCTANCE and refactor_start is None:
                refactor_start = self.cycle
            self.cycle += 1
            address = start
            for index, word in enumerate(data):
                if kind == FRAME_CONDUCTANCE:
                    # a skip slot writes nothing and moves the entry address on by its count
                    values = 0
                    for half in range(2):
                        if 2 * index + half < count:
                            bits = word >> (32 * half) & 0xFFFFFFFF
                            if bits >> 16 == HEADER_MARK:
                                address = (address + (bits & 0x3FF)) % 1024
                            else:
                                unit.values[address] = fp32.from_bits(bits)
                                address = (address + 1) % 1024
                                values += 1
                    if values:
                        self.cycle = self.send_update(unit_number, self.cycle)
                    else:
                        self.cycle += 1
                    continue
                self.cycle = self.send_update(unit_number, self.cycle)
                if kind == FRAME_LOAD_FACTOR:
                    address = (start + index) % 1024
                    unit.entries[address] = unpack(word, ENTRY_FIELDS)
                    unit.values[address] = fp32.from_bits(word & 0xFFFFFFFF)
                    if word >> 63:
                        for f in range(8):
                            pair = word >> (5 * f) & 0x1F
                            k = 2 * (8 * (address % 4) + f)
                            unit.order[k:k + 2] = [2 * pair, 2 * pair + 1]
                else:
                    unit.table[start + index] = unpack(word, COLUMN_FIELDS)
        return self

    def solve(self, data, ordered=False):
        latency = self.latency
        start = self.cycle
        cycle = start + 1
        unit_ready = [0] * UNITS
        for unit in self.units:
            unit.word_arrivals = []
            unit.ordered = ordered
        for w, word in enumerate(data):
            # an ordered frame takes the units in turn, each in its loaded order
            if ordered:
                number, k = w % UNITS, w // UNITS
                local = self.units[number].order[k]
            else:
                number, k = w // 64, w % 64
                local = k
            cycle = self.send_update(number, cycle)
            unit = self.units[number]
            unit.buffer[2 * local] = fp32.from_bits(word & 0xFFFFFFFF)
            unit.buffer[2 * local + 1] = fp32.from_bits(word >> 32)
            unit.word_arrivals.append(cycle + latency.ingress)
            if k == 63:
                unit_ready[number] = max(cycle + latency.ingress, max(self.credits[number])) + latency.sweep_start
        forward_start = max(cycle + latency.ingress, self.updates_performed()) + latency.sweep_start
        starts = unit_ready if latency.overlap_input else None
        if ordered:
            starts = [start + 1 + latency.sweep_start] * UNITS
        if starts:
            forward_start = min(starts)
        forward_end = self.sweep("forward", forward_start, starts)
        back_start = forward_end + latency.sweep_start
        back_end = self.sweep("back", back_start)
        if latency.overlap_output:
            # Word w holds unit w mod 8, local rows 2r and 2r + 1 with r = 63 - w // 8.
            sent = back_start + latency.sweep_start
            for w in range(512):
                x_ready = self.x_ready[w % UNITS]
                local = 63 - w // UNITS
                ready = max(x_ready.get(2 * local, back_start), x_ready.get(2 * local + 1, back_start))
                sent = max(sent + 1, ready + latency.egress)
            end = max(sent, back_end) + 1
        else:
            end = back_end + latency.sweep_start + latency.egress + 1 + 512 + (UNITS - 1) * latency.unit_switch
        words = []
        for w in range(512):
            buffer = self.units[w % UNITS].buffer
            local = 63 - w // UNITS
            words.append(int(fp32.to_bits(buffer[2 * local])) | int(fp32.to_bits(buffer[2 * local + 1])) << 32)
        self.outputs.append(words)
        self.solve_cycles.append(end - start)
        self.solve_phases.append({"input": forward_start - start, "forward": forward_end - forward_start,
                                  "back": back_end - back_start, "output": end - back_end})
        self.cycle = end

    def sweep(self, mode, start, unit_starts=None):
        """All units from cycle start; returns the cycle when every unit is drained."""
        for unit in self.units:
            unit.slot_ready = {}
            if mode == "refactor":
                unit.written = {}
        walkers = [Walker(self, unit, mode, unit_starts[unit.number] if unit_starts else start)
                   for unit in self.units]
        servers = [Server() for _ in range(UNITS)]
        stolen = [set() for _ in range(UNITS)]
        forward_order = mode != "back"
        history = [(start, 0 if forward_order else 63)]
        cycle = start
        while not all(walker.done for walker in walkers):
            seen = history[0][1]
            for when, value in history:
                if when <= cycle:
                    seen = value
            for walker in walkers:
                walker.step(cycle, seen, servers, stolen)
            reached = [walker.reached(cycle) for walker in walkers]
            target = min(reached) if forward_order else max(reached)
            if target != history[-1][1]:
                history.append((cycle + self.latency.barrier, target))
            cycle += 1
            assert cycle - start < 400000, f"{mode} sweep does not finish"
        self.operations[mode].append([walker.operations for walker in walkers])
        self.x_ready = [walker.x_ready for walker in walkers]
        self.requests[mode].append(sum(walker.requests for walker in walkers))
        return max(walker.drained for walker in walkers)


# WALKER AND REQUEST ENGINE

class Walker:
    """One unit: the walker issues one operation a cycle in order and applies its value at issue.

    A request engine runs ahead of the walker through the same column list, limited by the
    barrier bound, the queue entries and the request credits, so that remote data is usually
    back when the walker gets to it.
    """

    def __init__(self, block, unit, mode, start):
        self.block = block
        self.latency = block.latency
        self.unit = unit
        self.mode = mode
        self.columns = unit.columns()
        self.order = list(range(len(self.columns)))
        if mode == "back":
            self.order.reverse()
        self.free = start
        self.sweep_start = start
        self.used = set()
        self.body_start = []
        self.last_write = {}
        self.operations = 0
        self.requests = 0
        self.drained = start
        self.x_ready = {}             # back sweep: local row to the cycle its x is in the buffer
        self.column_drained = []
        self.cycle = start
        self.seen_open = 0
        self.fetches = self.plan_fetches()
        self.fetch_position = 0
        self.reserved = []            # [release cycle or None, entries]
        self.credit_back = [start] * self.latency.request_credits
        self.tasks = self.refactor_tasks() if mode == "refactor" else self.solve_tasks()
        self.arrived = {}
        self.last_read = None         # (row, cycle) of the last multiplier read that took a slot
        self.waiting = None
        self.done = False

    def allowed(self, barrier):
        return barrier >= self.seen_open if self.mode == "back" else barrier <= self.seen_open

    def reached(self, cycle):
        for position, index in enumerate(self.order):
            if position >= len(self.column_drained) or self.column_drained[position] > cycle:
                return self.columns[index]["barrier"]
        return 0 if self.mode == "back" else 63

    # request engine

    def plan_fetches(self):
        """Remote reads in walker order: (position, key, server, kind, entries wanted)."""
        fetches = []
        unit = self.unit
        for position, index in enumerate(self.order):
            column = self.columns[index]
            if self.mode == "refactor":
                upper = unit.entry_range(column)[:column["diag"]]
                for section, (low, high) in enumerate(unit.section_bounds(column)):
                    if low == high:
                        continue
                    for address in upper:
                        entry = unit.entries[address]
                        if entry["row"] // SECTION_ROWS > section:
                            break
                        if entry["owner"] != unit.number:
                            fetches.append((position, (address, section), entry["owner"], 0,
                                            (entry["local"], section)))
            else:
                for address in unit.sources(column, self.mode == "forward"):
                    entry = unit.entries[address]
                    fetches.append((position, address, entry["owner"], 1, entry["local"]))
        return fetches

    def run_requests(self, cycle, servers, stolen, walker_position):
        latency = self.latency
        while self.fetch_position < len(self.fetches):
            position, key, server_number, kind, what = self.fetches[self.fetch_position]
            if position > walker_position + REQUEST_AHEAD:
                return
            if not self.allowed(self.columns[self.order[position]]["barrier"]):
                return
            wanted = 8 if kind == 0 else 1
            in_use = sum(entries for release, entries in self.reserved if release is None or release > cycle)
            if in_use + wanted > latency.remote_reads:
                return
            credit = min(range(len(self.credit_back)), key=lambda c: self.credit_back[c])
            if self.credit_back[credit] > cycle:
                return
            server = self.block.units[server_number]
            if kind == 1:
                first = servers[server_number].answer(cycle, 1, latency.remote)
                stolen[server_number].add(first - 3)
                assert server.slot_ready.get(what, -NEVER) <= first - 3, "partial sum read before it is final"
                arrivals = [first]
                self.requests += 1
            else:
                local, section = what
                count = len(server.lower_entries(local, section))
                assert server.written.get(local, NEVER) <= cycle + latency.remote - 3, \
                    "remote column read before its write-back"
                arrivals = []
                request_cycle = cycle
                for group in range(count // 8 + 1):
                    in_group = min(8, count - 8 * group)
                    first = servers[server_number].answer(request_cycle, in_group, latency.remote)
                    arrivals += [first + n for n in range(in_group)]
                    request_cycle = first + max(in_group, 1)
                    self.requests += 1
                if not arrivals:
                    arrivals = [request_cycle - 1]
            reservation = [None, wanted]
            self.reserved.append(reservation)
            self.credit_back[credit] = cycle + latency.request_station
            self.arrived[key] = (arrivals, reservation)
            self.fetch_position += 1
            return

    # stepping

    def step(self, cycle, seen_open, servers, stolen):
        self.cycle = cycle
        self.seen_open = seen_open
        self.servers = servers
        self.stolen = stolen
        self.run_requests(cycle, servers, stolen, len(self.column_drained))
        while not self.done and cycle >= self.free:
            if self.waiting is None:
                try:
                    self.waiting = next(self.tasks)
                except StopIteration:
                    self.done = True
                    return
            if not self.waiting():
                return
            self.waiting = None

    def issue(self, earliest, row=None, early=False, multiplier=False, paired=False):
        """Slot of one operation. Body operations issue in order. A column's preamble (partial
        sums and multiplier) may take an earlier free slot, but not before the walker has reached
        the column that lies lookahead columns back."""
        early = early and self.latency.lookahead > 0
        if early:
            back = len(self.body_start) - 1 - self.latency.lookahead
            floor = self.body_start[back] if back >= 0 else self.sweep_start
            issue = max(earliest, floor)
        else:
            issue = max(self.free, earliest, self.cycle)
        fused = multiplier and (self.latency.fused_multiplier or paired)
        while not fused and (issue in self.used or issue in self.stolen[self.unit.number]):
            issue += 1
        if not fused:
            self.used.add(issue)
        if row is not None:
            self.last_write[row] = issue
        if not early:
            self.free = issue + 1
        self.operations += 1
        self.drained = max(self.drained, issue + self.latency.pipeline)
        return issue

    def begin_column(self):
        self.free = max(self.free, self.cycle) + self.latency.column_gap
        self.body_start.append(self.free)

    def row_ready(self, row):
        return self.last_write.get(row, -NEVER) + self.latency.update_chain

    def until(self, cycle):
        return lambda: self.cycle >= cycle

    def fetched(self, key):
        return lambda: key in self.arrived

    # SOLVE

    def solve_tasks(self):
        latency = self.latency
        unit = self.unit
        forward = self.mode == "forward"
        for index in self.order:
            column = self.columns[index]
            barrier = column["barrier"]
            yield lambda: self.allowed(barrier)
            self.begin_column()
            row = index

            # partial sums of other units into y(j)
            for address in unit.sources(column, forward):
                yield self.fetched(address)
                arrivals, reservation = self.arrived.pop(address)
                entry = unit.entries[address]
                partial = self.block.units[entry["owner"]].buffer[128 + entry["local"]]
                consumed = arrivals[0]
                if partial != 0.0:
                    consumed = self.issue(max(arrivals[0], self.row_ready(row)), row, early=True)
                    unit.buffer[row] = fp32.multiply_subtract(unit.buffer[row], partial, MINUS_ONE)
                reservation[0] = consumed + 1

            # y(j) is read; x(j) = y(j) r(j) goes back into the row. In the forward sweep a row
            # whose word came with the last read, and that no operation has written since, needs
            # no read of its own. The back sweep's few such rows are left out.
            diagonal = column["start"] + column["diag"]
            paired = False
            if latency.pair_reads and forward and self.last_read is not None:
                last_row, last_cycle = self.last_read
                paired = last_row == row ^ 1 and self.last_write.get(row, -NEVER) < last_cycle
            if forward:
                # the column's injection words, by the count in its diagonal entry
                need = unit.entries[diagonal]["slot"] if unit.ordered and barrier == 0 else 0
                words_in = unit.word_arrivals[need - 1] if need else unit.word_arrivals[-1]
                issue = self.issue(max(self.row_ready(row), words_in), early=True, multiplier=True,
                                   paired=paired)
                multiplier = unit.buffer[row]
                ready = issue + latency.read_result - latency.late_multiplier
            else:
                issue = self.issue(self.row_ready(row), row, early=True, multiplier=True, paired=paired)
                multiplier = fp32.multiply(unit.buffer[row], unit.values[diagonal])
                unit.buffer[row] = multiplier
                ready = issue + latency.scaled_result - latency.late_multiplier
                self.x_ready[index] = issue + latency.scaled_result
            if not paired:
                self.last_read = (row, issue)

            entries = unit.entry_range(column)
            targets = entries[column["diag"] + 1:] if forward else list(reversed(entries[:column["diag"]]))
            for address in targets:
                entry = unit.entries[address]
                if entry["owner"] == unit.number:
                    target = entry["local"]
                    base = unit.buffer[target]
                else:
                    target = 128 + entry["slot"]
                    base = ZERO if entry["first"] else unit.buffer[target]
                issue = self.issue(max(ready, self.row_ready(target)), target)
                unit.buffer[target] = fp32.multiply_subtract(base, multiplier, unit.values[address])
                if target >= 128:
                    unit.slot_ready[target - 128] = issue + latency.pipeline
            self.column_drained.append(max(self.free - 1 + latency.pipeline, ready))
            yield self.until(self.free - 1)

    # REFACTORIZATION

    def refactor_tasks(self):
        latency = self.latency
        unit = self.unit
        for index in self.order:
            column = self.columns[index]
            barrier = column["barrier"]
            yield lambda: self.allowed(barrier)
            self.begin_column()
            entries = unit.entry_range(column)
            diagonal = column["diag"]
            stored = {}
            written = self.free
            reciprocal = None
            reciprocal_ready = None
            for section, (low, high) in enumerate(unit.section_bounds(column)):
                if low == high:
                    continue
                section_entries = entries[low:high]

                # load A into the buffer once the earlier sections are in the store
                yield self.until(written)
                for address in section_entries:
                    entry = unit.entries[address]
                    unit.buffer[entry["row"] % SECTION_ROWS] = unit.values[address] if entry["a"] else ZERO
                self.free = max(self.free, self.cycle) + len(section_entries)
                self.last_write = {}

                # updates by each column j of U(:,k) up to this section, in increasing j
                for address in entries[:diagonal]:
                    j_entry = unit.entries[address]
                    j = j_entry["row"]
                    if j // SECTION_ROWS > section:
                        break
                    if j // SECTION_ROWS == section:
                        read = self.issue(self.row_ready(j % SECTION_ROWS), early=True, multiplier=True)
                        multiplier = unit.buffer[j % SECTION_ROWS]
                        multiplier_ready = read + latency.read_result
                    else:
                        multiplier = stored[j]
                        multiplier_ready = self.free
                    server = self.block.units[j_entry["owner"]]
                    lower = server.lower_entries(j_entry["local"], section)
                    if j_entry["owner"] == unit.number:
                        # a local read of a pending column waits for its write-back
                        start = max(unit.written.get(j_entry["local"], NEVER), self.free)
                        assert start < NEVER
                        arrivals = [start + n for n in range(len(lower))]
                        reservation = None
                    else:
                        yield self.fetched((address, section))
                        arrivals, reservation = self.arrived.pop((address, section))
                    consumed = arrivals[-1] if arrivals else self.free
                    for n, entry_address in enumerate(lower):
                        value = server.values[entry_address]
                        if value == 0.0:
                            continue
                        target = server.entries[entry_address]["row"] % SECTION_ROWS
                        consumed = self.issue(max(multiplier_ready, arrivals[n], self.row_ready(target)), target)
                        unit.buffer[target] = fp32.multiply_subtract(unit.buffer[target], multiplier, value)
                    if reservation is not None:
                        reservation[0] = consumed + 1
                    yield self.until(self.free - 1)

                # write-back through the staging path once the pipeline holds nothing of the section
                yield self.until(max([t + latency.pipeline for t in self.last_write.values()], default=0))
                read_start = max(self.free, self.cycle)
                self.free = read_start + len(section_entries)
                staging = read_start + 1
                for n, address in enumerate(section_entries):
                    entry = unit.entries[address]
                    f = unit.buffer[entry["row"] % SECTION_ROWS]
                    offset = address - column["start"]
                    read_cycle = read_start + n
                    if offset < diagonal:
                        unit.values[address] = f
                        stored[entry["row"]] = f
                        staging = max(staging, read_cycle + 1) + 1
                    elif offset == diagonal:
                        reciprocal = fp32.reciprocal(f)
                        reciprocal_ready = read_cycle + latency.reciprocal
                        unit.values[address] = reciprocal
                        staging = max(staging, reciprocal_ready) + 1
                    else:
                        unit.values[address] = fp32.multiply(f, reciprocal)
                        staging = max(staging, read_cycle + 1, reciprocal_ready + latency.scaling) + 1
                written = staging
                self.operations += 2 * len(section_entries)
            unit.written[index] = written
            self.column_drained.append(written)
            self.drained = max(self.drained, written)
            yield self.until(self.free - 1)


# CASES

def replay(name, latency=Latency()):
    """Run a committed vector case through the model and check every output word."""
    words = read_hex(os.path.join(VECTORS, f"{name}_in.hex"))
    expected = read_hex(os.path.join(VECTORS, f"{name}_out.hex"))
    block = Block(latency).run_stream(words)
    produced = []
    for number, voltages in enumerate(block.outputs):
        produced.append(expected[len(produced)])
        produced += voltages
    mismatches = sum(a != b for a, b in zip(produced, expected)) + abs(len(produced) - len(expected))
    return block, mismatches


def synthetic_run(case, latency, worst_order=False, name="synthetic"):
    """Build a case's stream in memory, run it, and count outputs that differ from the model."""
    import lu_ref
    import vectors
    from host import Plan
    plan = Plan(case["adjacency"], order=case["order"], unit=case["unit"])
    stream = vectors.Stream(name)
    stream.load_structure(plan)
    matrix32 = fp32.to_float32(case["matrix"])
    stream.send_conductances(plan, matrix32, "worst" if worst_order else "full")
    stream.refactor()
    factors = lu_ref.refactor(plan, matrix32)
    for injections in case["injections"]:
        stream.solve(plan, injections, lu_ref.solve(plan, factors, injections))
    block = Block(latency).run_stream(stream.input)
    produced = []
    for voltages in block.outputs:
        produced.append(stream.output[len(produced)])
        produced += voltages
    mismatches = sum(a != b for a, b in zip(produced, stream.output)) + abs(len(produced) - len(stream.output))
    return block, plan, mismatches


CHAIN_LENGTHS = (4, 8, 12, 16, 20, 24, 28, 32, 40, 48, 64)


def height_scan(hops, latency, target=1800):
    """Solve cycles of the chain family over chain lengths: the best one, and the longest that
    meets the target. Very short chains lose too, because they pile chained updates on the bus."""
    import synthetic
    results = []
    for height in CHAIN_LENGTHS:
        block, plan, mismatches = synthetic_run(synthetic.chain_case(height, hops), latency)
        assert mismatches == 0
        results.append((block.solve_cycles[0], height, plan.statistics()))
    best = min(results, key=lambda r: r[0])
    meeting = [r for r in results if r[0] <= target]
    return best, max(meeting, key=lambda r: r[1]) if meeting else None


def figures(latency):
    import synthetic
    failures = 0
    for worst_order in (False, True):
        block, plan, mismatches = synthetic_run(synthetic.full_store_case(), latency, worst_order)
        failures += mismatches != 0
        statistics = plan.statistics()
        print(f"full store ({'A only, unit by unit' if worst_order else 'all entries, interleaved'}): "
              f"entries {min(statistics['unit_entries'])}-{max(statistics['unit_entries'])} a unit, "
              f"L {statistics['unit_lower'][0]} a unit, barriers {statistics['barriers']}, "
              f"refactor_cycles {block.refactor_cycles[0]} (sweep {block.refactor_sweeps[0]}), "
              f"solve_cycles {block.solve_cycles[0]} {block.solve_phases[0]}, {mismatches} words differ")
    print("chain family (one L entry a column), chain lengths " + ", ".join(map(str, CHAIN_LENGTHS)))
    print("  barriers  best chain  tree height  solve_cycles  longest chain <= 1800  tree height")
    for hops in (0, 1, 2, 3, 4, 6, 8, 12, 16):
        best, meeting = height_scan(hops, latency)
        cycles, height, statistics = best
        line = f"  {statistics['barriers']:8d}  {height:10d}  {statistics['tree_height']:11d}  {cycles:12d}"
        if meeting:
            line += f"  {meeting[1]:21d}  {meeting[2]['tree_height']:11d}"
        else:
            line += "                   none"
        print(line)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=["workload", "worst_order", "one_server"])
    parser.add_argument("--figures", action="store_true", help="full store and the height search")
    for field in dataclass_fields(Latency):
        parser.add_argument("--" + field.name.replace("_", "-"), type=int, default=field.default)
    arguments = parser.parse_args()
    latency = Latency(**{field.name: getattr(arguments, field.name) for field in dataclass_fields(Latency)})
    failures = 0
    for name in arguments.cases:
        started = time.time()
        block, mismatches = replay(name, latency)
        failures += mismatches != 0
        print(f"{name}: {len(block.outputs)} solves, {len(block.refactor_cycles)} refactorizations, "
              f"{mismatches} output words differ from the expected stream ({time.time() - started:.1f} s)")
        for number, (total, phases) in enumerate(zip(block.solve_cycles, block.solve_phases)):
            print(f"  solve {number}: {total} cycles (input {phases['input']}, forward {phases['forward']}, "
                  f"back {phases['back']}, read-out {phases['output']})")
        for number, (total, sweep) in enumerate(zip(block.refactor_cycles, block.refactor_sweeps)):
            print(f"  refactorization {number}: {total} cycles (sweep {sweep})")
        print(f"  remote requests a sweep: refactor {block.requests['refactor'][0]}, "
              f"forward {block.requests['forward'][0]}, back {block.requests['back'][0]}")
        print(f"  solve_cycles {max(block.solve_cycles)}  refactor_cycles {max(block.refactor_cycles)}")
    if arguments.figures:
        failures += figures(latency)
    return failures


if __name__ == "__main__":
    sys.exit(main())
