#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift testbench for the scan chains of a netlist
# ============================================================================
"""Write a testbench that shifts a random pattern through every scan chain
and checks that no queue macro is clocked meanwhile."""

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


def read_instances(paths):
    """Instances of every module in the netlists, as (module, name) lists."""
    modules = {}
    body = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+([\w$]+)", line)
                if match:
                    body = modules.setdefault(match.group(1), [])
                    continue
                if re.match(r"^\s*endmodule\b", line):
                    body = None
                    continue
                if body is None:
                    continue
                match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
                if match and match.group(1) not in ("module", "assign", "input", "output", "inout", "wire"):
                    body.append(match.groups())
    return modules


def find_macros(modules, top, macro, prefix="dut"):
    """Hierarchical paths of every instance of the macro module below top."""
    paths = []
    for module, name in modules.get(top, []):
        # An escaped name must end in a space before the next dot
        path = f"{prefix}.{name} " if name.startswith("\\") else f"{prefix}.{name}"
        if module == macro:
            paths.append(path)
        elif module in modules:
            paths += find_macros(modules, module, macro, path)
    return paths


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


def write_bench(out, top, ports, chains, clocks, held_high, macros):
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
    ]

    # Macro words, enables and read data
    if macros:
        lines += [
            f"  localparam int MACROS = {len(macros)};",
            "  logic [63:0] words [MACROS][128];",
            "  logic [63:0] read_before [MACROS];",
            "  int unsigned read_clocks [MACROS];",
            "  int unsigned write_clocks [MACROS];",
            "  int unsigned changed [MACROS];",
            "  int unsigned macros_failed = 0;",
            "",
        ]

    lines += [
        "  // Every stage drives QN, so a chain of odd length inverts.",
        "  initial begin",
        "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = $urandom_range(0, 1);",
    ]

    # The words are written straight into the models before the first edge.
    # Writing them through the ports would need the whole functional path.
    for position, path in enumerate(macros):
        lines += [
            "    for (int address = 0; address < 128; address++) begin",
            f"      words[{position}][address] = {{$urandom, $urandom}};",
            f"      {path}.memory[address] = words[{position}][address];",
            "    end",
            f"    read_before[{position}] = {path}.rdata_out;",
        ]

    lines += [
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

    # The macro clocks are sampled in the high phase of the shift clock, when
    # an open gate would pass it.
    if macros:
        lines += [
            "      @(posedge shift_clk);",
            f"      #{SHIFT_HALF_PERIOD_NS / 2};",
        ]
    for position, path in enumerate(macros):
        for pin, count in (("rclk", "read_clocks"), ("wclk", "write_clocks")):
            lines += [
                f"      if ({path}.{pin} !== 1'b0) begin",
                f"        if ({count}[{position}] == 0)",
                f"          $display(\"scan_shift: macro %0d, cycle %0d: {pin} is %b\", {position}, cycle, "
                f"{path}.{pin});",
                f"        {count}[{position}]++;",
                "      end",
            ]
    lines += [
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %0d, %0d stages, %0d of %0d bits wrong\",",
        "               number[chain], length[chain], errors[chain], CYCLES - length[chain]);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
    ]

    # Contents and read data after the shift
    for position, path in enumerate(macros):
        lines += [
            "    for (int address = 0; address < 128; address++)",
            f"      if ({path}.memory[address] !== words[{position}][address]) begin",
            f"        if (changed[{position}] == 0)",
            f"          $display(\"scan_shift: macro %0d, word %0d: %h, preset %h\", {position}, address, "
            f"{path}.memory[address], words[{position}][address]);",
            f"        changed[{position}]++;",
            "      end",
            f"    $display(\"scan_shift: macro %0d (%s): rclk high in %0d and wclk in %0d of %0d cycles, "
            f"%0d of 128 words changed, read data %s\",",
            f"             {position}, \"{path.replace(chr(92), chr(92) * 2).strip()}\", read_clocks[{position}], "
            f"write_clocks[{position}], CYCLES, changed[{position}],",
            f"             {path}.rdata_out === read_before[{position}] ? \"held\" : \"changed\");",
            f"    if (read_clocks[{position}] != 0 || write_clocks[{position}] != 0 || changed[{position}] != 0 ||",
            f"        {path}.rdata_out !== read_before[{position}])",
            "      macros_failed++;",
        ]

    lines += [
        "    if (failed != 0)",
        f"      $error(\"scan_shift: {top}: %0d of %0d chains failed\", failed, CHAINS);",
        "    else",
        f"      $display(\"scan_shift: {top}: all %0d chains shift\", CHAINS);",
    ]
    if macros:
        lines += [
            "    if (macros_failed != 0)",
            f"      $error(\"scan_shift: {top}: %0d of %0d macros clocked or changed\", macros_failed, MACROS);",
            "    else",
            f"      $display(\"scan_shift: {top}: all %0d macros idle and kept\", MACROS);",
        ]
    else:
        lines.append(f"    $display(\"scan_shift: {top}: all 0 macros idle and kept\");")
    lines += [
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
    parser.add_argument("--netlist", required=True, nargs="+",
                        help="the top's netlist first, then those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=["scan_en", "test_mode"],
                        help="inputs held at 1 during shift")
    parser.add_argument("--macro", required=True, help="module name of the queue macro model")
    parser.add_argument("--macros", type=int, required=True, help="instances of it expected below the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist[0], args.top)
    chains = read_chains(args.chains)
    macros = find_macros(read_instances(args.netlist), args.top, args.macro)
    if len(macros) != args.macros:
        raise ValueError(f"{args.top}: {len(macros)} instances of {args.macro}, expected {args.macros}")
    write_bench(args.out, args.top, ports, chains, args.clock, set(args.high), macros)
    print(f"scan_shift: {args.top}: {len(chains)} chains, longest {max(c['length'] for c in chains)} stages")
    for position, path in enumerate(macros):
        print(f"scan_shift: macro {position}: {path.strip()}")
    if macros:
        print(f"scan_shift: {args.top}: {len(macros)} macros preset by direct writes into their models, "
              "not by functional writes")
        print(f"scan_shift: {args.top}: read data compared with its unknown value before the shift, "
              "since no read comes before it")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as fault:
        print(f"scan_shift: {fault}", file=sys.stderr)
        sys.exit(1)
