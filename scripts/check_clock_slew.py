#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py
# Clock-path slew limits of the constraints
# =============================================================================
"""Find the clock-path slew limits (set_max_transition -clock_path) of each mode.

Without a limit the check is skipped. The slew measurement on the final
layout is not written yet, so a limit found here fails the check.
"""

import argparse
import shlex
import sys
from pathlib import Path


class ConstraintError(Exception):
    pass


def commands(path):
    """Commands of an SDC file, continuation lines joined and comments removed."""
    text = Path(path).read_text()
    joined = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not pending and stripped.startswith("#"):
            continue
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        joined.append((start, pending + stripped))
        pending = ""
    if pending:
        raise ConstraintError(f"{path}: the last command ends with a continuation")
    for number, line in joined:
        if not line:
            continue
        for part in split_commands(line):
            yield number, part


def split_commands(line):
    """Split on semicolons outside brackets and braces; drop trailing comments."""
    parts, depth, current = [], 0, ""
    for index, char in enumerate(line):
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if depth == 0 and char == ";":
            parts.append(current)
            current = ""
            continue
        if depth == 0 and char == "#" and current.strip() == "":
            break
        current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    args = parser.parse_args()

    limits = []
    try:
        for sdc in args.sdc:
            for number, command in commands(sdc):
                if not command.startswith("set_max_transition"):
                    continue
                try:
                    words = shlex.split(command.replace("[", " [ ").replace("]", " ] "))
                except ValueError as error:
                    raise ConstraintError(f"{sdc}:{number}: cannot read {command!r}: {error}")
                if "-clock_path" in words:
                    limits.append(f"{sdc}:{number}: {command}")
    except (OSError, ConstraintError) as error:
        print(f"CLOCK SLEW FAIL: {error}")
        return 1

    if not limits:
        print("CLOCK SLEW SKIPPED: no clock-path slew limit (set_max_transition -clock_path) in "
              + ", ".join(args.sdc))
        return 0
    for limit in limits:
        print(f"clock-path slew limit at {limit}")
    print("CLOCK SLEW FAIL: the constraints limit clock-path slew, and its measurement on the final "
          "layout is not written")
    return 1


if __name__ == "__main__":
    sys.exit(main())
