#!/usr/bin/env python3
"""Setup slack at SS by register group, from sign-off's timing tables.

    reserve.py A0_TABLE [B0_TABLE]

Each table is the sta.tsv of a sign-off run's func/SS timing. The groups are
the register and macro groups whose paths the B0 forward lengthens; each row
gives the group's worst setup slack in A0 and, with a B0 table, in B0 and
the loss. A group of A0 under the plan's 100 ps reserve is marked. The tool
changes nothing and judges nothing: it is a reading for the run records.
"""
import fnmatch
import sys

RESERVE_PS = 100.0

# groups of endpoints, as sign-off names their pins, in the plan's terms
GROUPS = [
    ("lock buffer clock gates", "u_lock_buffer.g_entry*.u_gate.u_icg/ENA"),
    ("lock buffer registers", "u_lock_buffer.*/D"),
    ("tag write buffer clock gates", "u_tags.g_buffer*.u_gate.u_icg/ENA"),
    ("tag write buffer valid", "u_tags.buffer_valid*/D"),
    ("tag bypass", "u_tags.bypass_*/D"),
    ("tag macros", "u_tags.g_way*.u_tag.u_macro/*"),
    ("output queue", "u_pipe.queue[[]*/D"),
    ("output queue count", "u_pipe.queue_count*/D"),
    ("output queue credits", "u_pipe.credits*/D"),
    ("grant table", "u_pipe.table_*/D"),
    ("register T", "u_pipe.t_*/D"),
    ("stage M", "u_pipe.m_*/D"),
    ("vacate and pass flags", "u_pipe.*_vacate*/D"),
]


def read(path):
    """Worst setup slack in ps of each endpoint pin."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                if len(fields) < 6:
                    sys.exit(f"{path}: unparsed slack row: {line.strip()}")
                slack = float(fields[4]) * 1000.0
                pin = fields[5]
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"{path}: no setup slack rows")
    return slacks


def worst(slacks, pattern):
    values = [value for pin, value in slacks.items() if fnmatch.fnmatchcase(pin, pattern)]
    return (min(values), len(values)) if values else (None, 0)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    a0 = read(sys.argv[1])
    b0 = read(sys.argv[2]) if len(sys.argv) == 3 else None
    print(f"{'group':32s} {'ends':>5s} {'A0 ps':>8s}" + (f" {'B0 ps':>8s} {'loss':>7s}" if b0 else ""))
    short = 0
    for name, pattern in GROUPS:
        a0_worst, count = worst(a0, pattern)
        if a0_worst is None:
            sys.exit(f"no endpoint of group {name} ({pattern}) in {sys.argv[1]}")
        mark = " under reserve" if a0_worst < RESERVE_PS else ""
        short += bool(mark)
        row = f"{name:32s} {count:5d} {a0_worst:8.1f}"
        if b0:
            b0_worst, _ = worst(b0, pattern)
            row += f" {b0_worst:8.1f} {a0_worst - b0_worst:7.1f}"
        print(row + mark)
    print(f"{short} of {len(GROUPS)} groups under the {RESERVE_PS:.0f} ps reserve in A0")


if __name__ == "__main__":
    main()
