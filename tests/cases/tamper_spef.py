#!/usr/bin/env python3
import argparse
import re
import sys


def sections(lines):
    """The header, then each *D_NET section up to its *END, then the rest."""
    block = []
    for line in lines:
        if line.startswith("*D_NET") and block:
            yield block
            block = []
        block.append(line)
        if line.startswith("*END"):
            yield block
            block = []
    if block:
        yield block


def loads(block):
    connections = 0
    inside = False
    for line in block:
        if line.startswith("*CONN"):
            inside = True
        elif line.startswith("*CAP") or line.startswith("*RES"):
            inside = False
        elif inside and line.startswith("*I") and line.split()[2] == "I":
            connections += 1
    return connections


def pins(block, names):
    """The instance:pin names in a net's *CONN, with the name map undone."""
    found = set()
    inside = False
    for line in block:
        if line.startswith("*CONN"):
            inside = True
        elif line.startswith("*CAP") or line.startswith("*RES"):
            inside = False
        elif inside and line.startswith("*I"):
            instance, _, pin = line.split()[1].rpartition(":")
            found.add(f"{names.get(instance, instance)}:{pin}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop-net", action="store_true", help="leave out the first net with a load")
    action.add_argument("--slow-net", metavar="PIN", help="multiply the resistance of the net on PIN (instance:pin)")
    parser.add_argument("--factor", type=float, default=100.0)
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()

    # NAME MAP
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif re.match(r"\*[A-Z]", line):
            if inside or line.startswith("*D_NET"):
                break
        elif inside and (match := re.match(r"(\*\d+)\s+(\S+)", line)):
            names[match.group(1)] = match.group(2)

    done = None
    scaled = 0
    with open(arguments.target, "w") as target:
        for block in sections(lines):
            if not block[0].startswith("*D_NET"):
                target.writelines(block)
                continue
            net = block[0].split()[1]
            name = names.get(net, net)
            if arguments.drop_net and done is None and loads(block):
                done = name
                continue
            if arguments.slow_net and arguments.slow_net in pins(block, names):
                inside = False
                for index, line in enumerate(block):
                    if line.startswith("*RES"):
                        inside = True
                    elif line.startswith("*"):
                        inside = False
                    elif inside and line.strip():
                        fields = line.split()
                        fields[3] = f"{float(fields[3]) * arguments.factor:.6g}"
                        block[index] = " ".join(fields) + "\n"
                scaled += 1
            target.writelines(block)

    if arguments.drop_net:
        if done is None:
            sys.exit("no net with a load to leave out")
        print(f"left out net {done}")
    else:
        if not scaled:
            sys.exit(f"no net on {arguments.slow_net}")
        print(f"scaled the resistance of the net on {arguments.slow_net} by {arguments.factor}")


if __name__ == "__main__":
    main()
