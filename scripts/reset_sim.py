#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--out", default=root / "build/checks/reset_sim", type=pathlib.Path)
parser.add_argument("--replace", action="append", default=[], type=pathlib.Path,
                    help="a file that stands in for the RTL file of the module it defines")
parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the resets end")
args = parser.parse_args()
args.out = args.out.resolve()

# ports and parameters of the top
source = (root / "rtl/l1d_cache.sv").read_text()
header = source[:source.index("\n);")]
parameters = re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^,\n]+)", header)
ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
if not ports:
    sys.exit("reset_sim: FAIL, no ports read from rtl/l1d_cache.sv")
control = re.compile(r"(ready|valid|resp_(hit|miss|replay|error)|link_up|credit|hreadyout|hresp)$")
watched = [name for direction, _, name in ports if direction == "output" and control.search(name)]
clocks = {"clk": 588, "hclk": 1250}
idle_high = {"ahb_hready"}

# testbench
lines = ["`timescale 1ps / 1ps", "module reset_sim_tb;", "  import l1d_pkg::*;"]
lines += [f"  localparam int {name} = {value.strip()};" for name, value in parameters]
lines += [f"  logic {width} {name};" for _, width, name in ports]
lines += ["  int cycle = -1;", "  l1d_cache dut (.*);", ""]
for name, half in clocks.items():
    lines.append(f"  initial begin {name} = 0; #{half // 3}; forever #{half} {name} = ~{name}; end")
lines += ["", "  initial begin"]
for direction, _, name in ports:
    if direction == "input" and name not in clocks:
        lines.append(f"    {name} = {int(name in idle_high)};")
lines += ["    repeat (20) @(posedge clk);",
          "    #137 rst_n = 1;",
          "    #911 hresetn = 1;",
          "    cycle = 0;",
          f"    repeat ({args.cycles}) @(posedge clk) cycle++;",
          '    $display("reset_sim: done after %0d cycles", cycle);',
          "    $finish;",
          "  end", "",
          '  always @(posedge l2_link_up) $display("link_up %0d", cycle);',
          "  task automatic check;"]
for name in watched:
    lines.append(f'    if ($isunknown({name})) $display("unknown {name} %b %0d", {name}, cycle);')
lines += ["  endtask",
          "  always @(negedge clk) if (cycle >= 0) check();",
          "  always @(negedge hclk) if (cycle >= 0) check();",
          "endmodule"]
args.out.mkdir(parents=True, exist_ok=True)
bench = args.out / "reset_sim_tb.sv"
bench.write_text("\n".join(lines) + "\n")

# sources: the RTL, SRAM models and the clock gate model, with any stand-ins
replaced = {re.search(r"^module\s+(\w+)", path.read_text(), re.M).group(1): path.resolve() for path in args.replace}
rtl = [path for path in sorted((root / "rtl").glob("*.sv")) if path.stem not in replaced]
rtl.sort(key=lambda path: path.name != "l1d_pkg.sv")
sources = rtl + list(replaced.values()) + sorted((root / "sim").glob("fakeram7_*.sv"))
sources += [root / "tests/cases/reset_sim/ICGx1_ASAP7_75t_R.v", bench]

# compile and run
image = args.out / "reset_sim.vvp"
image.unlink(missing_ok=True)
compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_sim_tb"] + [str(s) for s in sources],
                             capture_output=True, text=True)
(args.out / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
if compile_run.returncode or not image.exists():
    print(compile_run.stderr[-3000:])
    sys.exit("reset_sim: FAIL, Icarus could not compile the RTL")
try:
    sim = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600, cwd=args.out)
except subprocess.TimeoutExpired:
    sys.exit("reset_sim: FAIL, the simulation timed out")
(args.out / "sim.log").write_text(sim.stdout + sim.stderr)

# judge
first_unknown = {}
link_up = None
finished = False
for line in sim.stdout.splitlines():
    if line.startswith("unknown "):
        _, name, value, cycle = line.split()
        first_unknown.setdefault(name, (int(cycle), value))
    elif line.startswith("link_up ") and link_up is None:
        link_up = int(line.split()[1])
    elif line.startswith("reset_sim: done"):
        finished = True
print(f"reset_sim: {len(watched)} control outputs watched for {args.cycles} core cycles after both resets end")
print(f"reset_sim: l2_link_up rose {link_up} core cycles after both resets ended" if link_up is not None
      else "reset_sim: l2_link_up never rose")
for name, (cycle, value) in sorted(first_unknown.items(), key=lambda item: item[1]):
    print(f"  {name} = {value} from cycle {cycle}")
if sim.returncode or not finished:
    sys.exit("reset_sim: FAIL, the simulation did not finish")
if first_unknown or link_up is None:
    sys.exit(f"reset_sim: FAIL, {len(first_unknown)} control outputs unknown after reset")
print("reset_sim: PASS")
