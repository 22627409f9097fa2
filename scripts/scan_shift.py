#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
SHIFT_PERIOD_NS = 40.0
EXTRA_CYCLES = 256


def results(level):
    return os.path.join(REPO, "build", f"gpc_{level}", "results", "ihp-sg13g2", f"gpc_{level}", "base")


LEVELS = {
    "lane": {"top": "gpc_lane", "netlists": [os.path.join(results("lane"), "6_final.v")]},
    "top": {"top": "gpc_top", "netlists": [os.path.join(results("top"), "6_final.v"),
                                           os.path.join(results("lane"), "6_final.v")]},
}

# Test controls in shift: every flop takes its scan input, and rst_n reaches the flops only through the bypass
SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1}
SHIFT_CLOCK = "clk_px"

# The kit's clock gates have no function in Liberty, so Yosys leaves them out
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def step(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, cwd):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-20:]
        print("\n".join(tail))
        raise SystemExit(f"scan_shift: FAIL, {command[0]} stopped, see {log}")


def macro_names(netlists):
    names = set()
    for netlist in netlists:
        with open(netlist) as stream:
            names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s", stream.read()))
    return sorted(names)


def flatten(netlists, top, macros, work):
    libraries = [CELL_LIBERTY] + [SRAM_LIBERTY.format(name) for name in macros]
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -top {top}", "flatten", "write_json flat.json"]
    with open(os.path.join(work, "flatten.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "flatten.ys"], os.path.join(work, "flatten.log"), work)
    with open(os.path.join(work, "flat.json")) as stream:
        design = json.load(stream)
    return design["modules"][top]


def trace_chains(module):
    ports = module["ports"]
    width = len(ports["scan_in"]["bits"])
    if len(ports["scan_out"]["bits"]) != width:
        raise SystemExit("scan_shift: FAIL, scan_in and scan_out differ in width")
    inputs = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                inputs[bit] = (name, index)
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"], pin)
    scan_flops = {name for name, cell in module["cells"].items() if "SCD" in cell["connections"]}
    plain_flops = {name for name, cell in module["cells"].items()
                   if re.match(r"sg13g2_dfr|sg13g2_dfb|sg13g2_dfs", cell["type"])}

    # Walk back from each scan output through scan flops, buffers, inverters and lockup latches
    chains = []
    seen = set()
    for index, bit in enumerate(ports["scan_out"]["bits"]):
        length = 0
        inverted = False
        start = None
        problem = None
        while True:
            if isinstance(bit, str):
                problem = f"tied to {bit}"
                break
            if bit in inputs:
                start = inputs[bit]
                break
            if bit not in drivers:
                problem = "undriven"
                break
            name, kind, pin = drivers[bit]
            connections = module["cells"][name]["connections"]
            if name in scan_flops and pin == "Q":
                if name in seen:
                    problem = f"loops at {name}"
                    break
                seen.add(name)
                length += 1
                bit = connections["SCD"][0]
            elif re.match(r"sg13g2_(buf|dlygate)", kind):
                bit = connections["A"][0]
            elif re.match(r"sg13g2_inv", kind):
                inverted = not inverted
                bit = connections["A"][0]
            elif re.match(r"sg13g2_dl", kind):
                bit = connections["D"][0]
            else:
                problem = f"reaches {name} ({kind}.{pin})"
                break
        chains.append({"index": index, "length": length, "inverted": inverted, "start": start,
                       "problem": problem})
    return chains, scan_flops, plain_flops


def cell_models(work):
    script = f"read_liberty -ignore_miss_func {CELL_LIBERTY}\nwrite_verilog -noattr cells.v\n"
    with open(os.path.join(work, "cells.ys"), "w") as stream:
        stream.write(script)
    run(["yosys", "-q", "-s", "cells.ys"], os.path.join(work, "cells.log"), work)
    with open(os.path.join(work, "cells.v"), "a") as stream:
        stream.write(CLOCK_GATE_MODELS)


def macro_stubs(macros, work):
    # Stand the SRAMs in as empty modules: no chain passes through them
    script = [f"read_liberty -lib {SRAM_LIBERTY.format(name)}" for name in macros]
    script += ["write_verilog -blackboxes -noattr macros.v"]
    with open(os.path.join(work, "macros.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", "macros.ys"], os.path.join(work, "macros.log"), work)


def testbench(module, top, chains, cycles, work):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             f"  localparam int CHAINS = {width};", f"  localparam int CYCLES = {cycles};",
             "  logic clock = 1'b0;", "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
             "  logic [CHAINS-1:0] pattern [CYCLES];", "  logic [CHAINS-1:0] seen [CYCLES];", ""]
    connections = []
    for name, port in module["ports"].items():
        size = len(port["bits"])
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name == SHIFT_CLOCK:
            connections.append(f".{name}(clock)")
        elif port["direction"] == "input":
            value = SHIFT_INPUTS.get(name, 0)
            connections.append(f".{name}({size}'d{value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    half = SHIFT_PERIOD_NS / 2
    lines += ["",
              "  // Shift at 25 MHz: sample and drive in the low phase, clock in the middle of the cycle",
              "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      #{half / 2};",
              "      seen[cycle] = scan_out;",
              "      scan_in = pattern[cycle];",
              f"      #{half / 2};",
              "      clock = 1'b1;",
              f"      #{half};",
              "      clock = 1'b0;",
              "    end",
              "    $writememb(\"seen.mem\", seen);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", help="netlist files, the level's own first")
    parser.add_argument("--work", help="folder for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    netlists = [os.path.abspath(path) for path in (arguments.netlist or level["netlists"])]
    work = os.path.abspath(arguments.work or os.path.join(REPO, "build", f"gpc_{arguments.level}", "scan_shift"))
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise SystemExit(f"scan_shift: FAIL, no netlist {netlist}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise SystemExit(f"scan_shift: FAIL, {tool} is not installed")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Trace the chains in the flattened netlist
    step(f"{arguments.level} level, {', '.join(netlists)}")
    macros = macro_names(netlists)
    module = flatten(netlists, level["top"], macros, work)
    chains, scan_flops, plain_flops = trace_chains(module)
    failures = 0
    stitched = 0
    for chain in chains:
        start = chain["start"]
        text = f"chain {chain['index']}: {chain['length']} scan flops"
        if chain["inverted"]:
            text += ", inverted"
        if chain["problem"]:
            step(f"FAIL, {text}, {chain['problem']}")
            failures += 1
        elif start != ("scan_in", chain["index"]):
            step(f"FAIL, {text}, starts at {start[0]}[{start[1]}]")
            failures += 1
        else:
            step(f"{text} from scan_in[{chain['index']}]")
        stitched += chain["length"]
    step(f"{stitched} of {len(scan_flops)} scan flops are on a chain, {len(plain_flops)} flops have no scan input")
    if stitched != len(scan_flops) or plain_flops:
        step("FAIL, not every flop is on a chain")
        failures += 1

    # Simulate the shift with cell models from Liberty
    step("building cell models and the testbench")
    cell_models(work)
    macro_stubs(macros, work)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(os.path.join(work, "pattern.mem"), "w") as stream:
        for row in pattern:
            stream.write("".join(str(value) for value in reversed(row)) + "\n")
    testbench(module, level["top"], chains, cycles, work)
    step(f"compiling with Verilator, {cycles} shift cycles at {1000 / SHIFT_PERIOD_NS:.0f} MHz")
    sources = ["scan_shift_tb.sv", "cells.v", "macros.v"] + netlists
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-o", "scan_shift"] + sources,
        os.path.join(work, "verilator.log"), work)
    run([os.path.join(work, "obj_dir", "scan_shift")], os.path.join(work, "simulation.log"), work)

    # Compare each chain's output with its input, delayed by the chain's length
    with open(os.path.join(work, "seen.mem")) as stream:
        seen = [line.strip() for line in stream if line.strip() and not line.startswith("//")]
    if len(seen) != cycles:
        raise SystemExit(f"scan_shift: FAIL, the simulation wrote {len(seen)} of {cycles} cycles")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        misses = []
        for cycle in range(length, cycles):
            expected = pattern[cycle - length][index] ^ chain["inverted"]
            value = seen[cycle][len(chains) - 1 - index]
            if value != str(expected):
                misses.append(cycle)
        checked = cycles - length
        if misses:
            step(f"FAIL, chain {index}: {len(misses)} of {checked} bits differ after {length} cycles, "
                 f"first at cycle {misses[0]}")
            failures += 1
        else:
            step(f"chain {index}: {checked} bits came out after {length} cycles as shifted in")

    if failures:
        step(f"FAIL, {failures} finding(s)")
        sys.exit(1)
    step("PASS")


if __name__ == "__main__":
    main()
