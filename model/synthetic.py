import random

import numpy as np

import fp32

UNITS = 8


def add_edge(adjacency, a, b):
    adjacency[a].add(b)
    adjacency[b].add(a)


def random_matrix(adjacency, generator):
    """Symmetric, strictly diagonally dominant M-matrix on the given pattern."""
    n = len(adjacency)
    matrix = np.zeros((n, n))
    for a in range(n):
        for b in sorted(adjacency[a]):
            if b > a:
                g = generator.uniform(0.5, 2.0)
                matrix[a, b] = matrix[b, a] = -g
    for a in range(n):
        matrix[a, a] = -matrix[a].sum() + generator.uniform(0.1, 1.0)
    return matrix


def one_server_case(seed=8):
    """Every unit reads columns of unit 0 in the same barrier segment, and one of unit 1.

    Each reader has its own hub group on unit 0 (a hub and seven tail columns that form a
    clique with the reader), because readers that shared a hub column would get fill between
    them and land in different segments. The hub column then holds exactly eight L entries, so
    its second group is empty, and one group has a ninth tail for a two-group read.
    """
    generator = random.Random(seed)
    names = []
    unit = []
    adjacency = []

    def node(name, owner):
        names.append(name)
        unit.append(owner)
        adjacency.append(set())
        return len(names) - 1

    order = []
    readers = [None] * UNITS
    groups = []
    for reader_unit in range(UNITS):
        tails = 8 if reader_unit == 3 else 7
        hub = node(f"hub{reader_unit}", 0)
        tail = [node(f"hub{reader_unit}.t{index}", 0) for index in range(tails)]
        groups.append((hub, tail))
        order += [hub] + tail
    second = [node(f"second{reader_unit}", 1) for reader_unit in range(UNITS)]
    order += second
    fillers = []
    for owner in range(UNITS):
        chain = [node(f"filler{owner}.{index}", owner) for index in range(30)]
        for a, b in zip(chain, chain[1:]):
            add_edge(adjacency, a, b)
        fillers.append(chain)
        order += chain
    for reader_unit in range(UNITS):
        readers[reader_unit] = node(f"reader{reader_unit}", reader_unit)
    order += readers

    for reader_unit, (hub, tail) in enumerate(groups):
        members = [hub] + tail + [readers[reader_unit]]
        for a in range(len(members)):
            for b in range(a + 1, len(members)):
                if generator.random() < 0.6 or a == 0:
                    add_edge(adjacency, members[a], members[b])
        add_edge(adjacency, second[reader_unit], readers[reader_unit])
        add_edge(adjacency, fillers[reader_unit][-1], readers[reader_unit])

    matrix = random_matrix(adjacency, generator)
    injections = np.array([[generator.uniform(-1.0, 1.0) for _ in names] for _ in range(2)])
    unit_by_position = [unit[v] for v in order]
    return {
        "names": names,
        "adjacency": [sorted(a) for a in adjacency],
        "order": order,
        "unit": unit_by_position,
        "matrix": matrix,
        "injections": fp32.to_float32(injections),
    }


def isolated_case(seed=13):
    """Eight separate networks, one a unit: a node tied only to ground, then a binary tree of
    eight nodes. The ground-only node becomes each unit's local column 0, which has no
    forward work, and the first leaf of the tree local column 1, so every unit has two
    neighbouring pivots that are their own A values."""
    generator = random.Random(seed)
    unit = []
    adjacency = []

    def node(owner):
        unit.append(owner)
        adjacency.append(set())
        return len(unit) - 1

    order = [node(u) for u in range(UNITS)]
    for u in range(UNITS):
        tree = [node(u) for _ in range(8)]
        for child, parent in ((0, 4), (1, 4), (2, 5), (3, 5), (4, 6), (5, 6), (6, 7)):
            add_edge(adjacency, tree[child], tree[parent])
        order += tree
    matrix = random_matrix(adjacency, generator)
    injections = np.array([[generator.uniform(-1.0, 1.0) for _ in unit] for _ in range(3)])
    return {"adjacency": [sorted(a) for a in adjacency], "order": order,
            "unit": [unit[v] for v in order], "matrix": matrix,
            "injections": fp32.to_float32(injections)}


def chain_case(height, hops, seed=3):
    """128 columns a unit in chains of the given length under one collector column (a bus);
    the collectors hang on a spine whose nodes visit units 0, 1, 2 and so on, one barrier a
    hop. Every L column holds one entry, the fewest that a connected network allows."""
    generator = random.Random(seed)
    columns = 128
    spine_units = [hop % UNITS for hop in range(hops + 1)]
    adjacency = []
    unit = []
    chains_order = []
    tops = [[] for _ in range(UNITS)]

    def node(owner):
        adjacency.append(set())
        unit.append(owner)
        return len(adjacency) - 1

    collectors = []
    for u in range(UNITS):
        own = columns - spine_units.count(u) - 1
        for start in range(0, own, height):
            chain = [node(u) for _ in range(min(height, own - start))]
            for a, b in zip(chain, chain[1:]):
                add_edge(adjacency, a, b)
            tops[u].append(chain[-1])
            chains_order += chain
        collectors.append(node(u))
        chains_order.append(collectors[-1])
        for top in tops[u]:
            add_edge(adjacency, top, collectors[-1])
    spine = [node(owner) for owner in spine_units]
    for hop, spine_node in enumerate(spine):
        if hop:
            add_edge(adjacency, spine[hop - 1], spine_node)
    for u in range(UNITS):
        add_edge(adjacency, collectors[u], spine[u] if u < len(spine) else spine[-1])
    order = chains_order + spine
    matrix = random_matrix(adjacency, generator)
    injections = fp32.to_float32([[generator.uniform(-1.0, 1.0) for _ in adjacency]])
    return {"adjacency": [sorted(a) for a in adjacency], "order": order,
            "unit": [unit[v] for v in order], "matrix": matrix, "injections": injections}


def full_store_case(seed=5):
    """Every unit holds 128 columns and nearly fills its 1,024 entries: a band of three or four
    rows a column inside each unit, grown from A with two off-diagonals a column."""
    generator = random.Random(seed)
    columns = 128
    n = UNITS * columns
    adjacency = [set() for _ in range(n)]
    order = list(range(n))
    unit = [k // columns for k in range(n)]
    for u in range(UNITS):
        base = u * columns
        reach = 0
        for k in range(columns):
            band = 4 if k % 8 < 6 else 3
            reach = min(max(reach, k + band), columns - 1)
            if k + 1 < columns:
                add_edge(adjacency, base + k, base + k + 1)
            if reach > k + 1:
                add_edge(adjacency, base + k, base + reach)
        # every unit's last column feeds the last column of unit 7, so that one barrier and a
        # few remote reads remain
        if u + 1 < UNITS:
            add_edge(adjacency, base + columns - 1, n - 1)
    matrix = random_matrix(adjacency, generator)
    injections = fp32.to_float32([[generator.uniform(-1.0, 1.0) for _ in range(n)]])
    return {"adjacency": [sorted(a) for a in adjacency], "order": order, "unit": unit,
            "matrix": matrix, "injections": injections}


def islands_case(arms=2, length=70, seed=17):
    """Two separate networks, each a bus with feeders of `length` nodes on it. Each island holds
    more than 128 nodes, so the host's mapping puts both buses on one unit and the feeders on
    others, and the two buses become that unit's last columns, without L entries and with
    partial sums. At the first step the first island carries no current, so the partial sum
    of its bus is zero."""
    generator = random.Random(seed)
    adjacency = []
    islands = []

    def node():
        adjacency.append(set())
        return len(adjacency) - 1

    for _ in range(2):
        bus = node()
        members = [bus]
        for _ in range(arms):
            feeder = [node() for _ in range(length)]
            for a, b in zip(feeder, feeder[1:]):
                add_edge(adjacency, a, b)
            add_edge(adjacency, feeder[-1], bus)
            members += feeder
        islands.append(members)
    matrix = random_matrix(adjacency, generator)
    injections = np.array([[generator.uniform(-1.0, 1.0) for _ in adjacency] for _ in range(2)])
    injections[0, islands[0]] = 0.0
    return {"adjacency": [sorted(a) for a in adjacency], "islands": islands, "matrix": matrix,
            "injections": fp32.to_float32(injections)}


def held_sums_case(seed=5):
    """Three buses on unit 0, each the root of its own island, and a fourth on unit 7. Bus a has
    one feeder on unit 1, and buses b and d each have a feeder on every other unit, so they
    take seven partial sums each. Bus c has feeders on units 6 and 5, so in the back sweep
    unit 7 writes back slots 0 and 1, the buffer rows that held its forward partial sums of b
    and d. At the first step island a carries no current, and neither do the feeders of b on
    units 4 to 7, so the forward sweep of unit 0 can end with b and d both still to take their
    partial sums, and the last sums of b are zero."""
    generator = random.Random(seed)
    adjacency = []
    unit = []

    def node(owner):
        adjacency.append(set())
        unit.append(owner)
        return len(adjacency) - 1

    feeders_a = [node(1)]
    feeders_b = [node(u) for u in range(1, UNITS)]
    feeders_d = [node(u) for u in range(1, UNITS)]
    feeders_c = [node(6), node(5)]
    buses = [node(0), node(0), node(0), node(7)]
    for feeders, bus in zip((feeders_a, feeders_b, feeders_d, feeders_c), buses):
        for feeder in feeders:
            add_edge(adjacency, feeder, bus)
    order = feeders_a + feeders_b + feeders_d + feeders_c + buses
    matrix = random_matrix(adjacency, generator)
    injections = np.array([[generator.uniform(-1.0, 1.0) for _ in adjacency] for _ in range(2)])
    injections[0, feeders_a + [buses[0]] + feeders_b[3:]] = 0.0
    return {"adjacency": [sorted(a) for a in adjacency], "order": order,
            "unit": [unit[v] for v in order], "matrix": matrix, "bus": buses[2],
            "injections": fp32.to_float32(injections)}
