import numpy as np

GROUND = -1


class Circuit:
    """Per-unit branch list of the network, on the project's own text format."""

    def __init__(self):
        self.time_step = 2e-6
        self.node_names = []
        self.branches = []        # (kind, name, a, b, parameters)
        self.switch_state = {}
        self.events = []          # (step, switch name, closed)

    @property
    def node_count(self):
        return len(self.node_names)

    def node(self, token):
        return GROUND if token == "ground" else int(token)

    def switch_conductance(self, name, closed):
        for kind, branch_name, a, b, parameters in self.branches:
            if kind == "switch" and branch_name == name:
                return 1.0 / (parameters[0] if closed else parameters[1])
        raise KeyError(name)

    def companion(self, kind, parameters, state=None):
        """Trapezoidal companion conductance of one branch."""
        dt = self.time_step
        if kind == "rl":
            r, l = parameters
            return 1.0 / (r + 2.0 * l / dt)
        if kind == "c":
            return 2.0 * parameters[0] / dt
        if kind == "switch":
            return 1.0 / (parameters[0] if state else parameters[1])
        if kind == "source":
            r, l = parameters[:2]
            return 1.0 / (r + 2.0 * l / dt)
        raise ValueError(kind)

    def stamps(self, switch_state=None):
        """Yield (a, b, conductance) for every branch, b may be GROUND."""
        state = dict(self.switch_state)
        if switch_state:
            state.update(switch_state)
        for kind, name, a, b, parameters in self.branches:
            yield a, b, self.companion(kind, parameters, state.get(name))

    def conductance_matrix(self, switch_state=None):
        n = self.node_count
        matrix = np.zeros((n, n))
        for a, b, g in self.stamps(switch_state):
            matrix[a, a] += g
            if b != GROUND:
                matrix[b, b] += g
                matrix[a, b] -= g
                matrix[b, a] -= g
        return matrix

    def pattern(self):
        """Symmetric adjacency (neighbour sets) of the conductance matrix."""
        neighbours = [set() for _ in range(self.node_count)]
        for kind, name, a, b, parameters in self.branches:
            if b != GROUND and a != b:
                neighbours[a].add(b)
                neighbours[b].add(a)
        return neighbours

    def state_after(self, step):
        state = dict(self.switch_state)
        for event_step, name, closed in self.events:
            if event_step <= step:
                state[name] = closed
        return state

    # TEXT FORMAT

    def write(self, path, generator_line):
        lines = [generator_line, f"time_step {self.time_step!r}"]
        for index, name in enumerate(self.node_names):
            lines.append(f"node {index} {name}")
        for kind, name, a, b, parameters in self.branches:
            b_token = "ground" if b == GROUND else str(b)
            fields = [kind, name, str(a), b_token] + [repr(float(p)) for p in parameters]
            if kind == "switch":
                fields.append("closed" if self.switch_state[name] else "open")
            lines.append(" ".join(fields))
        for step, name, closed in self.events:
            lines.append(f"event {step} {name} {'closed' if closed else 'open'}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    @classmethod
    def read(cls, path):
        circuit = cls()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                keyword = fields[0]
                if keyword == "time_step":
                    circuit.time_step = float(fields[1])
                elif keyword == "node":
                    assert int(fields[1]) == len(circuit.node_names)
                    circuit.node_names.append(fields[2])
                elif keyword == "event":
                    circuit.events.append((int(fields[1]), fields[2], fields[3] == "closed"))
                else:
                    name = fields[1]
                    a = circuit.node(fields[2])
                    b = circuit.node(fields[3])
                    if keyword == "switch":
                        parameters = tuple(float(p) for p in fields[4:6])
                        circuit.switch_state[name] = fields[6] == "closed"
                    else:
                        parameters = tuple(float(p) for p in fields[4:])
                    circuit.branches.append((keyword, name, a, b, parameters))
        return circuit


def read_injections(path):
    """Injection vectors in FP32 bit patterns, one row per step."""
    steps = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "step":
                steps.append([])
            else:
                steps[-1].extend(int(word, 16) for word in fields)
    return np.array(steps, dtype=np.uint32)
