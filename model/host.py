#!/usr/bin/env python3
import itertools
import os
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from circuit import Circuit, read_injections  # noqa: E402
import fp32  # noqa: E402
import ordering  # noqa: E402

UNITS = 8
COLUMNS = 128
ENTRIES = 1024
COLUMN_ENTRIES = 255
SECTION_ROWS = 256
SECTIONS = 4
SLOTS = 128
SOURCES = 15
GROUP = 8
BARRIER_LIMIT = 62
SWAP_GROUP = 4                    # pieces that change units together at most
ORDER_ENTRIES = 4                 # factor entries that hold a unit's injection order
HEADER_MARK = 0xFFA5

FRAME_LOAD_FACTOR = 1
FRAME_LOAD_COLUMN = 2
FRAME_CONDUCTANCE = 3
FRAME_REFACTOR = 4
FRAME_INJECTION = 5
FRAME_VOLTAGE = 6
FRAME_SKIPPED = 7

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETWORK_PATH = os.path.join(REPOSITORY, "tests", "cases", "network.txt")
INJECTIONS_PATH = os.path.join(REPOSITORY, "tests", "cases", "injections.txt")


# SYMBOLIC FACTORIZATION

def symbolic(adjacency, order):
    """Elimination tree and column structures of L for a symmetric pattern."""
    n = len(order)
    position = np.empty(n, dtype=int)
    position[np.asarray(order)] = np.arange(n)
    lower = [set() for _ in range(n)]
    for v in range(n):
        for w in adjacency[v]:
            if position[w] > position[v]:
                lower[position[v]].add(int(position[w]))
    parent = [-1] * n
    children = [[] for _ in range(n)]
    structure = [None] * n
    for k in range(n):
        rows = set(lower[k])
        for child in children[k]:
            rows |= structure[child]
        rows.discard(k)
        structure[k] = rows
        if rows:
            parent[k] = min(rows)
            children[parent[k]].append(k)
    columns = [sorted(rows) for rows in structure]
    pattern = [sorted(rows) for rows in lower]
    return parent, columns, pattern


def transpose(columns):
    rows = [[] for _ in columns]
    for k, column in enumerate(columns):
        for i in column:
            rows[i].append(k)
    return rows


def tree_height(parent):
    height = [1] * len(parent)
    for k in range(len(parent)):
        if parent[k] >= 0:
            height[parent[k]] = max(height[parent[k]], height[k] + 1)
    return height


# UNIT MAPPING

def map_units(parent, columns, gather_top=True, grouped=False):
    """Whole subtrees to one unit where they fit.

    The largest subtrees of at most 128 columns are packed best-fit. The separator columns above
    the pieces all go to one unit when gather_top is set, and a piece that then fits nowhere
    adds its root to them, which keeps every separator column behind one barrier.
    Otherwise, and when the separator unit has no room left, a piece that fits nowhere gives
    away its smallest descendant subtree that makes the rest fit, which costs a barrier, and
    each separator column goes where it adds the fewest barriers.
    With grouped set, the pieces that hang from one column are packed together, largest group
    first, each into a unit that already holds one of them where it fits.
    """
    n = len(parent)
    children = [[] for _ in range(n)]
    size = [1] * n
    for k in range(n):
        if parent[k] >= 0:
            children[parent[k]].append(k)
    for k in range(n):
        if parent[k] >= 0:
            size[parent[k]] += size[k]
    top = [k for k in range(n) if size[k] > COLUMNS]
    pieces = [k for k in range(n) if size[k] <= COLUMNS and (parent[k] < 0 or size[parent[k]] > COLUMNS)]
    piece_size = {k: size[k] for k in pieces}
    detached = set()
    group_size = {}
    for k in pieces:
        group_size[parent[k]] = group_size.get(parent[k], 0) + size[k]

    def queued(roots):
        if grouped:
            return sorted(roots, key=lambda k: (-group_size.get(parent[k], 0), parent[k], -piece_size[k], k))
        return sorted(roots, key=lambda k: (-piece_size[k], k))

    room = [COLUMNS] * UNITS
    if gather_top:
        room[UNITS - 1] -= len(top)
    owner_of_piece = {}
    queue = queued(pieces)
    while queue:
        root = queue.pop(0)
        fitting = [u for u in range(UNITS) if room[u] >= piece_size[root]]
        if grouped:
            siblings = {u for k, u in owner_of_piece.items() if parent[k] == parent[root] and parent[k] >= 0}
            whole = [u for u in fitting if room[u] >= group_size.get(parent[root], 0)]
            fitting = [u for u in fitting if u in siblings] or whole or fitting
        if fitting:
            unit = min(fitting, key=lambda u: (room[u], u))
            room[unit] -= piece_size[root]
            owner_of_piece[root] = unit
            continue
        placed_there = [k for k, u in owner_of_piece.items() if u == UNITS - 1]
        if gather_top and (room[UNITS - 1] > 0 or placed_there):
            # The piece's root joins the separator columns and its subtrees are queued again,
            # which costs no barrier, where a subtree given to another unit would cost one. A
            # full separator unit gives back its smallest piece to make room.
            if room[UNITS - 1] == 0:
                evicted = min(placed_there, key=lambda k: (piece_size[k], k))
                del owner_of_piece[evicted]
                room[UNITS - 1] += piece_size[evicted]
                queue.append(evicted)
            top.append(root)
            room[UNITS - 1] -= 1
            for child in children[root]:
                piece_size[child] = size[child]
            queue = queued(queue + children[root])
            continue
        overflow = piece_size[root] - max(room)
        inside = []
        stack = list(children[root])
        while stack:
            k = stack.pop()
            if k in detached:
                continue
            inside.append(k)
            stack.extend(children[k])
        whole = [k for k in inside if not any(d in detached for d in subtree(children, k))]
        options = [k for k in whole if size[k] >= overflow]
        if options:
            split = min(options, key=lambda k: (size[k], k))
        else:
            # The free room is split into gaps that are all too small, so the piece gives away
            # the largest subtree that still fits one of them and is queued again.
            split = max((k for k in whole if size[k] <= max(room)), key=lambda k: (size[k], -k))
        detached.add(split)
        piece_size[root] -= size[split]
        piece_size[split] = size[split]
        queue = queued(queue + [root, split])

    if gather_top:
        swap_toward_top(owner_of_piece, piece_size, children, columns, top)

    unit = [-1] * n
    for root, owner in owner_of_piece.items():
        stack = [root]
        while stack:
            k = stack.pop()
            unit[k] = owner
            stack.extend(c for c in children[k] if c not in owner_of_piece)

    if gather_top:
        for k in top:
            unit[k] = UNITS - 1
        return unit, sorted(top)

    rows = transpose(columns)
    level = [0] * n
    for k in range(n):
        if unit[k] >= 0:
            level[k] = max([level[j] + (unit[j] != unit[k]) for j in rows[k]], default=0)
    for k in sorted(top):
        options = []
        for u in range(UNITS):
            if room[u] == 0:
                continue
            needed = max([level[j] + (unit[j] != u) for j in rows[k]], default=0)
            local = sum(unit[j] == u for j in rows[k])
            options.append((needed, -local, -room[u], u))
        needed, _, _, chosen = min(options)
        unit[k] = chosen
        level[k] = needed
        room[chosen] -= 1
    return unit, sorted(top)


def swap_toward_top(owner_of_piece, piece_size, children, columns, top):
    """Pieces of one size change places so that the separator unit holds the pieces with the
    most entries in separator rows, which the separators then read locally."""
    gathered = set(top)
    weight = {root: sum(len(gathered.intersection(columns[k])) for k in subtree(children, root))
              for root in owner_of_piece}

    def groups(pieces):
        found = []
        for count in range(1, SWAP_GROUP + 1):
            for members in itertools.combinations(pieces, count):
                found.append((sum(piece_size[k] for k in members), sum(weight[k] for k in members), members))
        return found

    while True:
        best = None
        mine = sorted(k for k, u in owner_of_piece.items() if u == UNITS - 1)
        for other in range(UNITS - 1):
            theirs = sorted(k for k, u in owner_of_piece.items() if u == other)
            offered = {}
            for size, gain, members in groups(theirs):
                if size not in offered or gain > offered[size][0]:
                    offered[size] = (gain, members)
            for size, loss, members in groups(mine):
                if size in offered and offered[size][0] > loss:
                    move = (offered[size][0] - loss, other, members, offered[size][1])
                    if best is None or move[0] > best[0]:
                        best = move
        if best is None:
            return
        _, other, given, taken = best
        for k in given:
            owner_of_piece[k] = other
        for k in taken:
            owner_of_piece[k] = UNITS - 1


def number_units(unit, columns):
    """Units numbered by decreasing L entries in barrier segment 0, ties in mapping order.

    Unit u gets its injection words in the 64 cycles from 64u on, and every unit has to finish
    segment 0 of the forward sweep before the separator columns start. The unit with the least
    work there should therefore start last.
    """
    barrier = assign_barriers(unit, columns)
    work = [0] * UNITS
    for k, u in enumerate(unit):
        if barrier[k] == 0:
            work[u] += len(columns[k])
    ranking = sorted(range(UNITS), key=lambda u: (-work[u], u))
    number = {old: new for new, old in enumerate(ranking)}
    return [number[u] for u in unit]


def subtree(children, root):
    nodes = [root]
    for k in nodes:
        nodes.extend(children[k])
    return nodes


def height_key(parent, columns, unit, barrier):
    """Inside each 256-column window of the ordering, leaves first and then their parents.

    Consecutive columns of a unit then seldom depend on each other, which hides the pipeline in
    the sweeps, while a column and most of its rows stay in one section for the refactorization.
    """
    height = tree_height(parent)
    return [(k // SECTION_ROWS, height[k]) for k in range(len(parent))]


def boundary_key(parent, columns, unit, barrier):
    """As height_key, but the columns whose structure reaches another unit or a later barrier
    segment go last in their segment.

    Those columns are the tops of the subtrees, and they make up most of the U part of the
    separator columns. Kept together at the end of the ordering, they share the separators'
    section, so a separator column is refactored in fewer section passes and fewer remote
    requests. The rest of each subtree keeps its window.
    """
    height = tree_height(parent)
    top = [any(unit[i] != unit[k] or barrier[i] != barrier[k] for i in columns[k]) for k in range(len(parent))]
    return [(int(top[k]), k // SECTION_ROWS, height[k]) for k in range(len(parent))]


def assign_barriers(unit, columns):
    rows = transpose(columns)
    barrier = [0] * len(unit)
    for k in range(len(unit)):
        barrier[k] = max([barrier[j] + (unit[j] != unit[k]) for j in rows[k]], default=0)
    return barrier


# PLAN

class LimitError(ValueError):
    pass


def plan_network(adjacency, processing_key=None):
    """The host's plan: its nested dissection, or where it fits every limit of the block with
    fewer refactorization updates, the network's own numbering or the core dissection.

    The dissection seldom takes a whole ring and the buses that tie unit-sized parts to it into
    its separator. A network numbered by the rules of the host, as the substation generator
    numbers it, has them last, and the core dissection finds them by the network's blocks and
    cut nodes whatever its numbering. Both orders are mapped twice, with the pieces packed by
    size and packed by the column they hang from, and of equal updates the plan with fewer
    partial sums is kept, or the first of them in that order.
    """
    options = {"processing_key": processing_key} if processing_key else {}
    plans = [Plan(adjacency, **options)]
    orders = [list(range(len(adjacency))), ordering.core_dissection(adjacency)]
    for order in orders:
        if order is None:
            continue
        for grouped in (False, True):
            try:
                plans.append(Plan(adjacency, order, grouped=grouped, **options))
            except LimitError:
                pass

    def cost(plan):
        statistics = plan.statistics()
        return statistics["refactor_updates"], statistics["forward_sources"] + statistics["back_sources"]
    return min(plans, key=cost)


class Plan:
    """Everything the host sends for one network pattern."""

    def __init__(self, adjacency, order=None, unit=None, processing_key=boundary_key, gather_top=True,
                 grouped=False):
        self.n = len(adjacency)
        if order is None:
            order = ordering.nested_dissection(adjacency)
        parent, columns, _ = symbolic(adjacency, order)
        if unit is None:
            unit, _ = map_units(parent, columns, gather_top, grouped)
            unit = number_units(unit, columns)
        barrier = assign_barriers(unit, columns)

        # Columns are renumbered by barrier segment so that each unit's list is in global order.
        # Inside a segment the key keeps children ahead of parents.
        key = processing_key(parent, columns, unit, barrier) if processing_key else list(range(self.n))
        renumber = sorted(range(self.n), key=lambda k: (barrier[k], key[k], k))
        self.order = [order[k] for k in renumber]
        self.adjacency = adjacency
        self.parent, self.lower, self.a_pattern = symbolic(adjacency, self.order)
        self.upper = transpose(self.lower)
        self.unit = [unit[k] for k in renumber]
        self.barrier = assign_barriers(self.unit, self.lower)
        assert all(self.barrier[k] == barrier[old] for k, old in enumerate(renumber))
        self.position = np.empty(self.n, dtype=int)
        self.position[np.asarray(self.order)] = np.arange(self.n)

        self.columns_of = [[k for k in range(self.n) if self.unit[k] == u] for u in range(UNITS)]
        self.local = [0] * self.n
        for u in range(UNITS):
            for index, k in enumerate(self.columns_of[u]):
                self.local[k] = index
        self.assign_slots()
        self.order_injections()
        self.lay_out()

    # PARTIAL SUMS

    def assign_slots(self):
        """One slot per (contributing unit, remote row) and sweep, numbered by first use."""
        self.forward_slot = [dict() for _ in range(UNITS)]
        self.back_slot = [dict() for _ in range(UNITS)]
        self.forward_first = set()
        self.back_first = set()
        for k in range(self.n):
            u = self.unit[k]
            for i in self.lower[k]:
                if self.unit[i] != u and i not in self.forward_slot[u]:
                    self.forward_slot[u][i] = len(self.forward_slot[u])
                    self.forward_first.add((i, k))
        for k in reversed(range(self.n)):
            u = self.unit[k]
            for j in self.upper[k]:
                if self.unit[j] != u and j not in self.back_slot[u]:
                    self.back_slot[u][j] = len(self.back_slot[u])
                    self.back_first.add((j, k))
        for u in range(UNITS):
            if len(self.forward_slot[u]) > SLOTS or len(self.back_slot[u]) > SLOTS:
                raise LimitError(f"unit {u} needs {len(self.forward_slot[u])} forward and "
                                 f"{len(self.back_slot[u])} back partial-sum slots of {SLOTS}")

        self.forward_sources = [[] for _ in range(self.n)]
        self.back_sources = [[] for _ in range(self.n)]
        for k in range(self.n):
            servers = sorted({self.unit[j] for j in self.upper[k]} - {self.unit[k]})
            self.forward_sources[k] = [(s, self.forward_slot[s][k]) for s in servers]
            servers = sorted({self.unit[i] for i in self.lower[k]} - {self.unit[k]})
            self.back_sources[k] = [(s, self.back_slot[s][k]) for s in servers]
            if len(self.forward_sources[k]) > SOURCES or len(self.back_sources[k]) > SOURCES:
                raise LimitError(f"column {k} has more than {SOURCES} partial-sum sources")

    # INJECTION ORDER

    def order_injections(self):
        """Each unit's 64 injection words in pairs, in the order its columns first need them, and
        for each column the count of its unit's words that it needs: those of its own row and of
        every row of its unit that it writes."""
        self.injection_order = []
        self.need = [0] * self.n
        for u in range(UNITS):
            order = []
            position = {}
            for c, k in enumerate(self.columns_of[u]):
                rows = [c] + [self.local[i] for i in self.lower[k] if self.unit[i] == u]
                for r in sorted(rows, reverse=True):
                    if r // 4 not in position:
                        position[r // 4] = len(order)
                        order.append(r // 4)
                self.need[k] = 2 * (1 + max(position[r // 4] for r in rows))
            order += [p for p in range(COLUMNS // 4) if p not in position]
            self.injection_order.append(order)

    def word_order(self, u):
        """Buffer word of each of a unit's 64 words of an ordered frame."""
        return [2 * self.injection_order[u][k // 2] + k % 2 for k in range(COLUMNS // 2)]

    def order_words(self, u):
        """Factor entry words that load a unit's injection order, eight fields each."""
        words = []
        for group in range(ORDER_ENTRIES):
            fields = 0
            for f in range(8):
                fields |= self.injection_order[u][8 * group + f] << (5 * f)
            words.append(1 << 63 | fields)
        return words

    def order_address(self, u):
        """First entry of the order words: the first multiple of four past the unit's entries."""
        address = -(-len(self.entries[u]) // ORDER_ENTRIES) * ORDER_ENTRIES
        if address + ORDER_ENTRIES > ENTRIES:
            raise LimitError(f"unit {u} has no room for its injection order")
        return address

    # FACTOR STORE AND COLUMN TABLE

    def lay_out(self):
        """Entry records and column table fields of every unit."""
        self.entries = [[] for _ in range(UNITS)]
        self.table = [[] for _ in range(UNITS)]
        self.address = {}
        for u in range(UNITS):
            records = self.entries[u]
            for k in self.columns_of[u]:
                start = len(records)
                rows = self.upper[k] + [k] + self.lower[k]
                a_rows = set(self.a_pattern[k]) | {k} | {j for j in self.upper[k] if k in self.a_pattern[j]}
                remote_rows = set()
                for i in rows:
                    owner = self.unit[i]
                    single = i < k and max(self.section_counts(i), default=0) < GROUP
                    # the multiplier read of f(i) may pass the remote jobs before it when none
                    # of them writes row i
                    independent = i < k and i not in remote_rows
                    if i < k and owner != u:
                        remote_rows.update(self.lower[i])
                    if i < k:
                        first = (i, k) in self.back_first
                        slot = self.back_slot[u].get(i, 0) if owner != u else 0
                    elif i > k:
                        first = (i, k) in self.forward_first
                        slot = self.forward_slot[u].get(i, 0) if owner != u else 0
                    else:
                        first, slot = False, self.need[k]
                    self.address[(i, k)] = len(records)
                    records.append({"row": i, "column": k, "owner": owner, "local": self.local[i],
                                    "slot": slot, "a": i in a_rows, "first": first, "single": single,
                                    "independent": independent})
                end = len(records)
                for server, slot in self.forward_sources[k] + self.back_sources[k]:
                    records.append({"row": k, "column": k, "owner": server, "local": slot,
                                    "slot": 0, "a": False, "first": False, "source": True})
                offsets = [0]
                for section in range(1, SECTIONS):
                    offsets.append(next((index - start for index in range(start, end)
                                         if records[index]["row"] >= section * SECTION_ROWS), end - start))
                self.table[u].append({
                    "start": start, "sections": offsets[1:], "end": end - start,
                    "diagonal": len(self.upper[k]),
                    "forward": len(self.forward_sources[k]), "back": len(self.back_sources[k]),
                    "barrier": self.barrier[k], "column": k})
                if len(records) - start > COLUMN_ENTRIES:
                    raise LimitError(f"column {k} holds {len(records) - start} entries of {COLUMN_ENTRIES}")
            if len(records) > ENTRIES:
                raise LimitError(f"unit {u} holds {len(records)} factor entries of {ENTRIES}")
        if max(self.barrier) > BARRIER_LIMIT:
            raise LimitError(f"{max(self.barrier)} barriers of {BARRIER_LIMIT}")
        for u in range(UNITS):
            self.order_address(u)

    def section_counts(self, k):
        """L entries of column k in each section."""
        counts = [0] * SECTIONS
        for i in self.lower[k]:
            counts[i // SECTION_ROWS] += 1
        return counts

    def entry_word(self, record, value_bits=0):
        return (int(value_bits) | record["row"] << 32 | record["owner"] << 42 | record["local"] << 45
                | record["slot"] << 52 | int(record["a"]) << 59 | int(record["first"]) << 60
                | int(record.get("single", False)) << 61 | int(record.get("independent", False)) << 62)

    def column_word(self, fields):
        sections = fields["sections"]
        return (fields["start"] | sections[0] << 10 | sections[1] << 18 | sections[2] << 26
                | fields["end"] << 34 | fields["diagonal"] << 42 | fields["forward"] << 50
                | fields["back"] << 54 | fields["barrier"] << 58)

    # MATRIX VALUES

    def entry_values(self, matrix32):
        """FP32 bit patterns of A for every unit's entries (zero for fill and sources)."""
        images = []
        for u in range(UNITS):
            words = np.zeros(len(self.entries[u]), dtype=np.uint32)
            for index, record in enumerate(self.entries[u]):
                if record["a"] and not record.get("source"):
                    i, k = self.order[record["row"]], self.order[record["column"]]
                    words[index] = fp32.to_bits(matrix32[i, k])
            images.append(words)
        return images

    def permuted(self, vector):
        return np.asarray(vector)[np.asarray(self.order)]

    def unpermuted(self, vector):
        result = np.empty_like(np.asarray(vector))
        result[np.asarray(self.order)] = vector
        return result

    # STATISTICS

    def statistics(self):
        lower_count = sum(len(c) for c in self.lower)
        a_count = sum(len(c) for c in self.a_pattern)
        height = tree_height(self.parent)
        unit_entries = [len(self.entries[u]) for u in range(UNITS)]
        refactor_updates = 0
        for k in range(self.n):
            for j in self.upper[k]:
                refactor_updates += len(self.lower[j])
        remote_columns = sum(1 for k in range(self.n) for j in self.upper[k] if self.unit[j] != self.unit[k])
        forward_sources = sum(len(s) for s in self.forward_sources)
        back_sources = sum(len(s) for s in self.back_sources)
        return {
            "nodes": self.n,
            "a_nonzeros": 2 * a_count + self.n,
            "lu_nonzeros": 2 * lower_count + self.n,
            "fill": 2 * (lower_count - a_count),
            "tree_height": max(height),
            "barriers": max(self.barrier),
            "barrier_segments": max(self.barrier) + 1,
            "separator_columns": sum(1 for k in range(self.n) if self.barrier[k] > 0),
            "refactor_updates": refactor_updates,
            "refactor_reciprocals": self.n,
            "refactor_scalings": lower_count,
            "forward_updates": lower_count,
            "back_updates": lower_count,
            "back_scalings": self.n,
            "remote_columns": remote_columns,
            "forward_sources": forward_sources,
            "back_sources": back_sources,
            "unit_columns": [len(c) for c in self.columns_of],
            "unit_entries": unit_entries,
            "unit_lower": [sum(len(self.lower[k]) for k in c) for c in self.columns_of],
            "forward_slots": [len(s) for s in self.forward_slot],
            "back_slots": [len(s) for s in self.back_slot],
            "largest_column": max(t["end"] + t["forward"] + t["back"] for u in range(UNITS) for t in self.table[u]),
            "columns_in_several_sections": sum(
                1 for k in range(self.n)
                if len({r // SECTION_ROWS for r in self.upper[k] + [k] + self.lower[k]}) > 1),
        }


def load_case(network_path=NETWORK_PATH, injections_path=INJECTIONS_PATH):
    circuit = Circuit.read(network_path)
    adjacency = [sorted(neighbours) for neighbours in circuit.pattern()]
    injections = fp32.from_bits(read_injections(injections_path))
    return circuit, adjacency, injections


def main():
    started = time.time()
    circuit, adjacency, _ = load_case()
    plan = plan_network(adjacency)
    for name, value in plan.statistics().items():
        print(f"{name:22s} {value}")
    print(f"run time {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
