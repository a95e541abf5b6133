#!/usr/bin/env python3
import argparse
import os
import random
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import host  # noqa: E402

NODE_COUNT = 1024
UNITS = 8
BLOCK = 16                         # nodes a unit in each turn of the numbering
SUBSTATION_NODES = 128
SEPARATOR_SUBSTATION_NODES = 114   # the substation in the unit of the ring buses
WIDE_SUBSTATION_NODES = 129        # one over a unit, so the hv bus joins the separator
WIDE_SEPARATOR_SUBSTATION_NODES = 107
STATION_BUSES = 5
RING_BUSES = 14
RING_ORDER = (2, 3, 4, 8, 9, 10, 0, 1, 5, 6, 7, 11, 12, 13)
HV_TIES = ((2, 1), (3, 1), (4, 5), (8, 7), (9, 7), (10, 11))
CHORDS = ((0, 6), (12, 7))
SHALLOW_OPEN = frozenset((0, 1, 5, 6, 7, 11, 12, 13))
BRANCH_EXPONENT = (-1.5, 1.5)
GROUND_EXPONENT = (-2.0, 1.0)
DIAGONAL_SCALE = (1.05, 1.55)
STEPS_BEFORE_EVENT = 4
STEPS_AFTER_EVENT = 3

# Kind A is shallow, B deep, C shallow with short feeders and fewer loops.
KINDS = {
    "A": {"deep": False, "segments": (3, 4), "cross_tie": 0.35, "filter": 0.2, "ring_tie": 1.0, "chords": True},
    "B": {"deep": True, "segments": (3, 4), "cross_tie": 0.35, "filter": 0.2, "ring_tie": 1.0, "chords": True},
    "C": {"deep": False, "segments": (1, 2), "cross_tie": 0.3, "filter": 0.2, "ring_tie": 0.3, "chords": False},
}


class Network:
    def __init__(self, kind, seed):
        self.name = f"{kind}{seed}"
        self.edges = []
        self.edge_set = set()
        self.unit = [0] * NODE_COUNT

    def tie(self, a, b):
        if a != b and (a, b) not in self.edge_set and (b, a) not in self.edge_set:
            self.edge_set.add((a, b))
            self.edges.append((a, b))

    @property
    def adjacency(self):
        neighbours = [set() for _ in range(NODE_COUNT)]
        for a, b in self.edges:
            neighbours[a].add(b)
            neighbours[b].add(a)
        return [sorted(n) for n in neighbours]


# SUBSTATION

def build_substation(generator, options, size):
    """Ties by local index, the nodes numbered in the order loads, segments, protection and
    breaker nodes, mv1, mv2, tr1, tr2, hv, and the local index of hv."""
    feeder_count = generator.choice((5, 6))
    shared = size - STATION_BUSES
    shares = [shared // feeder_count + (index < shared % feeder_count) for index in range(feeder_count)]
    feeders = []
    for share in shares:
        segments = generator.choice(options["segments"])
        feeders.append({"segments": segments, "loads": share - segments - 2})

    # LOCAL NUMBERS
    roles = []
    load_base, segment_base, end_base = [], [], []
    for feeder in feeders:
        load_base.append(len(roles))
        roles += ["load"] * feeder["loads"]
    for feeder in feeders:
        segment_base.append(len(roles))
        roles += ["segment"] * feeder["segments"]
    for feeder in feeders:
        end_base.append(len(roles))
        roles += ["protection", "breaker"]
    mv1, mv2, tr1, tr2, hv = range(len(roles), len(roles) + STATION_BUSES)
    roles += ["mv1", "mv2", "tr1", "tr2", "hv"]
    assert len(roles) == size

    # FEEDERS
    # The second segment of a cross tie is drawn from all segments of the feeder, so a draw of
    # the load's own segment adds no tie. The tie of a single segment to the protection node is
    # the one it already has.
    ties = []
    for index, feeder in enumerate(feeders):
        segment = [segment_base[index] + s for s in range(feeder["segments"])]
        protection = end_base[index]
        breaker = protection + 1
        ties += list(zip(segment, segment[1:]))
        ties += [(segment[-1], protection), (protection, breaker)]
        if generator.random() < 0.6:
            ties.append((segment[0], protection))
        for number in range(feeder["loads"]):
            load = load_base[index] + number
            own = generator.choice(segment)
            ties.append((load, own))
            if generator.random() < options["cross_tie"]:
                if generator.random() < 0.5:
                    ties.append((load, protection))
                else:
                    ties.append((load, generator.choice(segment)))
            if generator.random() < options["filter"] and number + 1 < feeder["loads"]:
                ties.append((load, load + 1))

    # STATION BUSES
    breakers = [end_base[index] + 1 for index in range(feeder_count)]
    if options["deep"]:
        ties += [(breaker, (mv1, mv2)[index % 2]) for index, breaker in enumerate(breakers)]
        ties += [(mv1, tr1), (mv2, tr2), (mv1, mv2), (tr1, hv), (tr2, hv)]
    else:
        ties += [(breaker, hv) for breaker in breakers]
        ties += [(mv1, hv), (mv2, hv), (tr1, hv), (tr2, hv)]
    return ties, hv


# NETWORK

def build_network(kind, seed, wide=False):
    """One network of the kind, numbered unit by unit in turns of 16 nodes, the ring buses last.

    Substation u lies in unit u, and the ring buses join substation 7 in unit 7. In a wide
    network substations 0 to 6 have 129 nodes and substation 7 has 107. Their hv buses then
    fit in no unit, so they join the separator in unit 7 and are numbered ahead of the ring.
    """
    options = KINDS[kind]
    if wide:
        generator = random.Random(f"substation network {kind} {seed} wide")
        network = Network(kind, seed)
        network.name += "-wide"
        sizes = [WIDE_SUBSTATION_NODES] * (UNITS - 1) + [WIDE_SEPARATOR_SUBSTATION_NODES]
    else:
        generator = random.Random(f"substation network {kind} {seed}")
        network = Network(kind, seed)
        sizes = [SUBSTATION_NODES] * (UNITS - 1) + [SEPARATOR_SUBSTATION_NODES]
    stations = [build_substation(generator, options, size) for size in sizes]

    # GLOBAL NUMBERS
    # The hv bus is the last local node, so a wide substation leaves it out of its turns.
    number = [[0] * size for size in sizes]
    in_turns = [min(size, SUBSTATION_NODES) for size in sizes]
    following = 0
    for start in range(0, SUBSTATION_NODES, BLOCK):
        for u, size in enumerate(in_turns):
            for local in range(start, min(start + BLOCK, size)):
                number[u][local] = following
                network.unit[following] = u
                following += 1
    for u, size in enumerate(sizes):
        if size > SUBSTATION_NODES:
            number[u][size - 1] = following
            network.unit[following] = UNITS - 1
            following += 1
    ring = [0] * RING_BUSES
    for bus in RING_ORDER:
        ring[bus] = following
        network.unit[following] = UNITS - 1
        following += 1
    assert following == NODE_COUNT

    for u, (ties, _) in enumerate(stations):
        for a, b in ties:
            network.tie(number[u][a], number[u][b])

    # RING
    # The ring ties of kind C are each kept with its probability, after the shallow rule. Bus 13
    # of a shallow network ties to nothing, nor do buses 0, 6 and 12 in kind C, and they stay
    # as nodes to ground.
    for bus in range(RING_BUSES):
        following_bus = (bus + 1) % RING_BUSES
        if not options["deep"] and bus in SHALLOW_OPEN and following_bus in SHALLOW_OPEN:
            continue
        if options["ring_tie"] < 1.0 and generator.random() >= options["ring_tie"]:
            continue
        network.tie(ring[bus], ring[following_bus])
    if options["chords"]:
        for a, b in CHORDS:
            network.tie(ring[a], ring[b])
    for u, (_, hv) in enumerate(stations):
        bus, neighbour = generator.choice(HV_TIES)
        network.tie(number[u][hv], ring[bus])
        network.tie(number[u][hv], ring[neighbour])

    # VALUES
    network.branch = {edge: 10.0 ** generator.uniform(*BRANCH_EXPONENT) for edge in network.edges}
    network.scale = [generator.uniform(*DIAGONAL_SCALE) for _ in range(NODE_COUNT)]
    network.ground = [10.0 ** generator.uniform(*GROUND_EXPONENT) for _ in range(NODE_COUNT)]

    # SWITCHING EVENT
    # Two branches, drawn from all of them, take new values. The diagonals of their ends keep
    # their scale and ground terms, so the matrix stays diagonally dominant.
    network.event_step = STEPS_BEFORE_EVENT
    changed = dict(network.branch)
    network.changed = generator.sample(network.edges, 2)
    for edge in network.changed:
        changed[edge] = 10.0 ** generator.uniform(*BRANCH_EXPONENT)
    network.matrices = [matrix(network, network.branch), matrix(network, changed)]

    # The cycle counts do not depend on the injected values.
    steps = STEPS_BEFORE_EVENT + STEPS_AFTER_EVENT
    network.injections = np.array([[generator.uniform(-1.0, 1.0) for _ in range(NODE_COUNT)]
                                   for _ in range(steps)])
    return network


def shuffle_nodes(network, seed):
    """The network with node i numbered perm[i], where perm is the list of node numbers shuffled
    by random.Random(seed). The units of the generator move with their nodes."""
    perm = list(range(NODE_COUNT))
    random.Random(seed).shuffle(perm)
    inverse = np.argsort(perm)
    network.name += f"-shuffled{seed}"
    network.edges = [(perm[a], perm[b]) for a, b in network.edges]
    network.edge_set = set(network.edges)
    network.unit = [network.unit[v] for v in inverse]
    network.branch = {(perm[a], perm[b]): g for (a, b), g in network.branch.items()}
    network.scale = [network.scale[v] for v in inverse]
    network.ground = [network.ground[v] for v in inverse]
    network.changed = [(perm[a], perm[b]) for a, b in network.changed]
    network.matrices = [values[np.ix_(inverse, inverse)] for values in network.matrices]
    network.injections = network.injections[:, inverse]
    return network


def matrix(network, branch):
    values = np.zeros((NODE_COUNT, NODE_COUNT))
    for (a, b), g in branch.items():
        values[a, b] = values[b, a] = -g
    magnitude = np.abs(values).sum(axis=1)
    for node in range(NODE_COUNT):
        values[node, node] = network.scale[node] * magnitude[node] + network.ground[node]
    return values


# LAYOUT

def numbered_layout(network):
    """Elimination order and units as the network is numbered, the units then numbered by
    decreasing L entries in barrier segment 0 as the host numbers them."""
    order = list(range(NODE_COUNT))
    _, columns, _ = host.symbolic(network.adjacency, order)
    return order, host.number_units(network.unit, columns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(KINDS), default="A")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wide", action="store_true", help="substations of 129 nodes in seven units")
    arguments = parser.parse_args()
    network = build_network(arguments.kind, arguments.seed, arguments.wide)
    for label, plan in (("host", host.plan_network(network.adjacency)),
                        ("numbered", host.Plan(network.adjacency, *numbered_layout(network)))):
        statistics = plan.statistics()
        separator_units = sorted({plan.unit[k] for k in range(plan.n) if plan.barrier[k] > 0})
        print(f"{network.name} {label:8s} nonzeros {statistics['a_nonzeros']}, L entries "
              f"{statistics['forward_updates']}, height {statistics['tree_height']}, barriers "
              f"{statistics['barriers']}, separator columns {statistics['separator_columns']} "
              f"in units {separator_units}, store entries {min(statistics['unit_entries'])} to "
              f"{max(statistics['unit_entries'])}")


if __name__ == "__main__":
    main()
