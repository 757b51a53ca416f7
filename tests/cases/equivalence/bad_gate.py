#!/usr/bin/env python3
import re
import sys

# a gate is swapped for its dual of the same size and Vt
DUALS = [("AND", "OR"), ("NAND", "NOR"), ("AO", "OA"), ("AOI", "OAI"), ("XOR", "XNOR"), ("INV", "BUF")]

INSTANCE = re.compile(r"(?P<master>[A-Za-z_][\w]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((?P<pins>.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def dual(master):
    match = re.match(r"([A-Z]+)(\d*x.*)$", master)
    if match is None:
        return None
    family, rest = match.groups()
    for first, second in DUALS:
        if family == first:
            return second + rest
        if family == second:
            return first + rest
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bad_gate.py NETLIST COPY REGISTER")
    source, target, register = sys.argv[1:]
    text = open(source).read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group("name").lstrip("\\")
        pins = dict(PIN.findall(match.group("pins")))
        instances[name] = (match, pins)
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    if register not in instances:
        sys.exit(f"bad_gate.py: no register {register} in {source}")

    # walk back through buffers to the first gate that has a dual
    net = instances[register][1]["D"]
    while True:
        if net not in drivers:
            sys.exit(f"bad_gate.py: no cell drives {net}")
        match, pins = instances[drivers[net]]
        master = match.group("master")
        if dual(master) and not master.startswith(("BUF", "INV")):
            break
        if "A" not in pins:
            sys.exit(f"bad_gate.py: {master} {drivers[net]} has no dual")
        net = pins["A"]

    replacement = dual(master)
    start, end = match.span("master")
    with open(target, "w") as output:
        output.write(text[:start] + replacement + text[end:])
    print(f"{drivers[pins['Y']]}: {master} -> {replacement}, before {register}")


if __name__ == "__main__":
    main()
