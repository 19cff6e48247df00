#!/usr/bin/env python3
"""Write a testbench that shifts random bits through every scan chain of a netlist.

The chains come from the stitch report. Each SDFH flop has only an inverting output, so a
chain of L flops gives back its input L cycles later, inverted when L is odd. With
--break, a copy of the netlist is written in which one flop in the middle of the first
chain takes a constant on its scan input, for the check of the testbench itself.
"""

import argparse
import re
import sys

CLOCK_GATE_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        scan_in, scan_out, clock, length = words[:4]
        flops = [name.strip("{}").replace("\\", "") for name in words[4:]]
        if len(flops) != int(length):
            sys.exit(f"scan_sim: {scan_in} lists {len(flops)} flops, not {length}")
        chains.append({"in": scan_in, "out": scan_out, "clock": clock, "flops": flops})
    if not chains:
        sys.exit(f"scan_sim: no chains in {path}")
    return chains


def read_ports(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if header is None:
        sys.exit(f"scan_sim: no module {top}")
    end = text.index("endmodule", header.start())
    body = text[header.start():end]
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports


def bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if match is None:
        return port, None
    return match.group(1), int(match.group(2))


def write_testbench(path, top, ports, chains, clocks, extra_cycles, seed):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + extra_cycles
    lines = [
        "`timescale 1ns/1ps",
        "module scan_tb;",
    ]
    for name, (direction, size) in sorted(ports.items()):
        declaration = f"[{size - 1}:0] " if size > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {declaration}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += [f"  {top} dut (\n{connections}\n  );", ""]

    lines += [
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  int lengths [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "  bit sent [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int failures;",
        "  bit expected;",
        "",
    ]

    # every other input rests at 0, the shift controls are held and the clocks run at 100 MHz
    lines.append("  initial begin")
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        value = "'1" if name in ("scan_en", "test_mode", "rst_core_n", "rst_fabric_n") else "'0"
        lines.append(f"    {name} = {value};")
    for clock in clocks:
        lines.append(f"    {clock} = 0;")
    lines.append("  end")
    for clock in clocks:
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")

    clock = clocks[0]
    lines += [
        "  initial begin",
        f"    process::self().srandom({seed});",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(negedge {clock});",
    ]
    for index, chain in enumerate(chains):
        name, position = bit(chain["in"])
        target = f"{name}[{position}]" if position is not None else name
        lines += [
            f"      sent[{index}][cycle] = $urandom_range(0, 1);",
            f"      {target} = sent[{index}][cycle];",
        ]
    for index, chain in enumerate(chains):
        name, position = bit(chain["out"])
        source = f"{name}[{position}]" if position is not None else name
        lines += [
            f"      if (cycle >= lengths[{index}]) begin",
            f"        expected = sent[{index}][cycle - lengths[{index}]] ^ lengths[{index}][0];",
            f"        compared[{index}]++;",
            f"        if ({source} !== expected) wrong[{index}]++;",
            "      end",
        ]
    lines += ["    end", ""]
    for index, chain in enumerate(chains):
        lines += [
            f"    $display(\"scan chain {index} ({chain['in']} to {chain['out']}): %0d flops, %0d bits "
            f"compared, %0d wrong\", lengths[{index}], compared[{index}], wrong[{index}]);",
            f"    if (wrong[{index}] != 0 || compared[{index}] == 0) failures++;",
        ]
    lines += [
        "    if (failures != 0)",
        "      $error(\"scan shift: %0d of %0d chains failed\", failures, CHAINS);",
        "    else",
        "      $display(\"scan shift: all %0d chains passed\", CHAINS);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def break_chain(text, chain):
    flop = chain["flops"][len(chain["flops"]) // 2]
    pattern = re.compile(r"(\\" + re.escape(flop) + r"\s+\(.*?\.SI\()([^)]*)(\))", re.S)
    broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"scan_sim: no scan input of {flop} in the netlist")
    print(f"scan_sim: {flop} takes a constant on its scan input")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", help="file for the clock gate models that Liberty leaves out")
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", help="write a netlist with the first chain cut")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = read_chains(args.chains)
    ports = read_ports(text, args.top)
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if bit(port)[0] not in ports:
                sys.exit(f"scan_sim: the netlist has no port {port}")
    write_testbench(args.testbench, args.top, ports, chains, args.clocks, args.extra_cycles, args.seed)

    if args.models:
        gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\s", text)))
        with open(args.models, "w") as handle:
            for gate in gates:
                handle.write(CLOCK_GATE_MODEL.format(name=gate))

    if args.broken:
        with open(args.broken, "w") as handle:
            handle.write(break_chain(text, chains[0]))


if __name__ == "__main__":
    main()
