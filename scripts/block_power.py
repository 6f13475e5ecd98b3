#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001


def fail(message):
    sys.exit(f"block_power: FAIL {message}")


parser = argparse.ArgumentParser(description="Block power by the specification's memory figures.")
parser.add_argument("run", nargs="?", default="build/signoff/latdec", help="sign-off output folder of the run")
parser.add_argument("--limits", default="signoff/latdec.limits.toml")
args = parser.parse_args()
run = Path(args.run)

# SIGN-OFF REPORT
report_path = run / "report.json"
try:
    report = json.loads(report_path.read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path}: {error}")
power_check = report.get("checks", {}).get("power")
if not power_check:
    fail(f"{report_path} has no power check")
if power_check.get("status") != "pass":
    fail(f"the power check of {report_path} is '{power_check.get('status')}', not 'pass'")
figures = report.get("figures", {})
for name in ("power_mw", "macro_power_mw"):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{report_path} has no figure {name}")
power_mw = figures["power_mw"]
macro_power_mw = figures["macro_power_mw"]
workload = next((item.get("text") for item in power_check.get("items", []) if item.get("name") == "total"), None)
if not workload:
    fail(f"{report_path} has no power item 'total'")

# MEMORY FIGURES
try:
    limits = tomllib.loads(Path(args.limits).read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.limits}: {error}")
figure_mw = limits.get("power", {}).get("macro_mw")
if not isinstance(figure_mw, dict) or not figure_mw:
    fail(f"{args.limits} has no [power] macro_mw")
for master, value in figure_mw.items():
    if not isinstance(value, (int, float)) or value < 0:
        fail(f"{args.limits}: macro_mw.{master} = {value!r} is not a power in mW")

# PER-INSTANCE POWER
table_path = run / "power" / "instances.tsv"
logic_w = 0.0
logic_count = 0
memory_w = Counter()
memory_count = Counter()
try:
    with open(table_path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != COLUMNS:
                    fail(f"{table_path}:1: header is {fields}, expected {COLUMNS}")
                continue
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{table_path}:{number}: unparsed line '{line.rstrip()}'")
            try:
                total_w = float(fields[5])
            except ValueError:
                fail(f"{table_path}:{number}: unparsed power '{fields[5]}'")
            if not math.isfinite(total_w) or total_w < 0:
                fail(f"{table_path}:{number}: power {fields[5]} W of {fields[0]}")
            cell = fields[1]
            if STANDARD_CELL.search(cell):
                logic_w += total_w
                logic_count += 1
            elif cell in figure_mw:
                memory_w[cell] += total_w
                memory_count[cell] += 1
            else:
                fail(f"{table_path}:{number}: {fields[0]} is a {cell}, which is no standard cell "
                     f"and has no figure in [power] macro_mw of {args.limits}")
except OSError as error:
    fail(f"cannot read {table_path}: {error}")
if logic_count == 0:
    fail(f"{table_path} lists no standard cell")

# CROSS-CHECKS
# Sign-off's power_mw is the sum of the table plus each memory's figure, so the logic
# must match power_mw - macro_power_mw and the added part must match the figures.
logic_mw = logic_w * 1e3
liberty_mw = sum(memory_w.values()) * 1e3
specification_mw = sum(memory_count[master] * figure_mw[master] for master in memory_count)
added_mw = macro_power_mw - liberty_mw
if abs(logic_mw - (power_mw - macro_power_mw)) > TOLERANCE_MW:
    fail(f"logic sums to {logic_mw:.4f} mW in {table_path}, but power_mw - macro_power_mw "
         f"is {power_mw - macro_power_mw:.4f} mW")
if abs(added_mw - specification_mw) > TOLERANCE_MW:
    fail(f"sign-off added {added_mw:.4f} mW to the memories' Liberty power, but [power] macro_mw "
         f"gives {specification_mw:.4f} mW for these memories")

# SUMMARY
print(f"run {run}: {workload}")
print()
print("by the specification's memory figures")
print(f"  logic                        {logic_mw:8.3f} mW  {logic_count} instances")
for master in sorted(memory_count):
    share = memory_count[master] * figure_mw[master]
    print(f"  {master:<28} {share:8.3f} mW  {memory_count[master]} x {figure_mw[master]:g} mW")
print(f"  memories                     {specification_mw:8.3f} mW  {sum(memory_count.values())} memories")
print(f"  block                        {logic_mw + specification_mw:8.3f} mW")
print()
print("sign-off power_mw")
print(f"  logic                        {logic_mw:8.3f} mW")
print(f"  memories, Liberty            {liberty_mw:8.3f} mW")
print(f"  memories, macro_mw           {added_mw:8.3f} mW")
print(f"  power_mw                     {power_mw:8.3f} mW  macro_power_mw {macro_power_mw:.3f} mW")
