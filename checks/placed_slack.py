#!/usr/bin/env python3
import re
import sys


def worst(report, kind):
    pattern = re.compile(r"^worst slack %s\s+(-?[0-9.]+)\s*$" % kind)
    values = [float(m.group(1)) for m in map(pattern.match, open(report)) if m]
    if not values:
        raise SystemExit("FAIL %s: no 'worst slack %s' line in %s" % (report, kind, report))
    return values[-1]


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: placed_slack.py LEVEL REPORT PENDING setup|setup,hold")
    level, report, pending, wanted = sys.argv[1:]
    listed = pending_keys(pending)
    failed = False
    kinds = {"setup": "max", "hold": "min"}
    for name in wanted.split(","):
        kind = kinds[name]
        slack = worst(report, kind)
        key = "%s_placed_%s" % (level, name)
        if slack >= 0:
            print("PASS %s %s slack %.1f ps" % (level, name, slack))
        elif key in listed:
            print("OPEN %s %s slack %.1f ps, listed as %s" % (level, name, slack, key))
        else:
            print("FAIL %s %s slack %.1f ps, and %s is not listed in %s" % (level, name, slack, key, pending))
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
