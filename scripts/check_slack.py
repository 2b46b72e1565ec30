#!/usr/bin/env python3
# =============================================================================
# check_slack.py
# Final-stage slack against the pending list
# =============================================================================
"""Hold the final stage's worst setup and hold slack at each corner to zero,
unless a row of the pending list names that miss with its figure."""

import argparse
import re
import sys

CHECKS = (("setup", "slow"), ("setup", "fast"), ("hold", "fast"), ("hold", "slow"))
SLACK_LINE = re.compile(r"^worst (setup|hold) slack, (slow|fast) +(-?\d+\.\d+) ps$")
TOTAL_LINE = re.compile(r"^total negative slack +-?\d+\.\d+ ps$")
ROW_FIGURE = re.compile(r"^(-\d+(?:\.\d+)?) ps(?:\s|[,;.]|$)")


# Row names of a layout's final stage: final-setup-slow and so on for the
# frozen design, eco-final-setup-slow for the ECN revision
def row_names(prefix):
    return {(check, corner): f"{prefix}-{check}-{corner}" for check, corner in CHECKS}


class ReadError(Exception):
    pass


def read_timing(text, source="timing report"):
    """Worst slack by (check, corner); every line must be one of the report's."""
    slacks = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or TOTAL_LINE.match(line):
            continue
        found = SLACK_LINE.match(line)
        if not found:
            raise ReadError(f"{source}:{number}: cannot read {line!r}")
        key = (found.group(1), found.group(2))
        if key in slacks:
            raise ReadError(f"{source}:{number}: {key[0]} slack at the {key[1]} corner given twice")
        slacks[key] = float(found.group(3))
    missing = [f"{check} at the {corner} corner" for check, corner in CHECKS if (check, corner) not in slacks]
    if missing:
        raise ReadError(f"{source} gives no worst slack for {', '.join(missing)}")
    return slacks


def read_pending(text, source="pending list", prefix="final"):
    """Figures of the final-stage timing rows; other rows are left alone."""
    figures = {}
    known = set(row_names(prefix).values())
    timing_key = re.compile(rf"^{re.escape(prefix)}-(setup|hold)")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or not timing_key.match(words[0]):
            continue
        key = words[0]
        if key not in known:
            raise ReadError(f"{source}:{number}: {key} is none of {', '.join(sorted(known))}")
        if key in figures:
            raise ReadError(f"{source}:{number}: {key} is listed twice")
        found = ROW_FIGURE.match(words[1].strip() if len(words) > 1 else "")
        if not found:
            raise ReadError(f"{source}:{number}: {key} does not begin with a negative slack in ps")
        figures[key] = float(found.group(1))
    return figures


def judge(slacks, figures, prefix="final"):
    """Lines of the verdict, and the misses among them."""
    lines, misses = [], []
    for (check, corner), key in row_names(prefix).items():
        slack = slacks[(check, corner)]
        listed = figures.get(key)
        line = f"{check:5s} {corner:4s} {slack:9.1f} ps"
        if slack >= 0 and listed is None:
            lines.append(f"{line}  met")
        elif slack >= 0:
            misses.append(f"{key} lists {listed:.1f} ps, but {check} at the {corner} corner is met ({slack:+.1f} ps): remove the row")
        elif listed is None:
            misses.append(f"{check} at the {corner} corner is {slack:.1f} ps, and no {key} row lists it")
        elif slack < listed:
            misses.append(f"{check} at the {corner} corner is {slack:.1f} ps, worse than the {listed:.1f} ps of {key}")
        else:
            lines.append(f"{line}  listed as {key} ({listed:.1f} ps)")
    return lines, misses


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="timing.txt of the final stage")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--rows", default="final", help="prefix of the pending rows (final, eco-final)")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.timing) as handle:
            slacks = read_timing(handle.read(), arguments.timing)
        with open(arguments.pending) as handle:
            figures = read_pending(handle.read(), arguments.pending, arguments.rows)
    except (OSError, ReadError) as error:
        print(f"SLACK FAIL: {error}")
        return 1

    lines, misses = judge(slacks, figures, arguments.rows)
    for line in lines:
        print(line)
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"slack check: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
