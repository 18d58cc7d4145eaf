#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import textwrap

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description="bus plan figures from a flat run, as an RST fragment")
parser.add_argument("--run", required=True, help="name of the flat run")
parser.add_argument("--commit", required=True, help="commit at which the flat run was made")
parser.add_argument("--table", required=True, type=pathlib.Path)
parser.add_argument("--slow", required=True, type=pathlib.Path, help="figures of the SS session")
parser.add_argument("--fast", required=True, type=pathlib.Path, help="figures of the FF session")
parser.add_argument("--layout", required=True, action="append", type=pathlib.Path,
                    help="buffer spacing and layers, one file a level")
parser.add_argument("--run-log", required=True, action="append", type=pathlib.Path, help="timing log of the flat run")
parser.add_argument("--output", required=True, type=pathlib.Path)
args = parser.parse_args()

problems = []


def fail(message):
    sys.exit(f"bus_plan_figures: FAIL, {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        problems.append(f"{where}: '{text}' is not a number")
        return None


# bus table
buses = []
for line in args.table.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 4:
        fail(f"bus table: unparsed line: {line}")
    name, kind, members, title = fields
    buses.append((name, kind, members.split(), title))
if not buses:
    fail("the bus table names no bus")


def segments_of(kind, members):
    if kind == "way":
        directions = {member.split(":")[1] for member in members}
        found = []
        if "input" in directions:
            found += ["top_to_way_pin", "way_pin_to_register"]
        if "output" in directions:
            found += ["register_to_way_pin", "way_pin_to_top"]
        return found
    if kind == "column":
        return ["column_to_column"]
    if kind == "port":
        directions = {member.split(":")[1] for member in members}
        return [segment for direction, segment in (("input", "port_to_register"), ("output", "register_to_port"))
                if direction in directions]
    if kind == "clock":
        return ["way_clock_pin"]
    fail(f"bus table: unknown kind {kind}")


# figures of both sessions
def read_figures(path, corner):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    whole = {}
    buffers = collections.defaultdict(list)
    seen_corner = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path.name} line {line_number}"
        if fields[0] == "corner" and len(fields) == 2:
            seen_corner = fields[1]
        elif fields[0] == "whole" and len(fields) == 3:
            whole[fields[1]] = number(fields[2], where)
        elif fields[0] == "mean_clock_arrival_ps" and len(fields) == 2:
            whole[fields[0]] = number(fields[1], where)
        elif fields[0] == "figure" and len(fields) == 5:
            key = tuple(fields[1:4])
            if key in figures:
                problems.append(f"{where}: {' '.join(key)} is given twice")
            figures[key] = number(fields[4], where)
        elif fields[0] == "net" and len(fields) == 4:
            continue
        elif fields[0] == "buffer" and len(fields) == 7:
            buffers[(fields[1], fields[2])].append((fields[3], fields[4], fields[5], fields[6]))
        else:
            problems.append(f"{where}: unparsed line: {line}")
    if seen_corner != corner:
        fail(f"{path} is from corner {seen_corner}, not {corner}")
    return figures, whole, buffers


slow, slow_whole, buffers = read_figures(args.slow, "slow")
fast, fast_whole, _ = read_figures(args.fast, "fast")

spacing = {}
layers = {}
for path in args.layout:
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 5 and fields[0] == "spacing":
            spacing[(fields[1], fields[2])] = (fields[3], number(fields[4], path.name))
        elif len(fields) == 4 and fields[0] == "layers":
            lengths = {}
            for item in fields[3].split(","):
                layer, _, length = item.partition("=")
                lengths[layer] = number(length, path.name)
            layers[(fields[1], fields[2])] = lengths
        else:
            problems.append(f"{path.name}: unparsed line: {line}")

# The figures must be those of the flat run: the sessions here time the same netlists and
# parasitics again, so the block's worst slacks must come out as the run printed them.
run_figures = {}
for path in args.run_log:
    if not path.is_file():
        fail(f"flat run log {path} is missing")
    for line in path.read_text().splitlines():
        match = re.match(r"^FIGURE flat_(slow|fast)_(setup|hold)_worst_slack_ps (\S+)$", line)
        if match:
            run_figures[(match[1], match[2])] = float(match[3])
for corner, whole in (("slow", slow_whole), ("fast", fast_whole)):
    for check in ("setup", "hold"):
        if (corner, check) not in run_figures:
            fail(f"the flat run's logs give no {check} slack at {corner}")
        mine = whole.get(f"{check}_worst_slack_ps")
        if mine is None or abs(mine - run_figures[(corner, check)]) > 0.05:
            fail(f"worst {check} slack at {corner} is {mine} here and {run_figures[(corner, check)]} in the flat run, "
                 "so these are not the run's databases")

if subprocess.run(["git", "-C", str(root), "cat-file", "-e", f"{args.commit}^{{commit}}"],
                  capture_output=True).returncode:
    fail(f"commit {args.commit} is not in the repository")


def need(figures, bus, segment, key, corner):
    value = figures.get((bus, segment, key))
    if value is None:
        problems.append(f"{bus} {segment}: no {key} at {corner}")
    return value


def slack(value, sram):
    text = f"{value:+.1f}"
    return f"{text} (SRAM)" if sram else text


def count(value):
    return f"{int(value):,}"


# repeater sizes, with the threshold voltages together
def size_of(cell):
    match = re.match(r"^BUF(x\w+?)_ASAP7_75t_(L|R|SL)$", cell)
    return match[1] if match else cell


def size_order(size):
    match = re.match(r"^x(\d+)", size)
    return (int(match[1]) if match else 1000, size)


# the layers that carry a tenth of a segment's routed length or more
def layer_text(lengths):
    total = sum(lengths.values())
    shares = sorted(((length / total, layer) for layer, length in lengths.items() if length / total >= 0.1),
                    reverse=True)
    return ", ".join(f"{layer} {share:.0%}" for share, layer in shares)


# segment rows
segment_titles = {
    "top_to_way_pin": "top register to way pin",
    "way_pin_to_register": "way pin to way register",
    "register_to_way_pin": "way register to way pin",
    "way_pin_to_top": "way pin to top register",
    "column_to_column": "column to column",
    "port_to_register": "port to register",
    "register_to_port": "register to port",
}
rows = []
whole_rows = []
port_widths = []
clock_row = None
for bus, kind, members, title in buses:
    # the columns' widths are the RTL's, given in the bus plan itself
    width = None if kind == "column" else need(slow, bus, "bus", "width", "SS")
    if width is not None and width != fast.get((bus, "bus", "width")):
        problems.append(f"{bus}: width {width} at SS and {fast.get((bus, 'bus', 'width'))} at FF")
    for segment in segments_of(kind, members):
        found = buffers.get((bus, segment), [])
        repeaters = collections.Counter()
        distances = []
        holds = 0
        for level, name, cell, kind_of_buffer in found:
            if kind_of_buffer == "hold":
                holds += 1
                continue
            repeaters[size_of(cell)] += 1
            measured = spacing.get((level, name))
            if measured is None:
                problems.append(f"{bus} {segment}: {level} buffer {name} has no spacing")
                continue
            if measured[0] != cell:
                problems.append(f"{bus} {segment}: {name} is {cell} in the netlist and {measured[0]} in the database")
            distances.append(measured[1])
        cells = ", ".join(f"{size} {repeaters[size]}" for size in sorted(repeaters, key=size_order))
        mean = f"{sum(distances) / len(distances):.1f}" if distances and None not in distances else "none"
        buffer_columns = [count(sum(repeaters.values())), cells or "none", mean, count(holds)]
        if segment in ("way_pin_to_register", "register_to_way_pin"):
            routing = "inside the way"
        elif None in layers.get((bus, segment), {None: None}).values():
            problems.append(f"{bus} {segment}: no routed layers")
            routing = None
        else:
            routing = layer_text(layers[(bus, segment)])
        if kind == "clock":
            figures = [need(source, bus, segment, key, corner)
                       for source, corner in ((slow, "SS"), (fast, "FF"))
                       for key in ("clock_endpoints", "clock_latest_ps", "clock_earliest_ps")]
            if None not in figures:
                clock_row = [title, count(figures[0]), f"{figures[2]:.1f} to {figures[1]:.1f}",
                             f"{figures[5]:.1f} to {figures[4]:.1f}", routing] + buffer_columns[:3]
            continue
        setup_endpoints = need(slow, bus, segment, "setup_endpoints", "SS")
        hold_endpoints = need(fast, bus, segment, "hold_endpoints", "FF")
        setup = need(slow, bus, segment, "setup_slack_ps", "SS")
        hold = need(fast, bus, segment, "hold_slack_ps", "FF")
        setup_sram = need(slow, bus, segment, "setup_sram", "SS")
        hold_sram = need(fast, bus, segment, "hold_sram", "FF")
        if None in (setup_endpoints, hold_endpoints, setup, hold, setup_sram, hold_sram):
            continue
        if not setup_endpoints or not hold_endpoints:
            problems.append(f"{bus} {segment}: no endpoints")
            continue
        endpoints = count(setup_endpoints)
        if hold_endpoints != setup_endpoints:
            endpoints += f" ({count(hold_endpoints)} at FF)"
        rows.append([title, segment_titles[segment], endpoints, slack(setup, setup_sram), slack(hold, hold_sram),
                     routing] + buffer_columns)
    if kind == "way":
        flat = [need(slow, bus, "bus", "flat_setup_slack_ps", "SS"), need(slow, bus, "bus", "flat_setup_sram", "SS"),
                need(fast, bus, "bus", "flat_hold_slack_ps", "FF"), need(fast, bus, "bus", "flat_hold_sram", "FF"),
                need(slow, bus, "bus", "untimed_way_pins", "SS")]
        if None not in flat and width is not None:
            whole_rows.append([title, count(width), slack(flat[0], flat[1]), slack(flat[2], flat[3]), count(flat[4])])
    elif kind == "port" and width is not None:
        port_widths.append(f"{title} {count(width)}")

if clock_row is None and any(kind == "clock" for _, kind, _, _ in buses):
    problems.append("no clock trunk figures")
if problems:
    for problem in problems:
        print(f"bus_plan_figures: {problem}", file=sys.stderr)
    fail(f"{len(problems)} figure(s) missing or unreadable; {args.output} is left as it was")


def table(title, headers, widths, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [headers] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


setup_whole = slow_whole["setup_worst_slack_ps"]
hold_whole = fast_whole["hold_worst_slack_ps"]
introduction = (
    f"The figures below are from run {args.run} (commit ``{args.commit}``). Its netlists and parasitics were timed "
    f"again with its settings, one corner a session, and gave the run's worst setup slack at SS "
    f"({setup_whole:+.1f} ps) and worst hold slack at FF ({hold_whole:+.1f} ps). Slacks are in ps, setup at SS and "
    "hold at FF. A slack marked (SRAM) rests on the typical-only view of an SRAM with its 10% derate. Buffers on "
    "the way's side of a way pin are counted in one way, since the copies are the same, and those on the top's "
    "side once for all copies.")
lines = [
    f".. Generated by scripts/bus_plan_figures.py (make flat-bus-figures) from run {args.run} at commit "
    f"{args.commit}. Do not edit.",
    "",
    *textwrap.wrap(introduction, 118),
    "",
]
lines += table(
    "Segments", ["Bus", "Segment", "Endpoints", "Setup slack (SS)", "Hold slack (FF)", "Routed layers",
                 "Repeaters", "Repeater sizes (BUF)", "Mean spacing (um)", "Hold buffers"],
    [13, 11, 8, 8, 8, 11, 7, 17, 8, 7], rows)
if port_widths:
    lines += textwrap.wrap(f"Pins: {', '.join(port_widths)}.", 118) + [""]
lines += table("Whole paths of the way buses", ["Bus", "Width", "Flat setup slack (SS)", "Flat hold slack (FF)", "Way pins without a timed path"],
               [30, 12, 20, 20, 18], whole_rows)
if clock_row:
    lines += table("Clock trunk", ["Clock", "Cells at the way clock pins", "Arrival at SS (ps)", "Arrival at FF (ps)",
                                   "Routed layers", "Buffers", "Buffer sizes (BUF)", "Mean spacing (um)"],
                   [14, 9, 12, 12, 13, 8, 20, 10], [clock_row])

temporary = args.output.with_name(args.output.name + ".new")
temporary.write_text("\n".join(lines).rstrip() + "\n")
os.replace(temporary, args.output)
print(f"bus_plan_figures: wrote {args.output} from run {args.run}, {len(rows)} segments")
