#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift testbench for the scan chains of a netlist
# ============================================================================
"""Write a testbench that shifts a random pattern through every scan chain."""

import argparse
import re
import sys

SHIFT_HALF_PERIOD_NS = 5.0
PATTERN_BITS = 256


def read_ports(path, top):
    """Directions and widths of the top module's ports, in netlist order."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
    if not ports:
        raise ValueError(f"no ports of module {top} in {path}")
    return ports


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[0] == "chain":
                scan_in = re.match(r"^(\w+)\[(\d+)\]$", words[2])
                scan_out = re.match(r"^(\w+)\[(\d+)\]$", words[3])
                if not scan_in or not scan_out:
                    raise ValueError(f"chain {words[1]}: ports {words[2]} and {words[3]} are not bus bits")
                chains.append({"index": int(words[1]), "in": scan_in.groups(), "out": scan_out.groups(),
                               "length": int(words[4])})
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def write_bench(out, top, ports, chains, clocks, held_high):
    names = {name for _, name, _ in ports}
    for clock in clocks:
        if clock not in names:
            raise ValueError(f"{top} has no clock input {clock}")
    for chain in chains:
        for port, _ in (chain["in"], chain["out"]):
            if port not in names:
                raise ValueError(f"{top} has no port {port} for chain {chain['index']}")

    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_BITS
    scan_inputs = {chain["in"][0] for chain in chains}

    lines = [
        "// Written by scripts/scan_shift.py from the netlist and its chain list.",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic shift_clk = 1'b0;",
        f"  always #{SHIFT_HALF_PERIOD_NS} shift_clk = ~shift_clk;",
        "",
    ]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name in scan_inputs:
            lines.append(f"  logic {vector}{name} = '0;")
        elif direction != "input":
            lines.append(f"  wire  {vector}{name};")

    connections = []
    for direction, name, width in ports:
        if direction != "input" or name in scan_inputs:
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(shift_clk)")
        elif name in held_high:
            connections.append(f"    .{name}({width}'b{'1' * width})")
        else:
            connections.append(f"    .{name}({width}'b0)")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    count = len(chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  int number [CHAINS] = '{{{', '.join(str(chain['index']) for chain in chains)}}};",
        "  bit pattern [CHAINS][CYCLES];",
        "  int unsigned errors [CHAINS];",
        "  int unsigned failed = 0;",
        "",
        "  // Every stage drives QN, so a chain of odd length inverts.",
        "  initial begin",
        "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom_range(0, 1);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clk);",
    ]
    for position, chain in enumerate(chains):
        out_port, out_bit = chain["out"]
        in_port, in_bit = chain["in"]
        lines += [
            f"      if (cycle >= length[{position}] &&",
            f"          {out_port}[{out_bit}] !== (pattern[{position}][cycle - length[{position}]] ^ length[{position}][0])) begin",
            f"        if (errors[{position}] == 0)",
            f"          $display(\"scan_shift: chain %0d, cycle %0d: {out_port}[{out_bit}] is %b\", "
            f"number[{position}], cycle, {out_port}[{out_bit}]);",
            f"        errors[{position}]++;",
            "      end",
            f"      {in_port}[{in_bit}] = pattern[{position}][cycle];",
        ]
    lines += [
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %0d, %0d stages, %0d of %0d bits wrong\",",
        "               number[chain], length[chain], errors[chain], CYCLES - length[chain]);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
        "    if (failed != 0)",
        f"      $error(\"scan_shift: {top}: %0d of %0d chains failed\", failed, CHAINS);",
        "    else",
        f"      $display(\"scan_shift: {top}: all %0d chains shift\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=["scan_en", "test_mode"],
                        help="inputs held at 1 during shift")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    write_bench(args.out, args.top, ports, chains, args.clock, set(args.high))
    print(f"scan_shift: {args.top}: {len(chains)} chains, longest {max(c['length'] for c in chains)} stages")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"scan_shift: {fault}", file=sys.stderr)
        sys.exit(1)
