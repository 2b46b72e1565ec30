#!/usr/bin/env python3
# =============================================================================
# check_scan_chains.py
# Scan chain trace and shift testbench writer
# =============================================================================
"""Trace every scan chain of a stitched netlist and write its shift testbench."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import NetlistError, read_netlist  # noqa: E402

# Cells by kind
SCAN_FLOP  = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")
BUFFER     = re.compile(r"^(BUFx|HB\dxp|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER   = re.compile(r"^(INVx|CKINV)\w*_ASAP7_75t_\w+$")
LATCH      = re.compile(r"^D[HL]Lx\w+_ASAP7_75t_\w+$")

SHIFT_MARGIN = 64
PERIOD_NS    = 10.0


class ChainError(Exception):
    pass


def passage(cell):
    """Input pin, output pin, inversion and stage of a cell that a chain may cross."""
    if SCAN_FLOP.match(cell):
        return "SI", "QN", True, True
    if BUFFER.match(cell):
        return "A", "Y", False, False
    if INVERTER.match(cell):
        return "A", "Y", True, False
    if LATCH.match(cell):
        return "D", "Q", False, False
    return None


class Nets:
    """Net names joined through assign statements, with the pins on each."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.sinks = defaultdict(list)
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    self.sinks[self.find(net)].append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b


def trace_chain(nets, chain, scan_in, scan_outs, used):
    """Follow one chain; return its flip-flops in shift order and its parity."""
    target = nets.find(scan_outs[chain])
    out_of = {nets.find(net): index for index, net in enumerate(scan_outs)}
    net = nets.find(scan_in)
    inverted = False
    flops = []
    crossed = []

    while True:
        if net == target:
            return flops, inverted, crossed

        # Every way on from this net through cells that pass the chain
        ends = []
        stack = [(net, inverted, [])]
        seen = set()
        while stack:
            current, parity, through = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net and current in out_of:
                ends.append(("port", out_of[current], parity, through))
                continue
            for instance, pin in nets.sinks.get(current, []):
                crossing = passage(instance.cell)
                if crossing is None or pin != crossing[0]:
                    continue
                in_pin, out_pin, inverts, stage = crossing
                outputs = instance.pins.get(out_pin, [])
                if len(outputs) != 1:
                    raise ChainError(f"chain {chain}: {instance.name} ({instance.cell}) has no {out_pin} net")
                if stage:
                    ends.append(("flop", instance, parity, through))
                else:
                    stack.append((nets.find(outputs[0]), parity ^ inverts, through + [instance]))

        if not ends:
            raise ChainError(f"chain {chain}: ends at net {net} after {len(flops)} flip-flops, "
                             f"without reaching {scan_outs[chain]}")
        if len(ends) > 1:
            names = [end[1].name if end[0] == "flop" else scan_outs[end[1]] for end in ends]
            raise ChainError(f"chain {chain}: forks at net {net} after {len(flops)} flip-flops, "
                             f"to {', '.join(names[:4])}")

        kind, what, inverted, through = ends[0]
        crossed.extend(instance.cell for instance in through)
        if kind == "port":
            if what != chain:
                raise ChainError(f"chain {chain}: reaches {scan_outs[what]} instead of {scan_outs[chain]}")
            return flops, inverted, crossed
        if what.name in used:
            raise ChainError(f"chain {chain}: {what.name} is already on chain {used[what.name]}")
        used[what.name] = chain
        flops.append(what)
        inverted = not inverted
        net = nets.find(what.pins["QN"][0])


def read_expected(path):
    """Chain table of the flow: chain number, length and, optionally, inversion (0 or 1)."""
    expected = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) not in (2, 3) or not all(field.isdigit() for field in fields):
            raise ChainError(f"{path}:{number}: cannot read {line!r} (chain, length, inverted)")
        values = [int(field) for field in fields]
        expected[values[0]] = (values[1], bool(values[2]) if len(values) == 3 else None)
    return expected


def port_value(text):
    name, value = text.split("=", 1)
    return name, int(value, 0)


def write_testbench(path, module, chains, clocks, held, scan_in, scan_out):
    lengths = [len(chain["flops"]) for chain in chains]
    cycles = max(lengths) + SHIFT_MARGIN
    width = len(chains)
    lines = [
        "// " + "=" * 77,
        f"// {path.name}",
        "// Scan shift testbench written by check_scan_chains.py",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {width};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "  localparam bit INVERTED [CHAINS] = '{"
        + ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains) + "};",
        "",
    ]

    # Port signals
    for name, port in module.ports.items():
        range_text = f"[{port.msb}:{port.lsb}] " if port.vector else ""
        if port.direction == "input":
            value = held.get(name, 0)
            lines.append(f"  logic {range_text}{name} = {port.width}'d{value};")
        else:
            lines.append(f"  wire  {range_text}{name};")
    lines.append("")

    lines.append(f"  {module.name} dut (")
    connections = [f"    .{name} ({name})" for name in module.ports]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Clocks in phase, rising in the middle of each period
    lines.append("  // Clocks in phase, rising mid-period")
    lines.append("  initial begin")
    lines.append(f"    #({PERIOD_NS / 2});")
    lines.append("    forever begin")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #({PERIOD_NS / 2});")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      #({PERIOD_NS / 2});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    in_bits = ", ".join(reversed(scan_in))
    out_bits = ", ".join(reversed(scan_out))
    lines += [
        "  logic [CHAINS-1:0] pattern  [CYCLES];",
        "  logic [CHAINS-1:0] observed [CYCLES];",
        "  logic [15:0]       lfsr     [CHAINS];",
        "  int                failures = 0;",
        "",
        "  // One pseudo-random bit a cycle and chain. scan_in changes well",
        "  // before each rising edge, and scan_out is sampled just before it.",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) lfsr[c] = 16'hace1 ^ 16'(c * 16'h1d87);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        pattern[cycle][c] = lfsr[c][0];",
        "        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};",
        "      end",
        f"      {{{in_bits}}} = pattern[cycle];",
        f"      #({PERIOD_NS / 2 - 1.0});",
        f"      observed[cycle] = {{{out_bits}}};",
        "      #(1.0);",
        f"      #({PERIOD_NS / 2});",
        "    end",
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      int mismatches;",
        "      int found_length;",
        "      bit found_inverted;",
        "      mismatches = 0;",
        "      for (int cycle = LENGTH[c]; cycle < CYCLES; cycle++) begin",
        "        if (observed[cycle][c] !== (pattern[cycle - LENGTH[c]][c] ^ INVERTED[c])) mismatches++;",
        "      end",
        "      if (mismatches == 0) begin",
        "        $display(\"chain %0d: %0d flip-flops, %s, shifted\", c, LENGTH[c],",
        "                 INVERTED[c] ? \"inverted\" : \"not inverted\");",
        "        continue;",
        "      end",
        "      failures++;",
        "",
        "      // The shift that the chain shows, if any",
        "      found_length = -1;",
        "      for (int length = 0; length + SHIFT_WINDOW <= CYCLES && found_length < 0; length++) begin",
        "        for (int inverted = 0; inverted < 2; inverted++) begin",
        "          int wrong;",
        "          wrong = 0;",
        "          for (int cycle = CYCLES - SHIFT_WINDOW; cycle < CYCLES; cycle++) begin",
        "            if (cycle >= length &&",
        "                observed[cycle][c] !== (pattern[cycle - length][c] ^ inverted[0])) wrong++;",
        "          end",
        "          if (wrong == 0) begin",
        "            found_length = length;",
        "            found_inverted = inverted[0];",
        "            break;",
        "          end",
        "        end",
        "      end",
        "      if (found_length < 0)",
        "        $display(\"SCAN FAIL chain %0d: %0d of %0d cycles differ, and no shift of the pattern matches\",",
        "                 c, mismatches, CYCLES - LENGTH[c]);",
        "      else",
        "        $display(\"SCAN FAIL chain %0d: traced %0d flip-flops %s, simulated %0d %s\", c,",
        "                 LENGTH[c], INVERTED[c] ? \"inverted\" : \"not inverted\",",
        "                 found_length, found_inverted ? \"inverted\" : \"not inverted\");",
        "    end",
        "",
        "    $display(\"FIGURE scan_chains %0d\", CHAINS);",
        "    $display(\"FIGURE scan_shift_cycles %0d\", CYCLES);",
        "    if (failures == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL: %0d of %0d chains\", failures, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    lines.insert(lines.index(f"  localparam int CYCLES = {cycles};") + 1,
                 f"  localparam int SHIFT_WINDOW = {SHIFT_MARGIN // 2};")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched flat netlist")
    parser.add_argument("--top", help="top module (default: the last in the file)")
    parser.add_argument("--scan-in", default="scan_in", help="scan input port")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port")
    parser.add_argument("--chains", type=int, help="number of chains the port list must have")
    parser.add_argument("--clock", action="append", default=[], help="clock port, pulsed in shift")
    parser.add_argument("--hold", action="append", default=[], type=port_value,
                        help="input held during shift, as NAME=VALUE (others are held at 0)")
    parser.add_argument("--expect", help="chain table to compare: chain, length, inverted")
    parser.add_argument("--out", required=True, help="folder for the chain table and testbench")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        module = read_netlist(args.netlist, args.top)
        for name in [args.scan_in, args.scan_out] + args.clock + [name for name, _ in args.hold]:
            if name not in module.ports:
                raise ChainError(f"{module.name} has no port {name}")
        scan_ins = module.ports[args.scan_in].bits(args.scan_in)[::-1]
        scan_outs = module.ports[args.scan_out].bits(args.scan_out)[::-1]
        if len(scan_ins) != len(scan_outs):
            raise ChainError(f"{len(scan_ins)} scan inputs against {len(scan_outs)} scan outputs")
        if args.chains is not None and len(scan_ins) != args.chains:
            raise ChainError(f"{len(scan_ins)} scan ports where {args.chains} chains are required")

        nets = Nets(module)
        used = {}
        chains = []
        for index, scan_in in enumerate(scan_ins):
            flops, inverted, crossed = trace_chain(nets, index, scan_in, scan_outs, used)
            if not flops:
                raise ChainError(f"chain {index}: no flip-flop between {scan_in} and {scan_outs[index]}")
            chains.append({
                "chain": index,
                "flops": flops,
                "inverted": inverted,
                "buffers": sum(1 for cell in crossed if BUFFER.match(cell)),
                "inverters": sum(1 for cell in crossed if INVERTER.match(cell)),
                "latches": sum(1 for cell in crossed if LATCH.match(cell)),
            })

        scan_flops = [inst for inst in module.instances if SCAN_FLOP.match(inst.cell)]
        plain_flops = [inst for inst in module.instances if PLAIN_FLOP.match(inst.cell)]
        loose = [inst.name for inst in scan_flops if inst.name not in used]
        if loose:
            raise ChainError(f"{len(loose)} scan flip-flops are on no chain, for example {loose[0]}")

        problems = []
        if args.expect:
            expected = read_expected(args.expect)
            for chain in chains:
                want = expected.pop(chain["chain"], None)
                if want is None:
                    problems.append(f"chain {chain['chain']} is missing from {args.expect}")
                    continue
                length = len(chain["flops"])
                if want[0] != length:
                    problems.append(f"chain {chain['chain']}: {length} flip-flops traced, {want[0]} expected")
                if want[1] is not None and want[1] != chain["inverted"]:
                    traced = "inverted" if chain["inverted"] else "not inverted"
                    wanted = "inverted" if want[1] else "not inverted"
                    problems.append(f"chain {chain['chain']}: traced {traced}, expected {wanted}")
            for number in expected:
                problems.append(f"{args.expect} lists chain {number}, which the ports do not have")
    except (OSError, NetlistError, ChainError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    # Chain table
    lengths = [len(chain["flops"]) for chain in chains]
    table = ["chain  length  inverted  buffers  inverters  latches"]
    for chain in chains:
        table.append(f"{chain['chain']:>5}  {len(chain['flops']):>6}  {int(chain['inverted']):>8}  "
                     f"{chain['buffers']:>7}  {chain['inverters']:>9}  {chain['latches']:>7}")
    (out / "chains.txt").write_text("\n".join(table) + "\n")
    summary = {
        "chains": len(chains),
        "scan_flops": len(scan_flops),
        "plain_flops_off_chains": len(plain_flops),
        "longest": max(lengths),
        "shortest": min(lengths),
        "imbalance": round((max(lengths) - min(lengths)) / max(lengths), 4),
    }
    (out / "chains.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(table))
    print(f"scan flip-flops {len(scan_flops)}, all on chains; plain flip-flops off chains {len(plain_flops)}")
    print(f"longest {max(lengths)}, shortest {min(lengths)}, "
          f"spread {100.0 * summary['imbalance']:.1f}% of the longest")

    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        return 1

    held = dict(args.hold)
    write_testbench(out / "scan_shift_tb.sv", module, chains, args.clock, held, scan_ins, scan_outs)
    print(f"testbench {out / 'scan_shift_tb.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
