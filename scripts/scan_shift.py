#!/usr/bin/env python3
"""Scan shift simulation through every chain."""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

CELL_MODELS = "platforms/asap7/verilog/stdcell"
CLUSTER_TILES = 8
PROGRESS_CYCLES = 500


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) in (\S+) out (\S+) length (\d+) inverting (\d)", line)
        if match:
            chains.append({"index": int(match[1]), "in": match[2], "out": match[3],
                           "length": int(match[4]), "inverting": int(match[5])})
    if not chains:
        sys.exit(f"scan_shift: no chain in {path}")
    return chains


def read_segments(path):
    segments = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"segment (\d+) out (\S+) length (\d+) inverting (\d)", line)
        if match:
            segments[int(match[1])] = {"out": match[2], "length": int(match[3]), "inverting": int(match[4])}
    if not segments:
        sys.exit(f"scan_shift: no segment in {path}")
    return segments


def combine(segments, tile_chains):
    # Chain N below 16 enters tile N/2 at tile chain 2(N mod 2) and leaves through the next tile chain,
    # and the top's segment follows the tiles. Any higher chain is the top's segment alone.
    tiles = {chain["index"]: chain for chain in tile_chains}
    chains = []
    for index in sorted(segments):
        segment = segments[index]
        length = segment["length"]
        inverting = segment["inverting"]
        path = []
        if index < 2 * CLUSTER_TILES:
            first = 2 * (index % 2)
            for tile_index in (first, first + 1):
                if tile_index not in tiles:
                    sys.exit(f"scan_shift: chain {index} needs tile chain {tile_index}, which the tile list lacks")
                length += tiles[tile_index]["length"]
                inverting ^= tiles[tile_index]["inverting"]
            tile = index // 2
            path.append(f"u_tile_r{tile // 4}_c{tile % 4} chains {first} and {first + 1}")
        path.append(f"top segment of {segment['length']}")
        chains.append({"index": index, "in": f"scan_in[{index}]", "out": segment["out"],
                       "length": length, "inverting": inverting, "path": ", ".join(path)})
    return chains


def write_chains(path, chains):
    lines = [f"chain {chain['index']} in {chain['in']} out {chain['out']} "
             f"length {chain['length']} inverting {chain['inverting']}" for chain in chains]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match[1], int(match[2])) if match else (port, None)


def bus_widths(ports):
    widths = {}
    for port in ports:
        name, bit = bit_of(port)
        widths[name] = max(widths.get(name, 1), (bit or 0) + 1)
    return widths


def delay_flop_outputs(text):
    count = 0

    def rewrite(match):
        nonlocal count
        statement = match[0]
        output = re.search(r"\.QN\(([^()]*)\)", statement)
        if not output or not output[1].strip():
            return statement
        count += 1
        inner = f"scan_shift_qn_{count}"
        return (f"wire {inner};\n" + statement[:output.start(1)] + inner + statement[output.end(1):]
                + f"\n scan_shift_delay scan_shift_delay_{count} (.a({inner}), .b({output[1]}));")

    return re.sub(r"^ *SDF\w+ .*?;", rewrite, text, flags=re.M | re.S), count


def write_bench(path, top, chains, patterns, period_ns, clocks, held):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 64
    inputs = bus_widths(chain["in"] for chain in chains)
    outputs = bus_widths(chain["out"] for chain in chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "    reg shift_clock = 1'b0;",
             f"    always #{period_ns / 2} shift_clock = ~shift_clock;"]
    lines += [f"    reg [{width - 1}:0] {name} = {width}'b0;" for name, width in sorted(inputs.items())]
    lines += [f"    wire [{width - 1}:0] {name};" for name, width in sorted(outputs.items())]
    connections = [f".{clock}(shift_clock)" for clock in clocks]
    connections += [".scan_en(1'b1)", ".test_mode(1'b1)"]
    connections += [f".{name}(1'b{value})" for name, value in held]
    connections += [f".{name}({name})" for name in sorted(inputs) + sorted(outputs)]
    lines += [f"    {top} dut ({', '.join(connections)});", "    integer cycle;", "    integer failed = 0;"]
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append(f"    reg [{cycles - 1}:0] pattern_{chain['index']} = {cycles}'b{bits};")
        lines.append(f"    integer errors_{chain['index']} = 0;")

    lines += ["    initial begin", f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain in chains:
        name, bit = bit_of(chain["in"])
        lines.append(f"            {name}[{bit or 0}] = pattern_{chain['index']}[cycle];")
    lines += ["            @(posedge shift_clock);", "            #1;"]
    for chain in chains:
        index = chain["index"]
        name, bit = bit_of(chain["out"])
        lag = chain["length"]
        expected = f"pattern_{index}[cycle + 1 - {lag}]" + (" ^ 1'b1" if chain["inverting"] else "")
        lines += [f"            if (cycle + 1 >= {lag} && {name}[{bit or 0}] !== ({expected})) begin",
                  f"                errors_{index} = errors_{index} + 1;",
                  f"                if (errors_{index} < 4) $display(\"scan_shift: chain {index} cycle %0d wrong bit\", cycle);",
                  "            end"]
    lines += [f"            if ((cycle + 1) % {PROGRESS_CYCLES} == 0) begin",
              f"                $display(\"scan_shift: cycle %0d of {cycles}\", cycle + 1);",
              "                $fflush;",
              "            end",
              "        end"]

    for chain in chains:
        index = chain["index"]
        summary = f"chain {index} length {chain['length']} inverting {chain['inverting']}"
        lines += [f"        if (errors_{index} == 0) $display(\"scan_shift: {summary} passed\");",
                  "        else begin",
                  "            failed = failed + 1;",
                  f"            $display(\"scan_shift: {summary} FAILED, %0d wrong bits\", errors_{index});",
                  "        end"]
    lines += ["        if (failed == 0) $display(\"scan_shift: PASS\");",
              f"        else $display(\"scan_shift: FAIL, %0d of {len(chains)} chains wrong\", failed);",
              "        $finish;", "    end", "endmodule", "",
              "module scan_shift_delay (input a, output b);", "    assign #0.001 b = a;", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--chains", help="chain list of a tile")
    source.add_argument("--segments", help="segment list of the cluster, read with --tile-chains")
    parser.add_argument("--tile-chains", help="chain list of the tile that the cluster places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports, all driven by the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=BIT", help="inputs held at a constant")
    parser.add_argument("--extra", nargs="*", default=[], help="more Verilog, such as a hardened block's netlist")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.segments:
        if not arguments.tile_chains:
            sys.exit("scan_shift: --segments needs --tile-chains")
        chains = combine(read_segments(arguments.segments), read_chains(arguments.tile_chains))
        write_chains(out / "chains.txt", chains)
        for chain in chains:
            print(f"scan_shift: chain {chain['index']} through {chain['path']}: "
                  f"length {chain['length']} inverting {chain['inverting']}")
    else:
        chains = read_chains(arguments.chains)
    held = [item.split("=", 1) for item in arguments.hold]
    print(f"scan_shift: {len(chains)} chains, longest {max(c['length'] for c in chains)} flops")

    # Draw one pattern a chain
    # Only the first cycles - length + 1 bits reach the output within the run, so the rest repeats the last of them.
    # Bits that stay inside a chain would only toggle the functional logic, which made the cluster run about four times slower.
    generator = random.Random(7)
    cycles = max(chain["length"] for chain in chains) + 64
    patterns = {}
    for chain in chains:
        seen = [generator.randint(0, 1) for _ in range(cycles - chain["length"] + 1)]
        patterns[chain["index"]] = seen + [seen[-1]] * (chain["length"] - 1)
    write_bench(out / "scan_shift_tb.v", arguments.top, chains, patterns, arguments.period_ns,
                arguments.clocks, held)

    # Simulate every flavour with the regular cell models, since the kit ships models for those alone
    # Every scan flop output is delayed by 1 ps. The clock tree has no delay in this simulation, but a flop
    # deep in the tree still sees its edge some delta cycles late and can catch its neighbour's new value.
    netlists = []
    for source_path in [arguments.netlist, *arguments.extra]:
        target = out / pathlib.Path(source_path).name
        text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", pathlib.Path(source_path).read_text())
        text, delayed = delay_flop_outputs(text)
        target.write_text(text)
        netlists.append(str(target))
        print(f"scan_shift: {target.name}: {delayed} scan flop outputs delayed")
    models = sorted(str(path) for path in (pathlib.Path(os.environ["FLOW_HOME"]) / CELL_MODELS).glob("asap7sc7p5t_*.v"))

    print("scan_shift: compiling")
    subprocess.run(["iverilog", "-g2012", "-o", str(out / "sim"), "-s", "scan_shift_tb",
                    str(out / "scan_shift_tb.v"), *netlists, *models],
                   check=True, stderr=open(out / "compile.log", "w"))
    print(f"scan_shift: shifting {cycles} cycles")
    lines = []
    with open(out / "run.log", "w") as log:
        simulation = subprocess.Popen(["vvp", "-n", str(out / "sim")], stdout=subprocess.PIPE,
                                      stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
                lines.append(line)
        simulation.wait()
    return 0 if "scan_shift: PASS\n" in lines else 1


if __name__ == "__main__":
    sys.exit(main())
