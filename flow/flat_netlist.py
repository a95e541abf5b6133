import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.MULTILINE)


def fail(message):
    print(f"flat_netlist: {message}")
    sys.exit(1)


def modules(path, text):
    names = MODULE.findall(text)
    if text.count("endmodule") != len(names):
        fail(f"{path}: {len(names)} module headers against {text.count('endmodule')} endmodule lines")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = open(arguments.top).read()
    partition = open(arguments.partition).read()
    top_modules = modules(arguments.top, top)
    partition_modules = modules(arguments.partition, partition)
    if partition_modules != [arguments.name]:
        fail(f"{arguments.partition} defines {partition_modules}, not {arguments.name} alone")
    if len(top_modules) != 1 or arguments.name in top_modules:
        fail(f"{arguments.top} defines {top_modules}, not the top alone")
    instances = re.findall(rf"^\s*{re.escape(arguments.name)}\s+(\S+)\s*\(", top, re.MULTILINE)
    if len(instances) != arguments.instances:
        fail(f"{arguments.top} has {len(instances)} instances of {arguments.name}, not {arguments.instances}")

    with open(arguments.out, "w") as out:
        out.write(partition)
        if not partition.endswith("\n"):
            out.write("\n")
        out.write(top)
    print(f"wrote {arguments.out}: {arguments.name} once, then {top_modules[0]} with {', '.join(instances)}")


if __name__ == "__main__":
    main()
