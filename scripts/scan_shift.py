#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description="scan shift simulation of a netlist written by write_verilog")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--block", action="append", default=[], type=pathlib.Path,
                    help="netlist of a hardened block instantiated in the design")
parser.add_argument("--out", required=True, type=pathlib.Path)
parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
args = parser.parse_args()
args.out = args.out.resolve()
args.out.mkdir(parents=True, exist_ok=True)
clocks = ["clk", "hclk"]
held_high = ["scan_en", "scan_mode", "rst_n", "hresetn"]
cell_models = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def fail(message):
    sys.exit(f"scan_shift: FAIL, {message}")


# netlist reading
token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|\S")


def read_netlist(path):
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    for statement in text.split(";"):
        tokens = token_pattern.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            module = {"name": tokens[1], "ports": {}, "insts": [], "aliases": []}
            modules[tokens[1]] = module
        elif tokens[0] in ("input", "output", "inout"):
            bus = tokens[1] == "["
            width = int(tokens[2]) - int(tokens[4]) + 1 if bus else 0
            for name in tokens[6:] if bus else tokens[1:]:
                if name != ",":
                    module["ports"][name] = (tokens[0], width)
        elif tokens[0] == "wire":
            continue
        elif tokens[0] == "assign":
            module["aliases"].append((tokens[1], tokens[3]))
        elif len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                nets = []
                position += 2
                while True:
                    token = tokens[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in ("{", "}", ","):
                        nets.append(token)
                pins[pin] = nets
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
            module["insts"].append((tokens[0], tokens[1], pins))
        else:
            fail(f"{path}: cannot read '{' '.join(tokens[:8])}'")
    return modules


def bits(module, name):
    width = module["ports"].get(name, ("", 0))[1]
    return [f"{name}[{index}]" for index in range(width)] if width else [name]


# output pins of cells, SRAM models and blocks
model_sources = sorted(cell_models.glob("asap7sc7p5t_*_RVT_*.v")) + sorted((root / "sim").glob("fakeram7_*.sv"))
if not model_sources:
    fail(f"no cell models in {cell_models}")
outputs = {}
model_text = {}
primitives = {}
for source in model_sources:
    text = source.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
        body = match.group(0)
        model_text[match.group(1)] = body
        names = re.findall(r"output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*[;,]", body)
        outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}

blocks = {}
for path in args.block:
    blocks.update(read_netlist(path))
design = read_netlist(args.netlist)
if len(design) != 1:
    fail(f"{args.netlist} holds {len(design)} modules, one expected")
top = next(iter(design.values()))
for name, module in blocks.items():
    outputs[name] = {port for port, (direction, _) in module["ports"].items() if direction == "output"}


def base_cell(cell):
    match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", cell)
    return match.group(1) + "R" if match else cell


# chain tracing: from scan_out[k] back through buffers, inverters, scan flops and blocks to scan_in
chain_cache = {}


def trace_chains(module):
    if module["name"] in chain_cache:
        return chain_cache[module["name"]]
    drivers = {}
    alias = dict((left, right) for left, right in module["aliases"])
    for cell, name, pins in module["insts"]:
        out_pins = outputs.get(base_cell(cell))
        if out_pins is None:
            fail(f"no model of {cell} ({name})")
        for pin, nets in pins.items():
            if pin in out_pins:
                width = len(nets)
                for index, net in enumerate(nets):
                    drivers[net] = (cell, name, pins, pin, width - 1 - index)
    scan_flops = {name for cell, name, _ in module["insts"] if cell.startswith("SDFH")}
    inputs = bits(module, "scan_in")
    chains = {}
    problems = []
    on_chain = {}
    for chain, start in enumerate(bits(module, "scan_out")):
        net = start
        length = 0
        parity = 0
        path = set()
        while True:
            net = alias.get(net, net)
            if net in inputs:
                if inputs.index(net) != chain:
                    problems.append(f"scan_out[{chain}] traces back to {net}")
                break
            if net not in drivers:
                problems.append(f"chain {chain} ends at undriven net {net} after {length} flops")
                break
            cell, name, pins, pin, bit = drivers[net]
            if (name, bit) in path:
                problems.append(f"chain {chain} loops at {name}")
                break
            path.add((name, bit))
            base = base_cell(cell)
            if base.startswith("SDFH") and pin == "QN":
                if name in on_chain:
                    problems.append(f"chain {chain} joins chain {on_chain[name]} at {name}")
                    break
                length += 1
                parity ^= 1
                on_chain[name] = chain
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)\w*_ASAP7", base):
                net = pins["A"][0]
            elif base.startswith("INV"):
                parity ^= 1
                net = pins["A"][0]
            elif cell in blocks and pin == "scan_out" and "scan_in" in pins:
                inner_length, inner_parity = trace_chains(blocks[cell])[bit]
                length += inner_length
                parity ^= inner_parity
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
            else:
                problems.append(f"chain {chain} reaches {cell} {name} pin {pin} after {length} flops")
                break
        chains[chain] = (length, parity)
    off_chain = sorted(scan_flops - set(on_chain))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, e.g. {' '.join(off_chain[:4])}")
    if problems:
        for problem in problems[:40]:
            print(f"  {module['name']}: {problem}")
        fail(f"{module['name']}: {len(problems)} chain faults, not simulated")
    plain = sum(1 for cell, _, _ in module["insts"] if re.match(r"DFF|DHL|DLL|ASYNC", cell))
    print(f"scan_shift: {module['name']}: {len(chains)} chains, {len(on_chain)} scan flops, "
          f"{plain} flops and latches off the chains")
    chain_cache[module["name"]] = chains
    return chains


chains = trace_chains(top)
for chain, (length, parity) in chains.items():
    print(f"  chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
if not chains:
    fail(f"{top['name']} has no scan chain")

# cell library for the simulation: the platform's RVT models, renamed for the other Vts
used = {cell for module in [top] + list(blocks.values()) for cell, _, _ in module["insts"]}
library = list(primitives.values())
for cell in sorted(used):
    base = base_cell(cell)
    if cell in blocks or cell.startswith("fakeram"):
        continue
    if base not in model_text:
        fail(f"no model of {cell}")
    library.append(re.sub(rf"\b{base}\b", cell, model_text[base]))
(args.out / "cells.v").write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(library) + "\n`endcelldefine\n")

# testbench: every chain shifts its own random pattern from the first clock edge
cycles = max(length for length, _ in chains.values()) + args.extra
generator = random.Random(1)
patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
ports = top["ports"]
lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
for name, (direction, width) in ports.items():
    lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{max(width, 1) - 1}:0] {name};")
lines.append(f"  {top['name']} dut ({', '.join(f'.{name}({name})' for name in ports)});")
lines.append(f"  reg [{cycles - 1}:0] pattern [0:{len(chains) - 1}];")
lines.append("  integer cycle;")
lines.append("  integer chain;")
lines.append("  initial begin")
for chain, pattern in patterns.items():
    lines.append(f"    pattern[{chain}] = {cycles}'b{''.join(map(str, reversed(pattern)))};")
for name, (direction, _) in ports.items():
    if direction == "input" and name not in clocks and name != "scan_in":
        lines.append(f"    {name} = {int(name in held_high)};")
lines += [f"    {clock} = 0;" for clock in clocks if clock in ports]
lines += ["    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
          "      for (chain = 0; chain < %d; chain = chain + 1)" % len(chains),
          "        scan_in[chain] = pattern[chain][cycle];",
          "      #1;",
          '      $display("out %0d %b", cycle, scan_out);',
          "      #4;"]
lines += [f"      {clock} = 1;" for clock in clocks if clock in ports]
lines += ["      #5;"]
lines += [f"      {clock} = 0;" for clock in clocks if clock in ports]
lines += ["    end",
          '    $display("scan_shift: done");',
          "    $finish;",
          "  end",
          "endmodule"]
(args.out / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")

# compile and run
sources = [args.out / "cells.v"] + sorted((root / "sim").glob("fakeram7_*.sv")) + args.block
sources += [args.netlist, args.out / "scan_shift_tb.v"]
image = args.out / "scan_shift.vvp"
image.unlink(missing_ok=True)
compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + [str(s) for s in sources],
                             capture_output=True, text=True)
(args.out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
if compile_run.returncode or not image.exists():
    print(compile_run.stderr[-3000:])
    fail("Icarus could not compile the netlist")
try:
    sim = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=3600, cwd=args.out)
except subprocess.TimeoutExpired:
    fail("the simulation timed out")
(args.out / "sim.log").write_text(sim.stdout + sim.stderr)
if sim.returncode or "scan_shift: done" not in sim.stdout:
    fail("the simulation did not finish")

# each scan_out must repeat its own chain's pattern, delayed by the chain's length
samples = {}
for line in sim.stdout.splitlines():
    if line.startswith("out "):
        _, cycle, value = line.split()
        samples[int(cycle)] = value[::-1]
if len(samples) != cycles:
    fail(f"{len(samples)} of {cycles} cycles sampled")
faults = 0
for chain, (length, parity) in chains.items():
    seen = "".join(samples[cycle][chain] for cycle in range(cycles))
    expected = "".join(str(bit ^ parity) for bit in patterns[chain])
    if seen[length:] == expected[:cycles - length]:
        continue
    faults += 1
    found = [delay for delay in range(cycles - 16) if seen[delay:] == expected[:cycles - delay]]
    detail = f"repeats scan_in after {found[0]} cycles" if found else f"does not repeat scan_in ({seen[length:length + 24]}...)"
    print(f"  chain {chain}: {length} flops traced, scan_out {detail}")
if faults:
    fail(f"{faults} of {len(chains)} chains do not shift")
print(f"scan_shift: PASS, {len(chains)} chains shifted {cycles} cycles")
