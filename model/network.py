#!/usr/bin/env python3
import math
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from circuit import GROUND, Circuit  # noqa: E402
import fp32  # noqa: E402

SEED = 1024
NODE_COUNT = 1024
TIME_STEP = 2e-6
FREQUENCY = 60.0
OMEGA = 2.0 * math.pi * FREQUENCY
BASE_POWER = 100e6
WARMUP_STEPS = 1500
STEPS_BEFORE_EVENT = 4
STEPS_AFTER_EVENT = 3

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
NETWORK_PATH = os.path.join(CASES, "network.txt")
INJECTIONS_PATH = os.path.join(CASES, "injections.txt")

# Line data per km in SI units: resistance, inductance, capacitance
TRANSMISSION_LINE = (0.05, 1.3e-3, 9e-9)
OVERHEAD_LINE = (0.25, 1.06e-3, 10e-9)
CABLE = (0.16, 0.35e-3, 0.30e-6)

SWITCH_CLOSED = 0.1      # ohm at 25 kV, contact and bus-bar resistance
SWITCH_OPEN = 1e6        # ohm, open-contact leakage


def base_impedance(kilovolts):
    return (kilovolts * 1e3) ** 2 / BASE_POWER


class NetworkBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.circuit = Circuit()
        self.circuit.time_step = TIME_STEP

    def uniform(self, low, high):
        return self.random.uniform(low, high)

    def add_node(self, name):
        self.circuit.node_names.append(name)
        return len(self.circuit.node_names) - 1

    def add_branch(self, kind, name, a, b, *parameters):
        self.circuit.branches.append((kind, name, a, b, tuple(parameters)))

    def add_switch(self, name, a, b, kilovolts=25.0, closed=True):
        z_base = base_impedance(kilovolts)
        closed_resistance = SWITCH_CLOSED * kilovolts / 25.0
        self.add_branch("switch", name, a, b, closed_resistance / z_base, SWITCH_OPEN / z_base)
        self.circuit.switch_state[name] = closed

    def add_section(self, name, a, b, line, kilometres, kilovolts):
        """One pi section: series R-L and half the shunt capacitance at each end."""
        resistance, inductance, capacitance = line
        z_base = base_impedance(kilovolts)
        self.add_branch("rl", name, a, b,
                        resistance * kilometres / z_base, inductance * kilometres / z_base)
        half = capacitance * kilometres * z_base / 2.0
        self.add_branch("c", name + ".ca", a, GROUND, half)
        self.add_branch("c", name + ".cb", b, GROUND, half)

    def add_load(self, name, node, megawatts, power_factor):
        impedance = BASE_POWER / (megawatts * 1e6 / power_factor)
        reactance = impedance * math.sqrt(1.0 - power_factor ** 2)
        self.add_branch("rl", name, node, GROUND, impedance * power_factor, reactance / OMEGA)

    def add_transformer(self, name, a, b, rating, reactance, resistance):
        """Leakage R-L on the system base between the two terminals."""
        scale = BASE_POWER / rating
        self.add_branch("rl", name, a, b, resistance * scale, reactance * scale / OMEGA)

    # TRANSMISSION

    def build_transmission(self, substations):
        buses = [self.add_node(f"tx.bus{index}") for index in range(substations)]
        plants = [self.add_node(f"tx.plant{index}") for index in range(2)]
        lines = [(buses[i], buses[(i + 1) % substations]) for i in range(substations)]
        lines += [(plants[0], buses[0]), (plants[0], buses[2]),
                  (plants[1], buses[4]), (plants[1], buses[6])]
        for number, (a, b) in enumerate(lines):
            length = self.uniform(20.0, 90.0)
            sections = math.ceil(length / 45.0)
            previous = a
            for section in range(sections):
                if section == sections - 1:
                    following = b
                else:
                    following = self.add_node(f"tx.line{number}.n{section}")
                self.add_section(f"tx.line{number}.s{section}", previous, following,
                                 TRANSMISSION_LINE, length / sections, 230.0)
                previous = following
        for index, plant in enumerate(plants):
            short_circuit = self.uniform(4000e6, 6000e6)
            impedance = BASE_POWER / short_circuit
            ratio = self.uniform(8.0, 12.0)
            resistance = impedance / math.sqrt(1.0 + ratio ** 2)
            self.add_branch("source", f"tx.grid{index}", plant, GROUND,
                            resistance, resistance * ratio / OMEGA,
                            1.0, self.uniform(-5.0, 5.0), 0.0, 0.0)
        return buses

    # SUBSTATION

    def build_substation(self, number, transmission_bus, budget):
        prefix = f"sub{number}"
        start = len(self.circuit.node_names)
        transformers = 2 if self.random.random() < 0.5 else 1
        buses = []
        for index in range(transformers):
            terminal = self.add_node(f"{prefix}.hv{index}")
            bus = self.add_node(f"{prefix}.mv{index}")
            self.add_switch(f"{prefix}.hv{index}.breaker", transmission_bus, terminal, 230.0)
            rating = self.uniform(40e6, 60e6)
            self.add_transformer(f"{prefix}.tr{index}", terminal, bus, rating,
                                 self.uniform(0.10, 0.12), 0.004)
            scale = BASE_POWER / rating
            self.add_branch("rl", f"{prefix}.tr{index}.magnetizing", bus, GROUND,
                            0.0, 400.0 * scale / OMEGA)
            self.add_branch("rl", f"{prefix}.tr{index}.core", bus, GROUND, 600.0 * scale, 0.0)
            buses.append(bus)
        if transformers == 2:
            self.add_switch(f"{prefix}.bus_tie", buses[0], buses[1])
        self.add_branch("c", f"{prefix}.capacitor_bank", buses[0], GROUND,
                        self.uniform(2.0, 4.0) / 100.0 / OMEGA)

        remaining = budget - (len(self.circuit.node_names) - start)
        feeder_count = self.random.choice([4, 5, 5, 6])
        feeders = []
        for index in range(feeder_count):
            share = remaining // (feeder_count - index)
            if index < feeder_count - 1:
                share = max(6, share + self.random.randint(-4, 4))
            feeders.append(self.build_feeder(f"{prefix}.f{index}", buses[index % transformers], share))
            remaining -= share

        # normally open tie between the ends of the first two feeders
        self.add_switch(f"{prefix}.tie", feeders[0]["end"], feeders[1]["end"],
                        closed=False)
        assert len(self.circuit.node_names) - start == budget
        return feeders

    def build_feeder(self, prefix, bus, budget):
        """A radial feeder of exactly budget nodes, with laterals, DER and one loop."""
        start = len(self.circuit.node_names)
        used = lambda: len(self.circuit.node_names) - start  # noqa: E731
        head = self.add_node(f"{prefix}.head")
        self.add_switch(f"{prefix}.breaker", bus, head)
        trunk = [head]
        sources = 0
        recloser_done = False
        cable_sections = self.random.randint(1, 3)

        while used() < budget:
            left = budget - used()
            node = trunk[-1]
            section = len(trunk) - 1
            roll = self.random.random()

            # recloser mid-trunk
            if not recloser_done and section >= 5 and left >= 2 and roll < 0.3:
                following = self.add_node(f"{prefix}.recloser")
                self.add_switch(f"{prefix}.recloser", node, following)
                trunk.append(following)
                recloser_done = True
                continue

            # inverter-based source with transformer and LCL filter
            if left >= 3 and sources < 2 and section >= 2 and roll < 0.12:
                self.build_inverter(f"{prefix}.der{sources}", node)
                sources += 1
                continue

            # lateral of a few overhead sections
            if left >= 3 and section >= 1 and roll < 0.30:
                length = min(self.random.randint(1, 5), left - 1)
                previous = node
                for index in range(length):
                    following = self.add_node(f"{prefix}.lat{section}.n{index}")
                    self.add_section(f"{prefix}.lat{section}.s{index}", previous, following,
                                     OVERHEAD_LINE, self.uniform(0.2, 0.8), 25.0)
                    if self.random.random() < 0.7:
                        self.add_load(f"{prefix}.lat{section}.load{index}", following,
                                      self.uniform(0.05, 0.5), self.uniform(0.85, 0.98))
                    previous = following
                continue

            following = self.add_node(f"{prefix}.n{section}")
            if section < cable_sections:
                self.add_section(f"{prefix}.s{section}", node, following,
                                 CABLE, self.uniform(0.2, 0.6), 25.0)
            else:
                self.add_section(f"{prefix}.s{section}", node, following,
                                 OVERHEAD_LINE, self.uniform(0.3, 1.2), 25.0)
            if self.random.random() < 0.6:
                self.add_load(f"{prefix}.load{section}", following,
                              self.uniform(0.1, 1.5), self.uniform(0.85, 0.98))
            trunk.append(following)

        # meshed ring main on longer feeders
        if len(trunk) >= 10 and self.random.random() < 0.3:
            a = trunk[self.random.randint(2, len(trunk) // 2)]
            b = trunk[self.random.randint(len(trunk) // 2 + 2, len(trunk) - 1)]
            self.add_section(f"{prefix}.loop", a, b, OVERHEAD_LINE, self.uniform(0.5, 1.5), 25.0)
        return {"head": head, "end": trunk[-1], "sources": sources}

    def build_inverter(self, prefix, point_of_coupling):
        rating = self.uniform(1e6, 5e6)
        scale = BASE_POWER / rating
        terminal = self.add_node(f"{prefix}.lv")
        filter_node = self.add_node(f"{prefix}.filter")
        self.add_transformer(f"{prefix}.tr", point_of_coupling, terminal, rating, 0.06, 0.01)
        self.add_branch("rl", f"{prefix}.grid_inductor", terminal, filter_node,
                        0.003 * scale, 0.03 * scale / OMEGA)
        self.add_branch("c", f"{prefix}.filter_capacitor", filter_node, GROUND,
                        0.05 / scale / OMEGA)
        self.add_branch("rl", f"{prefix}.damping", filter_node, GROUND, 20.0 * scale, 0.0)
        self.add_branch("source", f"{prefix}.converter", filter_node, GROUND,
                        0.005 * scale, 0.08 * scale / OMEGA,
                        self.uniform(1.0, 1.05), self.uniform(2.0, 10.0),
                        self.uniform(0.01, 0.03), self.uniform(0.005, 0.02))


def build_network(seed=SEED):
    builder = NetworkBuilder(seed)
    substations = 8
    buses = builder.build_transmission(substations)
    remaining = NODE_COUNT - builder.circuit.node_count
    feeders = []
    for number in range(substations):
        budget = remaining // (substations - number)
        if number < substations - 1:
            budget += builder.random.randint(-3, 3)
        feeders.append(builder.build_substation(number, buses[number], budget))
        remaining -= budget
    circuit = builder.circuit
    assert circuit.node_count == NODE_COUNT

    # one normally open tie between neighbouring substations
    builder.add_switch("sub2.sub3.tie", feeders[2][-1]["end"], feeders[3][-1]["end"],
                       closed=False)

    # switching event: a feeder is opened and picked up by its neighbour through the tie
    circuit.events.append((STEPS_BEFORE_EVENT, "sub5.f0.breaker", False))
    circuit.events.append((STEPS_BEFORE_EVENT, "sub5.tie", True))
    return circuit


# ELECTROMAGNETIC TRANSIENT RUN

class DenseSolver:
    """Float64 LU without pivoting; elementwise operations only, so every machine gets the same bits."""

    def __init__(self, matrix):
        factors = np.array(matrix, dtype=np.float64)
        n = factors.shape[0]
        for k in range(n - 1):
            factors[k + 1:, k] /= factors[k, k]
            factors[k + 1:, k + 1:] -= np.multiply.outer(factors[k + 1:, k], factors[k, k + 1:])
        self.factors = factors

    def solve(self, rhs):
        x = np.array(rhs, dtype=np.float64)
        factors = self.factors
        n = len(x)
        for k in range(n - 1):
            x[k + 1:] -= factors[k + 1:, k] * x[k]
        for k in range(n - 1, -1, -1):
            x[k] /= factors[k, k]
            x[:k] -= factors[:k, k] * x[k]
        return x


class TransientRun:
    def __init__(self, circuit):
        self.circuit = circuit
        branches = circuit.branches
        self.a = np.array([a for _, _, a, _, _ in branches])
        b = np.array([b for _, _, _, b, _ in branches])
        self.grounded = b == GROUND
        self.b = np.where(self.grounded, 0, b)
        self.kind = [kind for kind, _, _, _, _ in branches]
        count = len(branches)
        self.inductive = np.zeros(count, dtype=bool)
        self.resistance = np.zeros(count)
        self.inductance = np.zeros(count)
        self.capacitance = np.zeros(count)
        self.source = np.zeros(count, dtype=bool)
        self.waveform = np.zeros((count, 4))
        for index, (kind, name, a, bb, parameters) in enumerate(branches):
            if kind in ("rl", "source"):
                self.resistance[index], self.inductance[index] = parameters[:2]
                self.inductive[index] = True
            if kind == "c":
                self.capacitance[index] = parameters[0]
            if kind == "source":
                self.source[index] = True
                self.waveform[index] = parameters[2:6]
        self.current = np.zeros(count)
        self.voltage = np.zeros(count)
        self.time = 0.0
        self.set_state(dict(circuit.switch_state))

    def set_state(self, state):
        self.state = state
        dt = self.circuit.time_step
        self.conductance = np.array([
            self.circuit.companion(kind, parameters, state.get(name))
            for kind, name, _, _, parameters in self.circuit.branches])
        self.solver = DenseSolver(self.circuit.conductance_matrix(state))
        self.history_gain = np.where(self.inductive, 2.0 * self.inductance / dt - self.resistance, 0.0)

    def source_voltage(self, time):
        amplitude, phase, fifth, seventh = self.waveform.T
        angle = OMEGA * time + np.radians(phase)
        return self.source * (amplitude * np.cos(angle) + fifth * np.cos(5.0 * angle)
                              + seventh * np.cos(7.0 * angle))

    def injections(self):
        """Right-hand side of the next step from the branch histories and sources."""
        self.time += self.circuit.time_step
        g = self.conductance
        history = np.zeros_like(g)
        history = np.where(self.inductive, g * (self.voltage + self.history_gain * self.current), history)
        capacitive = self.capacitance > 0
        history = np.where(capacitive, -(g * self.voltage + self.current), history)
        self.history = history
        self.emf = self.source_voltage(self.time)
        n = self.circuit.node_count
        rhs = np.zeros(n)
        for index in range(len(g)):
            rhs[self.a[index]] -= history[index]
            if not self.grounded[index]:
                rhs[self.b[index]] += history[index]
            if self.source[index]:
                rhs[self.a[index]] += g[index] * self.emf[index]
        return rhs

    def advance(self, voltages):
        across = voltages[self.a] - np.where(self.grounded, 0.0, voltages[self.b]) - self.emf
        self.voltage = across
        self.current = self.conductance * across + self.history


def write_injections(path, steps, generator_line):
    lines = [generator_line]
    for number, vector in enumerate(steps):
        lines.append(f"step {number}")
        words = fp32.to_bits(vector)
        for row in range(0, len(words), 8):
            lines.append(" ".join(f"{word:08x}" for word in words[row:row + 8]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    circuit = build_network()
    os.makedirs(CASES, exist_ok=True)
    header = f"# Generated by model/network.py (seed {SEED}); do not edit."
    circuit.write(NETWORK_PATH, header)

    run = TransientRun(circuit)
    for _ in range(WARMUP_STEPS):
        run.advance(run.solver.solve(run.injections()))
    recorded = []
    for step in range(STEPS_BEFORE_EVENT + STEPS_AFTER_EVENT):
        if step == STEPS_BEFORE_EVENT:
            run.set_state(circuit.state_after(step))
        rhs = run.injections()
        recorded.append(fp32.to_float32(rhs))
        run.advance(run.solver.solve(rhs))
    write_injections(INJECTIONS_PATH, recorded, header)

    print(f"nodes {circuit.node_count}, branches {len(circuit.branches)}, "
          f"switches {len(circuit.switch_state)}, steps {len(recorded)}")


if __name__ == "__main__":
    main()
