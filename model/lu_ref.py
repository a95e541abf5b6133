#!/usr/bin/env python3
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
from host import Plan, load_case, plan_network  # noqa: E402

ZERO = np.float32(0.0)
MINUS_ONE = np.float32(-1.0)


def scalar(value):
    return np.float32(value)


def msub(a, b, c):
    return scalar(fp32.multiply_subtract(a, b, c))


def is_zero(value):
    return value == 0.0


class Factors:
    """L by column (rows above the diagonal), U by column (rows below), and pivot reciprocals."""

    def __init__(self, n):
        self.lower = [dict() for _ in range(n)]
        self.upper = [dict() for _ in range(n)]
        self.reciprocal = [ZERO] * n
        self.zero_pivots = []


def refactor(plan, matrix32):
    """Left-looking refactorization in the block's order of operations."""
    factors = Factors(plan.n)
    order = plan.order
    for k in range(plan.n):
        rows = plan.upper[k] + [k] + plan.lower[k]
        a_rows = set(plan.a_pattern[k]) | {k} | {j for j in plan.upper[k] if k in plan.a_pattern[j]}
        f = {i: (scalar(matrix32[order[i], order[k]]) if i in a_rows else ZERO) for i in rows}
        f = {i: scalar(fp32.flush(value)) for i, value in f.items()}

        # Every row takes its updates in increasing j, whichever section holds it.
        for j in plan.upper[k]:
            multiplier = f[j]
            for i in plan.lower[j]:
                value = factors.lower[j][i]
                if is_zero(value):
                    continue
                f[i] = msub(f[i], multiplier, value)

        for j in plan.upper[k]:
            factors.upper[k][j] = f[j]
        pivot = f[k]
        if is_zero(pivot):
            factors.zero_pivots.append(k)
        reciprocal = scalar(fp32.reciprocal(pivot))
        factors.reciprocal[k] = reciprocal
        for i in plan.lower[k]:
            factors.lower[k][i] = scalar(fp32.multiply(f[i], reciprocal))
    return factors


def solve(plan, factors, injections32):
    """Forward and back sweeps with per-unit buffers and partial-sum slots."""
    n = plan.n
    unit = plan.unit
    value = [scalar(v) for v in fp32.flush(plan.permuted(injections32))]
    slots = [dict() for _ in range(len(plan.columns_of))]

    # forward sweep: each unit walks its columns in increasing order
    for segment in range(max(plan.barrier) + 1):
        for u, columns in enumerate(plan.columns_of):
            for j in columns:
                if plan.barrier[j] != segment:
                    continue
                for server, slot in plan.forward_sources[j]:
                    partial = slots[server][slot]
                    if not is_zero(partial):
                        value[j] = msub(value[j], partial, MINUS_ONE)
                y = value[j]
                for i in plan.lower[j]:
                    update_target(plan, slots, value, u, i, (i, j) in plan.forward_first,
                                  plan.forward_slot, y, factors.lower[j][i])

    # back sweep: reverse order, partial sums in the back slots
    slots = [dict() for _ in range(len(plan.columns_of))]
    for segment in range(max(plan.barrier), -1, -1):
        for u, columns in enumerate(plan.columns_of):
            for j in reversed(columns):
                if plan.barrier[j] != segment:
                    continue
                for server, slot in plan.back_sources[j]:
                    partial = slots[server][slot]
                    if not is_zero(partial):
                        value[j] = msub(value[j], partial, MINUS_ONE)
                x = scalar(fp32.multiply(value[j], factors.reciprocal[j]))
                value[j] = x
                for i in reversed(plan.upper[j]):
                    update_target(plan, slots, value, u, i, (i, j) in plan.back_first,
                                  plan.back_slot, x, factors.upper[j][i])
    return plan.unpermuted(np.array(value, dtype=np.float32))


def update_target(plan, slots, value, u, i, first, slot_table, multiplier, entry):
    if plan.unit[i] == u:
        value[i] = msub(value[i], multiplier, entry)
        return
    slot = slot_table[u][i]
    base = ZERO if first else slots[u][slot]
    slots[u][slot] = msub(base, multiplier, entry)


def relative_error(approximate, exact):
    return float(np.linalg.norm(approximate - exact) / np.linalg.norm(exact))


def check_case():
    circuit, adjacency, injections = load_case()
    plan = plan_network(adjacency)
    results = []
    event_step = circuit.events[0][0]
    for phase, step in (("before event", 0), ("after event", event_step)):
        state = circuit.state_after(step)
        matrix64 = circuit.conductance_matrix(state)
        matrix32 = fp32.to_float32(matrix64)
        started = time.time()
        factors = refactor(plan, matrix32)
        refactor_time = time.time() - started
        steps = [s for s in range(len(injections)) if (s >= event_step) == (step == event_step)]
        for s in steps:
            started = time.time()
            x32 = solve(plan, factors, injections[s])
            solve_time = time.time() - started
            exact = np.linalg.solve(matrix32.astype(np.float64), injections[s].astype(np.float64))
            original = np.linalg.solve(matrix64, injections[s].astype(np.float64))
            results.append((s, phase, relative_error(x32.astype(np.float64), exact),
                            relative_error(x32.astype(np.float64), original),
                            float(np.max(np.abs(x32 - exact)) / np.max(np.abs(exact))),
                            refactor_time, solve_time))
    return results


def main():
    print("step  phase          rel.err(A32)  rel.err(A64)  max.err/max|x|  refactor s  solve s")
    for s, phase, error, error64, worst, refactor_time, solve_time in check_case():
        print(f"{s:4d}  {phase:13s}  {error:11.3e}  {error64:11.3e}  {worst:13.3e}"
              f"  {refactor_time:9.2f}  {solve_time:7.2f}")


if __name__ == "__main__":
    main()
