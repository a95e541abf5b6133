#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import fp32  # noqa: E402

UPDATE, FIRST, WRITE, READ, FIRST_READ, UPDATE_READ = range(6)
USES_OLD = {UPDATE, READ, UPDATE_READ}
WRITES = {UPDATE, FIRST, WRITE, FIRST_READ, UPDATE_READ}
RETURNS = {READ, FIRST_READ, UPDATE_READ}

COMMAND_OP = 0
COMMAND_RESET = 1
COMMAND_WAIT_IDLE = 2

NO_CHECK = 0xFFFFFFFF
FORWARD_DISTANCE = 3
RESULT_LATENCY = 6


def bits(value):
    return int(np.asarray(value, dtype=np.float32).view(np.uint32))


def floats(words):
    return np.asarray(words, dtype=np.uint32).view(np.float32)


def write_words(path, words):
    with open(path, "w") as handle:
        handle.write("%08x\n" % len(words))
        for word in words:
            handle.write("%08x\n" % (int(word) & 0xFFFFFFFF))


# ARITHMETIC REFERENCES

def ref_mul(a, b):
    return fp32.to_bits(fp32.multiply(floats(a), floats(b)))


def ref_sub(a, b):
    return fp32.to_bits(fp32.subtract(floats(a), floats(b)))


def ref_msub(a, b, c):
    return fp32.to_bits(fp32.multiply_subtract(floats(a), floats(b), floats(c)))


def ref_recip(x):
    return fp32.to_bits(fp32.reciprocal(floats(x)))


# OPERAND GENERATORS

def random_normals(rng, count, exp_low=1, exp_high=254):
    sign = rng.integers(0, 2, count, dtype=np.uint32) << 31
    exponent = rng.integers(exp_low, exp_high + 1, count, dtype=np.uint32) << 23
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint32)
    return sign | exponent | fraction


def pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def special_operands():
    words = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
             0x80800000, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001, 0x7F7FFFFF,
             0xFF7FFFFF, 0x7F000000, 0x00FFFFFF, 0x01000000, 0x1F800000, 0x5F800000,
             0x40400000, 0x3EAAAAAB, 0x4B800000, 0x33800000, 0x34000000,
             0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF]
    return np.array(words, dtype=np.uint32)


def mul_cases(rng):
    a_list = []
    b_list = []

    specials = special_operands()
    for a in specials:
        for b in specials:
            a_list.append(a)
            b_list.append(b)

    # Exact ties: (2^23 + 2^k)(2^23 + 2^(22-k)) and (2^24 - 2^k)(2^24 - 2^(23-k)),
    # and their neighbours one unit away.
    for k in range(23):
        for delta in (0, 1, -1):
            x = (1 << 23) + (1 << k)
            y = (1 << 23) + (1 << (22 - k)) + delta
            for exp_a, exp_b in ((127, 127), (100, 140), (64, 63), (200, 180), (30, 40)):
                a_list.append(pack(rng.integers(0, 2), exp_a, x))
                b_list.append(pack(rng.integers(0, 2), exp_b, y))
    for k in range(24):
        for delta in (0, 1, -1):
            x = (1 << 24) - (1 << k)
            y = (1 << 24) - (1 << (23 - k)) + delta
            if y >= (1 << 24):
                continue
            for exp_a, exp_b in ((127, 127), (64, 63), (190, 190)):
                a_list.append(pack(rng.integers(0, 2), exp_a, x))
                b_list.append(pack(rng.integers(0, 2), exp_b, y))

    # Short mantissas (1.5, 1.25, ...) times random ones leave zeros below the
    # rounding point, so guard and sticky take every pattern with exact halves.
    for short in range(3, 64, 2):
        width = short.bit_length()
        x = short << (24 - width)
        for _ in range(300):
            y = int(rng.integers(1 << 23, 1 << 24))
            exp_a = int(rng.integers(60, 190))
            exp_b = int(rng.integers(60, 190))
            a_list.append(pack(rng.integers(0, 2), exp_a, x))
            b_list.append(pack(rng.integers(0, 2), exp_b, y))
            a_list.append(pack(rng.integers(0, 2), exp_b, y))
            b_list.append(pack(rng.integers(0, 2), exp_a, x))

    # Flush boundary: products around 2^-126, including an all-ones mantissa
    # just below it, which rounds up to the smallest normal.
    for exp_sum in range(-130, -120):
        for _ in range(400):
            exp_a = int(rng.integers(1, 254))
            exp_b = exp_sum + 254 - exp_a
            if 1 <= exp_b <= 254:
                a_list.append(pack(rng.integers(0, 2), exp_a, rng.integers(0, 1 << 23)))
                b_list.append(pack(rng.integers(0, 2), exp_b, rng.integers(0, 1 << 23)))
    for exp_a in range(1, 126):
        exp_b = 126 - exp_a
        a_list.append(pack(0, exp_a, 0x7FFFFF))
        b_list.append(pack(1, exp_b, 0))
        a_list.append(pack(0, exp_a, 0x7FFFFF))
        b_list.append(pack(0, exp_b, 1))

    # Overflow boundary
    for exp_sum in range(125, 130):
        for _ in range(400):
            exp_a = int(rng.integers(1, 254))
            exp_b = exp_sum + 127 - exp_a + 127
            if 1 <= exp_b <= 254:
                a_list.append(pack(rng.integers(0, 2), exp_a, rng.integers(0, 1 << 23)))
                b_list.append(pack(rng.integers(0, 2), exp_b, rng.integers(0, 1 << 23)))

    count = 200000
    a_list.extend(random_normals(rng, count, 64, 190))
    b_list.extend(random_normals(rng, count, 64, 190))
    a_list.extend(random_normals(rng, count // 4))
    b_list.extend(random_normals(rng, count // 4))
    return np.array(a_list, dtype=np.uint32), np.array(b_list, dtype=np.uint32)


def sub_cases(rng):
    a_list = []
    b_list = []

    specials = special_operands()
    for a in specials:
        for b in specials:
            a_list.append(a)
            b_list.append(b)

    # Signed zeros and equal operands
    for a in (0x00000000, 0x80000000, 0x00000005, 0x80000005):
        for b in (0x00000000, 0x80000000, 0x00000007, 0x80000007):
            a_list.append(a)
            b_list.append(b)
    values = random_normals(rng, 2000)
    a_list.extend(values)
    b_list.extend(values)

    # Ties and near ties: b is half an ulp of a, or a few ulps and halves away,
    # at exponent distances around the width of the mantissa.
    for _ in range(20000):
        exp_a = int(rng.integers(30, 220))
        a = pack(rng.integers(0, 2), exp_a, rng.integers(0, 1 << 23))
        distance = int(rng.integers(22, 28))
        b = pack(rng.integers(0, 2), exp_a - distance, rng.choice([0, 1, 0x400000, 0x7FFFFF, int(rng.integers(0, 1 << 23))]))
        a_list.append(a)
        b_list.append(b)

    # Cancellation: equal exponents or one apart, close mantissas
    for _ in range(40000):
        exp_a = int(rng.integers(2, 254))
        fraction = int(rng.integers(0, 1 << 23))
        a = pack(0, exp_a, fraction)
        shift = int(rng.integers(0, 2))
        offset = int(rng.integers(-64, 65)) << int(rng.integers(0, 20))
        other = fraction + offset
        exp_b = exp_a - shift
        if other < 0 or other >= (1 << 23) or exp_b < 1:
            continue
        same_sign = int(rng.integers(0, 2))
        a_list.append(a)
        b_list.append(pack(0 if same_sign else 1, exp_b, other))

    # Flush boundary: differences of small normals
    for _ in range(20000):
        exp_a = int(rng.integers(1, 6))
        a_list.append(pack(rng.integers(0, 2), exp_a, rng.integers(0, 1 << 23)))
        b_list.append(pack(rng.integers(0, 2), int(rng.integers(1, 6)), rng.integers(0, 1 << 23)))

    # Overflow boundary
    for _ in range(5000):
        a_list.append(pack(rng.integers(0, 2), int(rng.integers(252, 255)), rng.integers(0, 1 << 23)))
        b_list.append(pack(rng.integers(0, 2), int(rng.integers(250, 255)), rng.integers(0, 1 << 23)))

    # Exponent distances 0 to 30
    for _ in range(60000):
        exp_a = int(rng.integers(40, 200))
        exp_b = exp_a + int(rng.integers(-30, 31))
        a_list.append(pack(rng.integers(0, 2), exp_a, rng.integers(0, 1 << 23)))
        b_list.append(pack(rng.integers(0, 2), exp_b, rng.integers(0, 1 << 23)))

    count = 100000
    a_list.extend(random_normals(rng, count))
    b_list.extend(random_normals(rng, count))
    return np.array(a_list, dtype=np.uint32), np.array(b_list, dtype=np.uint32)


def recip_cases(rng):
    x_list = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x3F800000, 0xBF800000,
              0x40000000, 0x40400000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
              0x00800000, 0x80800000, 0x7E800000, 0x7E800001, 0x7F000000, 0x7EFFFFFF,
              0x3F7FFFFF, 0x00FFFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001]
    for exponent in range(1, 255):
        for fraction in (0, 1, 0x7FFFFF, 0x400000, 0x2AAAAB):
            x_list.append(pack(rng.integers(0, 2), exponent, fraction))
    for fraction in range(1, 1 << 23, 997):
        x_list.append(pack(0, 127, fraction))
    x_list.extend(random_normals(rng, 30000))
    return np.array(x_list, dtype=np.uint32)


# PIPELINE SCENARIOS

class Stream:
    """Builds an op stream with expected values, in stream order."""

    def __init__(self, rng):
        self.rng = rng
        self.events = []                  # (command, gap, kind, addr, tag, b, c)
        self.server = []                  # (after_index, row, expected)
        self.buffer = {}                  # row -> value bits, for rows with a known value
        self.op_count = 0
        self.recent_rows = []

    def op(self, kind, addr, b=0, c=0, gap=0, tag=None):
        if tag is None:
            tag = int(self.rng.integers(0, 4))
        if kind in USES_OLD:
            assert addr in self.buffer, "op reads a row of unknown value"
        old = self.buffer.get(addr, 0)
        result = None
        if kind in (UPDATE, UPDATE_READ):
            result = int(ref_msub(np.uint32(old), np.uint32(b), np.uint32(c)))
        elif kind in (FIRST, FIRST_READ):
            result = int(ref_msub(np.uint32(0), np.uint32(b), np.uint32(c)))
        elif kind == WRITE:
            result = int(c)
        elif kind == READ:
            result = old
        if kind in WRITES:
            self.buffer[addr] = result
        expected = result if kind in RETURNS else NO_CHECK
        self.events.append([COMMAND_OP, gap, kind, addr, tag, int(b), int(c), expected])
        self.op_count += 1
        self.recent_rows = (self.recent_rows + [addr])[-12:]

    def reset(self, cycles):
        # Ops in flight at the reset may or may not have written their rows.
        for row in self.recent_rows:
            self.buffer.pop(row, None)
        self.recent_rows = []
        self.events.append([COMMAND_RESET, cycles, 0, 0, 0, 0, 0, NO_CHECK])

    def wait_idle(self):
        self.recent_rows = []
        self.events.append([COMMAND_WAIT_IDLE, 0, 0, 0, 0, 0, 0, NO_CHECK])

    def serve(self, row):
        """Server read of a row after the last op so far. The row must be quiet."""
        assert row in self.buffer
        assert row not in self.recent_rows[-9:]
        self.server.append((self.op_count - 1, row, self.buffer[row]))


def timing_model(stream):
    """Cycle model of the testbench and the pipeline control: result cycle of each op.

    An op that reads its row issues at least three cycles after the last earlier op
    that writes the row, a server read holds a reading op back for one cycle, and one
    op issues a cycle. Cycle 0 is the first cycle after reset is released. The testbench presents an op
    after its gap, holds it until accepted, and drives a server read in the first cycle
    in which the number of accepted ops exceeds the read's index.
    """
    events = stream.events
    if any(event[0] == COMMAND_RESET for event in events):
        return None
    server = list(stream.server)
    result_cycle = {}
    accept_cycle = {}
    skid = None
    issue = None
    stages = [None] * 6                   # read, wait, align, add, round, write
    position = 0
    wait = events[0][1] if events else 0
    accepted = 0
    cycle = 0
    server_index = 0
    while position < len(events) or skid is not None or issue is not None or any(stages):
        idle = skid is None and issue is None and not any(stages)
        event = events[position] if position < len(events) else None
        srv = server_index < len(server) and accepted == server[server_index][0] + 1
        if srv:
            server_index += 1
        op_valid = event is not None and event[0] == COMMAND_OP and wait == 0
        op_ready = skid is None
        accept = op_valid and op_ready

        hazard = False
        if issue is not None and issue["kind"] in USES_OLD:
            for stage in stages[0:2]:
                if stage is not None and stage["kind"] in WRITES and stage["addr"] == issue["addr"]:
                    hazard = True
        issue_go = issue is not None and not hazard and not (issue["kind"] in USES_OLD and srv)
        issue_free = issue is None or issue_go

        if issue_go and issue["kind"] in RETURNS:
            result_cycle[issue["index"]] = cycle + RESULT_LATENCY

        new_op = None
        if accept:
            new_op = {"kind": event[2], "addr": event[3], "index": position}
        stages = [issue if issue_go else None] + stages[:-1]
        if issue_free:
            issue = skid if skid is not None else new_op
            skid = None
        elif accept:
            skid = new_op

        if accept:
            accepted += 1
            accept_cycle[position] = cycle
        if event is not None:
            if event[0] == COMMAND_OP:
                if accept:
                    position += 1
                    wait = events[position][1] if position < len(events) else 0
                elif wait > 0:
                    wait -= 1
            elif event[0] == COMMAND_WAIT_IDLE and idle:
                position += 1
                wait = events[position][1] if position < len(events) else 0
        cycle += 1
        if cycle > 1000000:
            raise RuntimeError("timing model does not finish")
    assert server_index == len(server), "server read index never reached"
    return result_cycle, accept_cycle


def random_value(rng, scale_exp=127):
    choice = rng.random()
    if choice < 0.04:
        return int(rng.choice([0x00000000, 0x80000000, 0x00000003, 0x80400000]))
    if choice < 0.06:
        return int(pack(rng.integers(0, 2), int(rng.integers(1, 4)), rng.integers(0, 1 << 23)))
    exponent = int(np.clip(scale_exp + rng.integers(-12, 13), 1, 254))
    return int(pack(rng.integers(0, 2), exponent, rng.integers(0, 1 << 23)))


def scenario_chain(rng):
    """Chains into one row, alternating halves of a word, reads right after updates."""
    stream = Stream(rng)
    one = bits(1.0)
    minus_one = bits(-1.0)
    rows = [10, 11, 12, 13, 200, 201]
    for row in rows:
        stream.op(WRITE, row, c=random_value(rng))
    stream.wait_idle()

    # Back-to-back updates of one row: one result every three cycles.
    for _ in range(16):
        stream.op(UPDATE_READ, 10, b=random_value(rng), c=random_value(rng, 0))
    stream.wait_idle()
    for _ in range(16):
        stream.op(UPDATE, 11, b=random_value(rng), c=random_value(rng, 0))
    stream.op(READ, 11)
    stream.wait_idle()

    # The two halves of one word, alternating, and three rows in turn.
    for step in range(16):
        stream.op(UPDATE_READ, 10 + (step % 2), b=random_value(rng), c=random_value(rng, 0))
    stream.wait_idle()
    for step in range(18):
        stream.op(UPDATE_READ, 10 + (step % 3), b=random_value(rng), c=random_value(rng, 0))
    stream.wait_idle()
    for step in range(16):
        stream.op(UPDATE, 200 + (step % 2), b=random_value(rng), c=one)
        stream.op(WRITE, 201 - (step % 2), c=random_value(rng))
    stream.op(READ, 200)
    stream.op(READ, 201)
    stream.wait_idle()

    # A read right after an update of the same row, and at every distance up to 9.
    for gap in range(10):
        for kind in (UPDATE, UPDATE_READ, FIRST, WRITE, FIRST_READ):
            stream.op(kind, 12, b=random_value(rng), c=random_value(rng, 0))
            stream.op(READ, 12, gap=gap)
            stream.op(UPDATE_READ, 12, b=random_value(rng), c=minus_one, gap=gap)
        stream.wait_idle()

    # Same distances between updates of one row, with another row in between.
    for gap in range(10):
        for _ in range(4):
            stream.op(UPDATE, 13, b=random_value(rng), c=random_value(rng, 0))
            stream.op(UPDATE, 12, b=random_value(rng), c=random_value(rng, 0), gap=gap)
            stream.op(UPDATE_READ, 13, b=random_value(rng), c=random_value(rng, 0), gap=gap)
    stream.op(READ, 12)
    stream.op(READ, 13)
    stream.wait_idle()

    # Latency of a read into an empty pipeline.
    stream.op(READ, 12)
    stream.wait_idle()
    return stream


def scenario_server(rng):
    """Server reads colliding with pipeline reads, and with writes that do not read."""
    stream = Stream(rng)
    for row in range(0, 64):
        stream.op(WRITE, row, c=random_value(rng))
    stream.wait_idle()

    # Updates of rows 0..31 back to back, server reads of rows 32..63 in between.
    for step in range(200):
        stream.op(UPDATE_READ, step % 32, b=random_value(rng), c=random_value(rng, 0))
        if step % 3 == 1 and 4 < step < 196:
            stream.serve(32 + int(rng.integers(0, 32)))
    stream.wait_idle()

    # First and write ops never stall for a server read.
    for step in range(100):
        kind = FIRST_READ if step % 2 == 0 else WRITE
        stream.op(kind, step % 32, b=random_value(rng), c=random_value(rng))
        if step % 2 == 1 and 4 < step < 96:
            stream.serve(32 + int(rng.integers(0, 32)))
    stream.wait_idle()

    # Server reads in consecutive cycles, and of the other half of a busy word.
    for step in range(60):
        stream.op(UPDATE_READ, 2 * (step % 4), b=random_value(rng), c=random_value(rng, 0))
        if 6 < step < 56:
            stream.serve(2 * (step % 4) + 1 if step % 2 else 40 + step % 8)
    stream.wait_idle()
    for row in range(64):
        stream.serve(row)
        stream.op(READ, row)
    stream.wait_idle()
    return stream


def scenario_random(rng, count, with_reset=False, with_server=True):
    stream = Stream(rng)
    hot_rows = [int(row) for row in rng.choice(256, 8, replace=False)]
    hot_rows += [hot_rows[0] ^ 1, hot_rows[1] ^ 1]
    for row in range(256):
        stream.op(WRITE, row, c=random_value(rng))
    stream.wait_idle()
    kinds = [UPDATE, UPDATE_READ, READ, FIRST, FIRST_READ, WRITE]
    weights = [0.35, 0.2, 0.15, 0.07, 0.08, 0.15]
    for step in range(count):
        if rng.random() < 0.8:
            row = hot_rows[int(rng.integers(0, len(hot_rows)))]
        else:
            row = int(rng.integers(0, 256))
        kind = int(rng.choice(kinds, p=weights))
        if kind in USES_OLD and row not in stream.buffer:
            kind = WRITE
        gap = 0
        if rng.random() < 0.25:
            gap = int(rng.integers(1, 9))
        stream.op(kind, row, b=random_value(rng), c=random_value(rng, 0), gap=gap)
        if with_server and rng.random() < 0.15:
            quiet = [r for r in range(256) if r in stream.buffer and r not in stream.recent_rows[-9:]]
            stream.serve(int(rng.choice(quiet)))
        if with_reset and rng.random() < 0.01:
            stream.reset(int(rng.integers(1, 4)))
        if rng.random() < 0.01:
            stream.wait_idle()
    stream.wait_idle()
    for row in range(256):
        if row in stream.buffer:
            stream.op(READ, row)
    stream.wait_idle()
    return stream


def write_stream(directory, name, stream):
    timing = timing_model(stream)
    if timing is not None:
        timing = timing[0]
    words = []
    for index, event in enumerate(stream.events):
        command, gap, kind, addr, tag, b, c, expected = event
        control = (command << 28) | (gap << 20) | (tag << 16) | (kind << 8) | addr
        cycle = NO_CHECK
        if timing is not None and index in timing:
            cycle = timing[index]
        words.extend([control, b, c, expected, cycle])
    write_words(os.path.join(directory, name + "_ops.hex"), words)
    server_words = []
    for after, row, expected in stream.server:
        server_words.extend([after, row, expected])
    write_words(os.path.join(directory, name + "_server.hex"), server_words)
    return timing


def check_chain_timing(stream):
    """Forwarding distance and read latency, as stated for the pipeline, checked on the model."""
    timing, accepted = timing_model(stream)
    results = sorted((cycle, index) for index, cycle in timing.items())
    kinds = {index: stream.events[index] for index in timing}
    chain = [cycle for cycle, index in results if kinds[index][2] == UPDATE_READ and kinds[index][3] == 10][:16]
    gaps = {b - a for a, b in zip(chain, chain[1:])}
    assert gaps == {FORWARD_DISTANCE}, gaps
    last = max(timing)
    assert stream.events[last][2] == READ
    assert timing[last] - accepted[last] == RESULT_LATENCY + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--all-mantissas", action="store_true", help="reciprocal of every mantissa only")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    if arguments.all_mantissas:
        x = pack(rng.integers(0, 2, 1 << 23, dtype=np.uint32), 127, np.arange(1 << 23, dtype=np.uint32)).astype(np.uint32)
        expected = ref_recip(x)
        write_words(os.path.join(arguments.directory, "recip_all.hex"), np.stack([x, expected, np.zeros_like(x)], 1).ravel())
        return

    a, b = mul_cases(rng)
    expected = ref_mul(a, b)
    write_words(os.path.join(arguments.directory, "mul.hex"), np.stack([a, b, expected], 1).ravel())

    a, b = sub_cases(rng)
    expected = ref_sub(a, b)
    write_words(os.path.join(arguments.directory, "sub.hex"), np.stack([a, b, expected], 1).ravel())

    x = recip_cases(rng)
    expected = ref_recip(x)
    zero = ((x >> 23) & 0xFF) == 0
    write_words(os.path.join(arguments.directory, "recip.hex"), np.stack([x, expected, zero.astype(np.uint32)], 1).ravel())

    chain = scenario_chain(rng)
    write_stream(arguments.directory, "chain", chain)
    check_chain_timing(chain)
    write_stream(arguments.directory, "server", scenario_server(rng))
    for seed in range(3):
        write_stream(arguments.directory, "random%d" % seed, scenario_random(rng, 6000))
    write_stream(arguments.directory, "reset", scenario_random(rng, 6000, with_reset=True))


if __name__ == "__main__":
    main()
