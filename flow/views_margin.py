# Timing model margins

import argparse
import os
import re
import sys

CHECKS = {"setup": 0, "hold": 2}
EDGES = {"rise": 0, "fall": 1}
SIDES = {"late": 0, "early": 2}
CONSTRAINTS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling")
DELAYS = ("rising_edge", "falling_edge")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")


def fail(message):
    sys.exit(f"views_margin: {message}")


def number(text):
    return None if text == "none" else float(text)


# Find the end of the group whose brace opens at start
def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("a group of the model has no closing brace")


# Split the text into the groups that open with pattern and the text before each
def groups(text, pattern):
    pieces = []
    done = 0
    for match in re.finditer(pattern, text):
        if match.start() < done:
            fail(f"a group of the model opens inside another at '{match.group(0)}'")
        end = group_end(text, match.end() - 1)
        pieces.append((text[done:match.start()], match, text[match.start():end]))
        done = end
    return pieces, text[done:]


# Read a list of numbers from a table attribute
def numbers(table, attribute):
    found = re.search(attribute + r'\("([^"]*)"\)', table)
    return [float(value) for value in found.group(1).split(",")] if found else None


# Read a delay table at one load, as the timer interpolates it
def delay_at(table, load):
    loads = numbers(table, "index_1")
    delays = numbers(table, "values")
    if delays is None or (loads is None and len(delays) != 1) or (loads and len(loads) != len(delays)):
        fail(f"a delay table of the model is not understood: {table.splitlines()[0]}")
    if loads is None or len(loads) == 1:
        return delays[0]
    right = 1
    while right < len(loads) - 1 and load > loads[right]:
        right += 1
    left = right - 1
    return delays[left] + (delays[right] - delays[left]) * (load - loads[left]) / (loads[right] - loads[left])


# Add an amount to every value of a table, leaving its index alone
def shift(table, amount):
    head, found, values = table.partition("values(")
    if not found:
        fail(f"a table of the model has no values: {table.splitlines()[0]}")

    def shifted(match):
        return '"' + ",".join(f"{float(value) + amount:.5f}" for value in match.group(1).split(",")) + '"'

    return head + found + re.sub(r'"([^"]*)"', shifted, values)


# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--outputs", choices=tuple(SIDES), required=True)
parser.add_argument("model")
parser.add_argument("ports")
parser.add_argument("abstract")
parser.add_argument("output")
args = parser.parse_args()

# Read the port timing
slacks = {}
arrivals = {}
with open(args.ports) as stream:
    for count, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) == 8 and fields[0] == "slack" and fields[1] in ("derated", "nominal"):
            slacks[fields[1], fields[2]] = [number(value) for value in fields[4:]]
        elif len(fields) == 7 and fields[0] == "arrival":
            arrivals[fields[1]] = [number(value) for value in fields[2:]]
        else:
            fail(f"{args.ports} line {count} is not understood: {line.strip()}")
print(f"views_margin: {len(slacks) // 2} ports and {len(arrivals)} output arrivals read from {args.ports}")


# Find the slack that the derates take from one side of an input
def variation(port, check, edge):
    if ("derated", port) not in slacks or ("nominal", port) not in slacks:
        fail(f"{port} is a pin of the model but was not timed in the netlist")
    derated = slacks["derated", port][CHECKS[check] + EDGES[edge]]
    nominal = slacks["nominal", port][CHECKS[check] + EDGES[edge]]
    if derated is None or nominal is None:
        fail(f"{port} has a {check} arc in the model but no {edge} {check} slack in the netlist")
    return nominal - derated


# Find how far a delay table misses the netlist's arrival at an output with the constraints' load
def miss(port, edge, table, capacitance):
    if port not in arrivals:
        fail(f"{port} is an output of the model but has no arrival in the netlist")
    load, *times = arrivals[port]
    wanted = times[SIDES[args.outputs] + EDGES[edge]]
    if load is None or wanted is None:
        fail(f"{port} has a clock-to-output arc in the model but no {edge} arrival in the netlist")
    # Stop on a miss of over 1 ns, which means that the netlist's arrival counts from another clock edge.
    difference = wanted - delay_at(table, capacitance + load)
    if abs(difference) > 1.0:
        fail(f"{port}: the netlist's {edge} arrival is {difference:+.3f} ns from the model's")
    return difference


# Shift one table of a pin
# The chip's derates on cell delays reach the clock-to-output arcs but not the setup and hold constraints, so only the
# constraints take the variation. An output has one delay table for both checks, which is set to the netlist's longest
# or shortest path at the constraints' load. That also adds the delay of a long wire from the output buffer to the pin,
# which write_timing_model counts only as a load.
shifts = {"setup": [], "hold": [], "output": []}


def shift_table(port, capacitance, timing_type, name, template, table):
    if timing_type in CONSTRAINTS:
        if name not in ("rise_constraint", "fall_constraint"):
            fail(f"{port}: the {timing_type} arc has a table {name}")
        kind = timing_type.split("_")[0]
        amount = variation(port, kind, name.split("_")[0])
    elif timing_type in DELAYS:
        if name not in ("cell_rise", "cell_fall"):
            return table
        if template != "scalar" and axes.get(template) != "total_output_net_capacitance":
            fail(f"{port}: the delay table {template} is not indexed by the output load")
        kind = "output"
        amount = miss(port, name.split("_")[1], table, capacitance)
    elif timing_type in CLOCK_TREE:
        return table
    else:
        fail(f"{port}: no rule for an arc of type {timing_type}")
    shifts[kind].append((amount, port))
    return shift(table, amount)


# Shift every table of every pin
with open(args.model) as stream:
    model = stream.read()
axes = dict(re.findall(r"lu_table_template\((\w+)\) \{\s*variable_1 : (\w+);", model))
pins, rest = groups(model, r'\bpin\("([^"]+)"\) \{')
if not pins:
    fail(f"{args.model} holds no pin")
text = ""
for before_pin, pin_match, pin in pins:
    capacitance = re.search(r"^\s*capacitance : ([\d.]+);", pin, re.M)
    if not capacitance:
        fail(f"{pin_match.group(1)} has no capacitance in the model")
    timings, pin_rest = groups(pin, r"\btiming\(\) \{")
    text += before_pin
    for before_timing, _, timing in timings:
        found = re.search(r"timing_type : (\w+);", timing)
        timing_type = found.group(1) if found else "combinational"
        tables, timing_rest = groups(timing, r"\b(\w+)\((\w+)\) \{")
        text += before_timing
        for before_table, table_match, table in tables:
            text += before_table + shift_table(pin_match.group(1), float(capacitance.group(1)), timing_type,
                                               table_match.group(1), table_match.group(2), table)
        text += timing_rest
    text += pin_rest
model = text + rest
print(f"views_margin: {len(pins)} pins in {args.model}")
for label, kind in (("input setup", "setup"), ("input hold", "hold"), (f"clock-to-output, {args.outputs}", "output")):
    if not shifts[kind]:
        fail(f"no {label} table in {args.model}")
    low, high = min(shifts[kind]), max(shifts[kind])
    print(f"views_margin: {label} shifted by {low[0]:+.3f} ns ({low[1]}) to {high[0]:+.3f} ns ({high[1]}),"
          f" {len(shifts[kind])} tables")

# Set the area to the outline of the abstract
with open(args.abstract) as stream:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
if not size:
    fail(f"{args.abstract} has no SIZE")
area = float(size.group(1)) * float(size.group(2))
model, count = re.subn(r"^(\s*area\s*:\s*)[\d.eE+-]+[ \t]*;?[ \t]*$", lambda match: f"{match.group(1)}{area:.3f};",
                       model, flags=re.M)
if count != 1:
    fail(f"{args.model} has {count} area lines, not one")
print(f"views_margin: area {area:.3f} um2 from the outline, {size.group(1)} x {size.group(2)} um")

# Say in the model what was added
paths = {"late": "longest", "early": "shortest"}[args.outputs]
comment = f"input constraints with on-chip variation, {paths} clock-to-output paths, area of the outline"
model, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', lambda match: f'{match.group(1)}"{comment}";', model,
                       count=1, flags=re.M)
if count != 1:
    fail(f"{args.model} has no library comment")

# Write the model
print(f"views_margin: writing {args.output}")
with open(args.output + ".part", "w") as stream:
    stream.write(model)
os.replace(args.output + ".part", args.output)
