#!/usr/bin/env python3
# =============================================================================
# check_clock_slew.py
# Clock-tree slew against the clock-path limits
# =============================================================================
"""Measure the slew at every clock-tree pin against set_max_transition -clock_path.

Every mode must carry such a limit; a mode without one fails. The tree is walked
from each clock's source through buffers, inverters and clock gates; every pin
on it is read, the leaf clock pins included. A limit given with -rise or
-fall alone is held against the larger of the two slews.
"""

import argparse
import re
import shlex
import subprocess
import sys
from glob import glob
from pathlib import Path

PASSING = {
    r"^(BUFx|HB\dxp|INVx|CKINV)\w*_ASAP7_75t_\w+$": ("A", "Y"),
    r"^ICGx\w+_ASAP7_75t_\w+$": ("CLK", "GCLK"),
}

WALK = r"""
proc net_of {object} {
  set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $object] NULL]
  if {[llength $net] == 0} {
    set net [get_nets -quiet [get_full_name $object]]
  }
  return $net
}

proc report_pin {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts "SLEW [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [join $clocks ,]"
}

set passing {PASSING}
set seen [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [net_of $source]
    if {[llength $net] == 0} {
      puts "NO NET [get_full_name $source]"
    }
    lappend queue {*}$net
  }
}

set index 0
while {$index < [llength $queue]} {
  set net [lindex $queue $index]
  incr index
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    report_pin $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    foreach {pattern pins} $passing {
      if {![regexp $pattern $reference] || $port ne [lindex $pins 0]} continue
      foreach output [get_pins -quiet -of_objects $cell -filter "lib_pin_name==[lindex $pins 1]"] {
        set output_name [get_full_name $output]
        if {[dict exists $seen $output_name]} continue
        dict set seen $output_name 1
        report_pin $output
        lappend queue {*}[net_of $output]
      }
    }
  }
}
puts "WALK DONE [dict size $seen]"
"""


class SlewError(Exception):
    pass


# -----------------------------------------------------------------------------
# Limits in the constraints
# -----------------------------------------------------------------------------
def commands(path):
    """Commands of an SDC file with their first line, continuations joined."""
    pending, start = "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield start, pending + stripped
        pending = ""
    if pending:
        raise SlewError(f"{path}: the last command ends with a continuation")


def clock_path_limits(path):
    """Limit of each clock (None for all clocks) from set_max_transition -clock_path."""
    limits = []
    for number, command in commands(path):
        if not re.match(r"set_max_transition\b", command):
            continue
        body = re.sub(r"\s+#.*$", "", command)
        objects = re.search(r"\[(.*)\]\s*$", body)
        head = body[:objects.start()] if objects else body
        words = shlex.split(head)
        if "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 1 or not re.fullmatch(r"\d+(\.\d*)?", values[0]) or objects is None:
            raise SlewError(f"{path}:{number}: cannot read {command!r}")
        query = objects.group(1).strip()
        if re.fullmatch(r"all_clocks", query):
            clocks = [None]
        else:
            found = re.fullmatch(r"get_clocks\s+(.+)", query)
            if not found:
                raise SlewError(f"{path}:{number}: cannot read the clocks of {command!r}")
            clocks = shlex.split(found.group(1).replace("{", " ").replace("}", " "))
        for clock in clocks:
            limits.append((clock, float(values[0]), f"{path}:{number}"))
    return limits


# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------
def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def measure(args, corner, libraries, spef, sdc, work):
    passing = " ".join(f"{{{pattern}}} {{{pins[0]} {pins[1]}}}" for pattern, pins in PASSING.items())
    lines = [f"foreach library {tcl_list(libraries)} {{ read_liberty $library }}",
             f"read_verilog {{{args.netlist}}}",
             f"link_design {args.top}"]
    if spef:
        lines.append(f"read_spef {{{spef}}}")
    lines.append(f"read_sdc {{{sdc}}}")
    lines.append(WALK.replace("{PASSING}", "{" + passing + "}"))
    lines.append("exit")
    script = work / f"slew_{corner}_{Path(sdc).stem}.tcl"
    script.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=args.seconds)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SlewError(f"timing analysis of {corner} with {sdc} did not finish: {error}")
    log = work / f"{script.stem}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "WALK DONE" not in result.stdout:
        raise SlewError(f"timing analysis of {corner} with {sdc} failed (log {log})")
    pins = []
    for line in result.stdout.splitlines():
        if line.startswith("NO NET "):
            raise SlewError(f"clock source {line[7:]} drives no net ({log})")
        if line.startswith("SLEW "):
            words = line.split()
            if len(words) not in (4, 5):
                raise SlewError(f"cannot read {line!r} in {log}")
            clocks = words[4].split(",") if len(words) == 5 else []
            pins.append((words[1], max(float(words[2]), float(words[3])), clocks))
    if not pins:
        raise SlewError(f"no clock-tree pin found in {corner} with {sdc} ({log})")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--top", default="reasm")
    parser.add_argument("--corner", action="append", default=[],
                        help="NAME=SPEF of a corner (NAME=none for no parasitics)")
    parser.add_argument("--liberty", action="append", default=[],
                        help="NAME=PATTERN, the Liberty files of a corner")
    parser.add_argument("--sta", default="sta", help="static timing analysis command")
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("--out", default="build/checks/clock_slew", help="folder for scripts and logs")
    args = parser.parse_args()

    try:
        limits = {sdc: clock_path_limits(sdc) for sdc in args.sdc}
    except (OSError, SlewError) as error:
        print(f"CLOCK SLEW FAIL: {error}")
        return 1
    unlimited_modes = [sdc for sdc, found in limits.items() if not found]
    if unlimited_modes:
        print("CLOCK SLEW FAIL: no clock-path slew limit (set_max_transition -clock_path) in "
              + ", ".join(unlimited_modes))
        return 1

    failures = 0
    try:
        if not args.netlist or not Path(args.netlist).is_file():
            raise SlewError(f"the constraints limit clock-path slew, and the final netlist {args.netlist} is missing")
        if not args.corner:
            raise SlewError("no corner given")
        work = Path(args.out)
        work.mkdir(parents=True, exist_ok=True)
        for entry in args.corner:
            corner, _, spef = entry.partition("=")
            spef = None if spef == "none" else spef
            if spef is not None and not Path(spef).is_file():
                raise SlewError(f"parasitics {spef} of corner {corner} are missing")
            libraries = []
            for pattern in args.liberty:
                name, _, files = pattern.partition("=")
                if name == corner:
                    found = sorted(glob(files))
                    if not found:
                        raise SlewError(f"no Liberty file matches {files}")
                    libraries += found
            if not libraries:
                raise SlewError(f"corner {corner} has no Liberty file")

            for sdc, mode_limits in limits.items():
                by_clock = {}
                for clock, value, _ in mode_limits:
                    by_clock[clock] = min(value, by_clock.get(clock, value))
                pins = measure(args, corner, libraries, spef, sdc, work)
                worst, worst_pin, over, unlimited = None, None, [], 0
                for pin, slew, clocks in pins:
                    applying = [by_clock[c] for c in clocks if c in by_clock]
                    if None in by_clock:
                        applying.append(by_clock[None])
                    if not applying:
                        unlimited += 1
                        continue
                    limit = min(applying)
                    if worst is None or slew - limit > worst:
                        worst, worst_pin = slew - limit, pin
                    if slew > limit:
                        over.append((slew - limit, pin, slew, limit))
                mode = Path(sdc).stem
                if worst is None:
                    print(f"{corner:<6} {mode:<12} {len(pins):>7} clock-tree pins, none of them limited")
                else:
                    print(f"{corner:<6} {mode:<12} {len(pins):>7} clock-tree pins, "
                          f"worst margin {-worst:.1f} ps at {worst_pin}")
                if unlimited:
                    print(f"note: {unlimited} of them carry no limited clock in {mode}")
                for excess, pin, slew, limit in sorted(over, reverse=True)[:10]:
                    print(f"CLOCK SLEW FAIL {corner} {mode}: {pin} slew {slew:.1f} ps, limit {limit:g} ps")
                failures += len(over)
    except (OSError, SlewError) as error:
        print(f"CLOCK SLEW FAIL: {error}")
        return 1

    if failures:
        print(f"CLOCK SLEW FAIL: {failures} pins over their limit")
        return 1
    print("CLOCK SLEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
