#!/usr/bin/env python3
# =============================================================================
# check_drc.py
# Router violation count of routed layouts
# =============================================================================
"""Count the violations in the router's DRC reports and fail on any."""

import argparse
import re
import sys
from collections import Counter

TYPE_LINE = re.compile(r"^violation type: (\S.*)$")
SOURCES_LINE = re.compile(r"^\s+srcs:( \S+)*\s*$")
POINT = r"\(\s*-?[\d.]+,\s*-?[\d.]+\s*\)"
BOX_LINE = re.compile(rf"^\s+bbox = {POINT} - {POINT} on Layer (\S+)$")


class ReadError(Exception):
    pass


def read_report(text, source="report"):
    """Violations by (type, layer). An empty report holds none."""
    counts = Counter()
    kind = None
    expect = "type"
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if expect == "type":
            found = TYPE_LINE.match(line)
            if found:
                kind = found.group(1).strip()
                expect = "sources"
                continue
        elif expect == "sources":
            if SOURCES_LINE.match(line):
                expect = "box"
                continue
        else:
            found = BOX_LINE.match(line)
            if found:
                counts[(kind, found.group(1))] += 1
                expect = "type"
                continue
        raise ReadError(f"{source}:{number}: cannot read {line.strip()!r}")
    if expect != "type":
        raise ReadError(f"{source} ends inside the violation of type {kind}")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="DRC reports of the router or of a check after it")
    arguments = parser.parse_args(argv)

    failed = False
    for path in arguments.reports:
        try:
            with open(path) as handle:
                counts = read_report(handle.read(), path)
        except (OSError, ReadError) as error:
            print(f"DRC FAIL: {error}")
            failed = True
            continue
        total = sum(counts.values())
        print(f"{path}: {total} violations")
        for (kind, layer), count in sorted(counts.items()):
            print(f"  {kind:24s} {layer:6s} {count:6d}")
        failed = failed or total > 0
    print(f"router DRC check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
