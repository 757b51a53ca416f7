#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    # the declarations stay as wires, so that the cells keep their nets
    body_start = start + len(kept)
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        name = re.escape(port)
        declaration = r"^(\s*)(?:input|output|inout)\b(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;[^\n]*\n"
        if re.search(r"^\s*wire\b[^;]*?\b" + name + r"\s*;", body, re.M):
            body, count = re.subn(declaration, "", body, flags=re.M)
        else:
            body, count = re.subn(declaration, lambda match: match.group(1) + "wire" + match.group(2) + port + ";\n", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: {count} declarations of {port} in {top}")
    text = text[:body_start] + body + text[body_end:]

    with open(target, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
