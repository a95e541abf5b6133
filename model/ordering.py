from collections import deque

LEAF_SIZE = 3
SEPARATOR_WEIGHT = 16
PAIR_BLOCK_LIMIT = 80
UNIT_COLUMNS = 128
PEEL_LIMIT = 16                    # nodes over one unit that a peel may take off
SPLIT_NODES = 8                    # nodes that a split of a two-unit part may take
CORE_LIMIT = 32                    # most nodes that a core separator may hold


def components(adjacency, nodes):
    member = set(nodes)
    seen = set()
    groups = []
    for start in sorted(nodes):
        if start in seen:
            continue
        seen.add(start)
        group = [start]
        queue = deque([start])
        while queue:
            v = queue.popleft()
            for w in adjacency[v]:
                if w in member and w not in seen:
                    seen.add(w)
                    group.append(w)
                    queue.append(w)
        groups.append(sorted(group))
    return groups


def breadth_first_levels(adjacency, member, start):
    depth = {start: 0}
    levels = [[start]]
    while True:
        following = []
        for v in levels[-1]:
            for w in sorted(adjacency[v]):
                if w in member and w not in depth:
                    depth[w] = len(levels)
                    following.append(w)
        if not following:
            return levels, depth
        levels.append(following)


def peripheral_node(adjacency, member, start):
    """George-Liu search for a node of nearly maximal eccentricity."""
    levels, _ = breadth_first_levels(adjacency, member, start)
    while True:
        last = min(levels[-1], key=lambda v: (sum(w in member for w in adjacency[v]), v))
        candidate, _ = breadth_first_levels(adjacency, member, last)
        if len(candidate) <= len(levels):
            return start, levels
        start, levels = last, candidate


def depth_first_blocks(adjacency, nodes):
    """Largest component left by removing each vertex, and the biconnected blocks."""
    member = set(nodes)
    n = len(nodes)
    discovery, low, size = {}, {}, {}
    separated = {}
    blocks = []
    edges = []
    root = nodes[0]
    discovery[root] = low[root] = 0
    size[root] = 1
    separated[root] = []
    counter = 0
    stack = [(root, None, iter(sorted(w for w in adjacency[root] if w in member)))]
    while stack:
        v, parent, neighbours = stack[-1]
        advanced = False
        for w in neighbours:
            if w == parent:
                continue
            if w in discovery:
                if discovery[w] < discovery[v]:
                    edges.append((v, w))
                low[v] = min(low[v], discovery[w])
            else:
                counter += 1
                discovery[w] = low[w] = counter
                size[w] = 1
                separated[w] = []
                edges.append((v, w))
                stack.append((w, v, iter(sorted(x for x in adjacency[w] if x in member))))
                advanced = True
                break
        if advanced:
            continue
        stack.pop()
        if parent is None:
            continue
        low[parent] = min(low[parent], low[v])
        size[parent] += size[v]
        if low[v] >= discovery[parent]:
            separated[parent].append(size[v])
            block = set()
            while True:
                edge = edges.pop()
                block.update(edge)
                if edge == (parent, v):
                    break
            blocks.append(sorted(block))
    worst = {}
    for v in nodes:
        parts = list(separated[v])
        rest = n - 1 - sum(parts)
        if rest > 0:
            parts.append(rest)
        worst[v] = max(parts) if parts else 0
    return worst, blocks


def largest_part(adjacency, nodes, removed):
    member = set(nodes) - set(removed)
    return max((len(part) for part in components(adjacency, sorted(member))), default=0)


def find_separator(adjacency, nodes):
    member = set(nodes)
    n = len(nodes)

    # single cut vertices
    worst, blocks = depth_first_blocks(adjacency, nodes)
    best = min(((worst[v] + SEPARATOR_WEIGHT, v), [v]) for v in nodes)

    # vertex pairs inside small biconnected blocks, to cut a meshed core in two
    for block in blocks:
        if len(block) < 4 or len(block) > PAIR_BLOCK_LIMIT:
            continue
        if best[0][0] <= n // 2 + SEPARATOR_WEIGHT:
            break
        for first in range(len(block)):
            for second in range(first + 1, len(block)):
                pair = [block[first], block[second]]
                score = (largest_part(adjacency, nodes, pair) + 2 * SEPARATOR_WEIGHT, pair[0])
                if score < best[0]:
                    best = (score, pair)

    # breadth-first level sets, for meshed parts
    _, levels = peripheral_node(adjacency, member, nodes[0])
    _, depth = breadth_first_levels(adjacency, member, levels[0][0])
    before = 0
    for index in range(1, len(levels) - 1):
        before += len(levels[index - 1])
        level = levels[index]
        separator = [v for v in level if any(depth.get(w) == index + 1 for w in adjacency[v] if w in member)]
        after = n - before - len(level)
        if max(before, after) + SEPARATOR_WEIGHT * len(separator) >= best[0][0]:
            continue
        score = (largest_part(adjacency, nodes, separator) + SEPARATOR_WEIGHT * len(separator),
                 min(separator))
        if score < best[0]:
            best = (score, sorted(separator))
    return best[1]


def peel(adjacency, nodes):
    """One or two nodes whose removal leaves parts that each fit a unit, with the fewest ties
    between those parts and the separators, or None.

    Each such tie becomes an entry that the separator unit may have to read from another unit,
    so a node that already ties to the separators above (a ring bus) is peeled off ahead of one
    that holds the part together (a substation's bus) or hangs from it (a load).
    """
    member = set(nodes)
    best = None
    candidates = [[v] for v in nodes]
    candidates += [[a, b] for index, a in enumerate(nodes) for b in nodes[index + 1:]]
    for removed in candidates:
        inward = sum(1 for v in removed for w in adjacency[v] if w in member and w not in removed)
        outward = sum(1 for v in removed for w in adjacency[v] if w not in member)
        score = (inward - outward, len(removed))
        if best is not None and score >= best[0]:
            continue
        if largest_part(adjacency, nodes, removed) <= UNIT_COLUMNS:
            best = (score, removed)
    return best[1] if best else None


def split(adjacency, nodes):
    """Up to SPLIT_NODES nodes, taken one at a time by the fewest ties into the part less those
    to the separators above, until every part left fits a unit, or None."""
    member = set(nodes)
    removed = []
    while len(removed) < SPLIT_NODES:
        left = member - set(removed)
        def score(v):
            inward = sum(1 for w in adjacency[v] if w in left)
            outward = sum(1 for w in adjacency[v] if w not in left)
            return (inward - outward, v)
        removed.append(min(left, key=score))
        if largest_part(adjacency, nodes, removed) <= UNIT_COLUMNS:
            return removed
    return None


def minimum_degree(adjacency, nodes):
    """Exact minimum degree on the elimination graph of a node set.

    The separator nodes around the set count in the degrees but are never eliminated here, so
    that a feeder is eaten from its far end and not from the end that touches the separator.
    """
    member = set(nodes)
    boundary = {w for v in nodes for w in adjacency[v] if w not in member}
    graph = {v: set(adjacency[v]) & (member | boundary) for v in member | boundary}
    return eliminate(graph, member)


def eliminate(graph, member):
    order = []
    while len(order) < len(member):
        v = min((u for u in graph if u in member), key=lambda u: (len(graph[u]), u))
        neighbours = graph.pop(v)
        for w in neighbours:
            graph[w].discard(v)
            graph[w] |= neighbours - {w}
        order.append(v)
    return order


def hanging_parts(adjacency, nodes):
    """The largest parts of at most one unit that hang from the rest of a connected node set by
    a single node.

    The blocks and cut nodes form a tree, which is searched from its centre, the tree node whose
    largest branch is smallest. A branch below a cut node is a part where it fits a unit, and
    otherwise its blocks are searched in turn and stay with the rest.
    """
    _, blocks = depth_first_blocks(adjacency, nodes)
    count = {}
    for block in blocks:
        for v in block:
            count[v] = count.get(v, 0) + 1

    # BLOCK AND CUT TREE
    # A block weighs its nodes that are in no other block, and a cut node weighs one.
    neighbours = {("cut", v): [] for v in count if count[v] > 1}
    weight = {("cut", v): 1 for v in count if count[v] > 1}
    for index, block in enumerate(blocks):
        neighbours[("block", index)] = [("cut", v) for v in block if count[v] > 1]
        weight[("block", index)] = sum(1 for v in block if count[v] == 1)
        for v in block:
            if count[v] > 1:
                neighbours[("cut", v)].append(("block", index))

    def rooted(root):
        parent = {root: None}
        visit = [root]
        for x in visit:
            for y in neighbours[x]:
                if y not in parent:
                    parent[y] = x
                    visit.append(y)
        below = dict(weight)
        for x in reversed(visit[1:]):
            below[parent[x]] += below[x]
        return parent, visit, below

    # CENTRE
    parent, visit, below = rooted(("block", 0))
    total = below[("block", 0)]

    def largest_branch(x):
        branches = [below[y] for y in neighbours[x] if parent.get(y) == x]
        return max(branches + [total - below[x]])
    centre = min(visit, key=lambda x: (largest_branch(x), x))
    parent, visit, below = rooted(centre)

    # PARTS
    children = {x: [] for x in visit}
    for x in visit[1:]:
        children[parent[x]].append(x)
    parts = []
    search = [centre]
    while search:
        x = search.pop()
        for y in children[x]:
            if x[0] == "cut" and below[y] <= UNIT_COLUMNS:
                part = set()
                branch = [y]
                for z in branch:
                    branch.extend(children[z])
                    if z[0] == "cut":
                        part.add(z[1])
                    else:
                        part.update(v for v in blocks[z[1]] if count[v] == 1)
                parts.append(sorted(part))
            else:
                search.append(y)
    return parts


def core_separator(adjacency):
    """What is left of every part of more than one unit once its hanging parts are taken off,
    or None where that leaves nothing or more than CORE_LIMIT nodes.

    On a substation network these are the ring buses and the hv buses, whatever the node
    numbers. The core's columns run one after the other in the separator unit, and a meshed
    network leaves a core of 45 nodes or more, whose plan misses the solve target however few
    updates it has.
    """
    core = []
    for part in components(adjacency, range(len(adjacency))):
        if len(part) <= UNIT_COLUMNS:
            continue
        hanging = {v for piece in hanging_parts(adjacency, part) for v in piece}
        core += [v for v in part if v not in hanging]
    if not core or len(core) > CORE_LIMIT:
        return None
    return sorted(core)


def separator_order(adjacency, separator):
    """Minimum degree on the separator after the parts below it, each of which ties its
    neighbours in the separator together."""
    member = set(separator)
    graph = {v: set(adjacency[v]) & member for v in separator}
    for part in components(adjacency, [v for v in range(len(adjacency)) if v not in member]):
        ties = {w for v in part for w in adjacency[v] if w in member}
        for v in ties:
            graph[v] |= ties - {v}
    return eliminate(graph, member)


def core_dissection(adjacency):
    """The core separator last, after each part below it with the nodes that tie it to the
    separator last and all in minimum degree order, or None where there is no core separator."""
    separator = core_separator(adjacency)
    if separator is None:
        return None
    member = set(separator)
    order = []
    for part in components(adjacency, [v for v in range(len(adjacency)) if v not in member]):
        inside = set(part)
        exits = [v for v in part if any(w not in inside for w in adjacency[v])]
        inner = [v for v in part if v not in set(exits)]
        order += minimum_degree(adjacency, inner) + minimum_degree(adjacency, exits)
    return order + separator_order(adjacency, separator)


def nested_dissection(adjacency, nodes=None):
    if nodes is None:
        nodes = list(range(len(adjacency)))
    order = []
    work = [("dissect", sorted(nodes))]
    while work:
        task, group = work.pop()
        if task == "emit":
            order.extend(group)
            continue
        if task == "piece":
            # A part that fits a unit is numbered with the nodes that tie it to the separators
            # above it last, so that only their columns reach the separator rows.
            member = set(group)
            exits = [v for v in group if any(w not in member for w in adjacency[v])]
            inner = [v for v in group if v not in set(exits)]
            work.append(("emit", minimum_degree(adjacency, exits) if len(exits) <= LEAF_SIZE
                         else nested_dissection(adjacency, exits)))
            if inner:
                work.append(("dissect", inner))
            continue
        for part in reversed(components(adjacency, group)):
            if len(part) <= LEAF_SIZE:
                work.append(("emit", minimum_degree(adjacency, part)))
                continue
            if len(group) > UNIT_COLUMNS >= len(part) and len(part) < len(nodes):
                work.append(("piece", part))
                continue
            separator = None
            if UNIT_COLUMNS < len(part) <= UNIT_COLUMNS + PEEL_LIMIT:
                separator = peel(adjacency, part)
            elif UNIT_COLUMNS < len(part) <= 2 * UNIT_COLUMNS + PEEL_LIMIT:
                separator = split(adjacency, part)
            if separator is None:
                separator = find_separator(adjacency, part)
            remaining = sorted(set(part) - set(separator))
            work.append(("emit", separator))
            work.append(("dissect", remaining))
    return order
