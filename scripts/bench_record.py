#!/usr/bin/env python3
# Bench figures, stalls and record order by run

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STARTS = ["seed1", "seed2", "seed3", "ones"]

FIGURE = re.compile(r"^FIGURE +(\w+) +([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s*$")
RECORDS = re.compile(r"^records expected (\d+), in order (\d+), dropped by reset (\d+), outstanding (\d+)\s*$")
EDGES = re.compile(r"^edges with evt_valid high and evt_ready low: stall (\d+), slot pace (\d+), sweep wait (\d+)\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL.*?)\s*$")


def fail(text):
    sys.exit("bench_record: " + text)


# List the runs and the figures that each case asks for
def bench_runs():
    try:
        with open(os.path.join(ROOT, "design.json")) as file:
            plusargs = json.load(file)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no bench runs in design.json ({error})")
    runs = {}
    for entry in plusargs:
        words = dict(word.lstrip("+").split("=", 1) for word in entry.split())
        name = ",".join(word.lstrip("+") for word in entry.split())
        case = os.path.join(ROOT, "tests", "cases", words.get("test", "") + ".txt")
        if not os.path.isfile(case):
            fail(f"run {name} has no case file {case}")
        figures = []
        with open(case) as file:
            for line in file:
                fields = line.split()
                if fields[:3] == ["M", "figure", "stop"]:
                    figures += fields[3:]
        runs[name] = figures
    if not runs:
        fail("design.json lists no bench run")
    return runs


# Read one run log into its figures, counts and verdict
def read_log(path, figures):
    if not os.path.isfile(path):
        fail(f"missing log {path}")
    with open(path, errors="replace") as file:
        lines = [line.strip() for line in file]
    found = {"figures": {}, "records": None, "edges": None, "verdict": None}
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                fail(f"{path}: unreadable figure line {line!r}")
            found["figures"][match.group(1)] = match.group(2)
        elif RECORDS.match(line):
            found["records"] = [int(value) for value in RECORDS.match(line).groups()]
        elif EDGES.match(line):
            found["edges"] = [int(value) for value in EDGES.match(line).groups()]
        elif VERDICT.match(line):
            found["verdict"] = VERDICT.match(line).group(1)
    missing = [f"FIGURE {name}" for name in figures if name not in found["figures"]]
    missing += [f"'{label}' line" for label, key in (("records expected", "records"),
                                                      ("edges with evt_valid high", "edges"),
                                                      ("BENCH", "verdict")) if found[key] is None]
    if missing:
        fail(f"{path}: no {', no '.join(missing)}")
    return found


# Say whether every expected record came out once and in order
def order_statement(found):
    expected, in_order, dropped, outstanding = found["records"]
    if found["verdict"] != "PASS" or outstanding != 0 or in_order + dropped != expected:
        return f"NO: {in_order} of {expected} in order, {dropped} dropped by reset, {outstanding} outstanding"
    if dropped:
        return f"{in_order} of {expected} in order, {dropped} dropped by reset"
    return f"{in_order} of {expected} in order"


parser = argparse.ArgumentParser(description="Bench figures, stalls and record order, RTL beside the final netlist")
parser.add_argument("folder", nargs="?", default="build/signoff/ofe", help="sign-off output folder")
parser.add_argument("--netlist", help="sign-off output folder of the gate-level runs, if not the same one")
parser.add_argument("--rtl-only", action="store_true", help="leave out the final netlist")
arguments = parser.parse_args()

runs = bench_runs()
rtl_folder = os.path.join(arguments.folder, "bench")
netlist_folder = os.path.join(arguments.netlist or arguments.folder, "gatesim", "final")
print(f"bench_record: {len(runs)} runs in design.json")
print(f"bench_record: RTL logs in {rtl_folder}")
if arguments.rtl_only:
    print("bench_record: final netlist not read (--rtl-only)")
else:
    print(f"bench_record: final netlist logs in {netlist_folder}")

# Read every log before printing, so that a missing one stops the table
table = {}
for name, figures in runs.items():
    columns = {"RTL": read_log(os.path.join(rtl_folder, f"run.{name}.log"), figures)}
    if not arguments.rtl_only:
        for start in STARTS:
            columns[f"netlist {start}"] = read_log(os.path.join(netlist_folder, f"run.{name}.{start}.log"), figures)
    table[name] = (figures, columns)
    print(f"bench_record: read {name}: " + ", ".join(columns))

# Print one table a run
broken = []
for name, (figures, columns) in table.items():
    rows = [["", *columns]]
    for figure in figures:
        rows.append([f"FIGURE {figure}", *(found["figures"][figure] for found in columns.values())])
    rows.append(["stall cycles", *(str(found["edges"][0]) for found in columns.values())])
    rows.append(["sweep wait cycles", *(str(found["edges"][2]) for found in columns.values())])
    rows.append(["records in order", *(order_statement(found) for found in columns.values())])
    rows.append(["verdict", *(found["verdict"] for found in columns.values())])
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    print()
    print(name)
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    broken += [f"{name} ({column})" for column, found in columns.items() if order_statement(found).startswith("NO")]

print()
if broken:
    fail("records lost, reordered or failed in " + ", ".join(broken))
print(f"bench_record: {len(table)} runs, every record in order")
