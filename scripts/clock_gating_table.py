import argparse
import collections
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MIN_FLOPS = 8
LIMITS = (0.50, 0.25, 0.10)

# Register cells of the coarse netlist, and whether they have an enable
REGISTER_TYPES = {"$dff": False, "$adff": False, "$sdff": False,
                  "$dffe": True, "$adffe": True, "$sdffce": True, "$sdffe": True}


def fail(message):
    sys.exit(f"clock_gating_table: {message}")


def rst_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(rule)
    return lines + [rule, ""]


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--registers", required=True, type=Path)
parser.add_argument("--power", required=True, type=Path)
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()
work = args.work.resolve()
work.mkdir(parents=True, exist_ok=True)
for name in ("SLOW_LIB", "MACRO_LIB", "MACRO_NAMES", "SYNTH_TOP", "SYNTH_PARAMS", "RTL_FILES"):
    if not os.environ.get(name):
        fail(f"{name} is not set, so run this through make clock-gating-table")
top = os.environ["SYNTH_TOP"]
clock_ports = [clock["port"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]]

# REGISTER LIST
# Flops that FSM recoding rebuilt have "-" for module and register, and take the
# register from their instance name.
flops = {}
for number, line in enumerate(args.registers.read_text().splitlines(), 1):
    fields = [field.strip("{}") for field in re.findall(r"\{[^{}]*\}|[^\s{}]+", line)]
    if len(fields) != 3:
        fail(f"{args.registers}:{number}: unparsed line {line!r}")
    instance, module, register = fields
    if register == "-":
        register = re.sub(r"(\[\d+\])?_reg$", "", instance)
        module = None
    flops[instance] = (register, module)
if not flops:
    fail(f"{args.registers} holds no flops")

# POWER REPORT
internal = {}
with open(args.power) as report:
    header = report.readline().rstrip("\n")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{args.power}:1: unexpected header {header!r}")
    for number, line in enumerate(report, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{args.power}:{number}: unparsed line {line.rstrip()!r}")
        internal[fields[0]] = (fields[1], values[0])
missing = [instance for instance in flops if instance not in internal]
if missing:
    fail(f"{len(missing)} flops of {args.registers} are missing from {args.power}, the first is {missing[0]}")
for instance in flops:
    if not re.match(r"(SDF|DFF)", internal[instance][0]):
        fail(f"{instance} is a {internal[instance][0]} in {args.power}, not a flop")

# COARSE NETLIST
subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-c", "scripts/clock_gating_netlist.tcl"],
               cwd=ROOT, env=dict(os.environ, CLOCK_GATING_DIR=str(work)), check=True)

# Only the top module is read, and a statement unknown here (a process or a
# memory, say) stops the script.
il_path = work / "registers.il"
il_text = il_path.read_text()
cells = []
module = None
cell = None
attributes = {}
for number, line in enumerate(il_text.splitlines(), 1):
    words = line.split(None, 2)
    if not words:
        continue
    key = words[0]
    if key == "module":
        module = words[1]
    elif module != "\\" + top:
        continue
    elif key == "attribute":
        attributes[words[1].lstrip("\\")] = words[2].strip('"')
    elif key == "wire":
        attributes = {}
    elif key == "cell":
        cell = {"type": words[1], "name": words[2], "attributes": attributes, "parameters": {}, "ports": {}}
        attributes = {}
    elif key in ("parameter", "connect") and cell:
        cell["parameters" if key == "parameter" else "ports"][words[1].lstrip("\\")] = words[2]
    elif key == "connect":
        pass
    elif key == "end" and cell:
        cells.append(cell)
        cell = None
    elif key == "end":
        module = None
    else:
        fail(f"{il_path}:{number}: unparsed line {line.strip()!r}")
if not cells:
    fail(f"{il_path} has no cells in module {top}")

gates = {c["ports"]["GCLK"]: c for c in cells if c["type"].startswith("\\ICG")}
banks = collections.defaultdict(list)
for c in cells:
    if c["type"] in REGISTER_TYPES:
        if "register" not in c["attributes"]:
            fail(f"register cell {c['name']} has no register name")
        banks[c["attributes"]["register"]].append(c)
    elif re.search(r"ff|latch|sr\b|mem", c["type"]):
        fail(f"cell {c['name']} of type {c['type']} is not handled")

listed = {register for register, _ in flops.values()}
for register in sorted(listed - banks.keys()):
    fail(f"register {register} of {args.registers} matches no register cell of the RTL")
for register in sorted(banks.keys() - listed):
    fail(f"register {register} of the RTL matches no flop of {args.registers}")

# PROBES
# Each register cell gets named wires for its clock, enable, synchronous reset and
# output. The top module counts, per register, the edges of the register's own
# clock at which it loads and the edges after which its value has changed. A gated
# clock has edges only while its gate is open.
probe_wires = []
probe_lines = ["", "  // PROBES"]
bank_info = {}
for index, (register, group) in enumerate(sorted(banks.items())):
    clocks = {(c["ports"]["CLK"], c["parameters"]["CLK_POLARITY"]) for c in group}
    if len(clocks) != 1:
        fail(f"register {register} has cells on {len(clocks)} clocks")
    clock, polarity = clocks.pop()
    root = clock
    while root in gates:
        root = gates[root]["ports"]["CLK"]
    if root.lstrip("\\") not in clock_ports:
        fail(f"register {register} is clocked by {clock}, which reaches no clock port")
    sources = {Path(c["attributes"].get("src", "-").split(":")[0]).stem for c in group}
    asynchronous = any(c["type"].startswith("$ad") for c in group)
    bank_info[register] = (index, sources.pop() if len(sources) == 1 else "-", root.lstrip("\\"),
                           clock in gates, asynchronous)

    name = f"cg_{index}"
    terms = []
    outputs = []
    for part, c in enumerate(group):
        wire = f"{name}_{part}"
        width = int(c["parameters"]["WIDTH"])
        probe_wires += [f"  wire width {width} \\{wire}_q", f"  connect \\{wire}_q {c['ports']['Q']}"]
        outputs.append(f"{wire}_q")
        if not REGISTER_TYPES[c["type"]]:
            terms.append("1'b1")
            continue
        probe_wires += [f"  wire \\{wire}_en", f"  connect \\{wire}_en {c['ports']['EN']}"]
        term = f"{wire}_en == 1'b{c['parameters']['EN_POLARITY'][-1]}"
        if c["type"] == "$sdffe":
            probe_wires += [f"  wire \\{wire}_srst", f"  connect \\{wire}_srst {c['ports']['SRST']}"]
            term += f" || {wire}_srst == 1'b{c['parameters']['SRST_POLARITY'][-1]}"
        terms.append(term)
    probe_wires += [f"  wire \\{name}_clk", f"  connect \\{name}_clk {clock}"]

    edge = "negedge" if polarity[-1] == "0" else "posedge"
    value = "{" + ", ".join(outputs) + "}"
    bits = sum(int(c["parameters"]["WIDTH"]) for c in group)
    probe_lines += [
        f"  reg [63:0] {name}_ticks = 64'd0;",
        f"  reg [63:0] {name}_loads = 64'd0;",
        f"  reg [63:0] {name}_changes = 64'd0;",
        f"  reg {name}_seen = 1'b0;",
        f"  reg [{bits - 1}:0] {name}_last;",
        f"  always @({edge} {name}_clk) begin",
        f"    {name}_ticks <= {name}_ticks + 64'd1;",
        f"    if ({' || '.join(terms)}) {name}_loads <= {name}_loads + 64'd1;",
        f"    if ({name}_seen && {value} != {name}_last) {name}_changes <= {name}_changes + 64'd1;",
        f"    {name}_last <= {value};",
        f"    {name}_seen <= 1'b1;",
        "  end"]

for port in clock_ports:
    probe_lines += [f"  reg [63:0] cg_{port}_cycles = 64'd0;",
                    f"  always @(posedge {port}) cg_{port}_cycles <= cg_{port}_cycles + 64'd1;"]
probe_lines.append("  final begin")
probe_lines += [f'    $display("CLOCK_GATING cycles {port} %0d", cg_{port}_cycles);' for port in clock_ports]
for index, *_ in bank_info.values():
    probe_lines.append(f'    $display("CLOCK_GATING register {index} %0d %0d %0d", '
                       f'cg_{index}_ticks, cg_{index}_loads, cg_{index}_changes);')
probe_lines.append("  end")

start = il_text.index(f"\nmodule \\{top}\n")
end = il_text.index("\nend\n", start)
(work / "probes.il").write_text(il_text[:end] + "\n" + "\n".join(probe_wires) + il_text[end:])

# Cells that write_verilog would leave as instances are lowered to logic first.
netlist_path = work / "netlist.sv"
subprocess.run(["yosys", "-q", "-p", f"read_rtlil {work / 'probes.il'}; maccmap -unmap; bwmuxmap; "
                f"techmap t:$alu; write_verilog -norename -noattr -selected {netlist_path}"], check=True)
netlist = netlist_path.read_text()
start = netlist.index(f"module {top}(")
end = netlist.index("endmodule", start)
netlist_path.write_text(netlist[:end] + "\n".join(probe_lines) + "\n" + netlist[end:])

# WORKLOAD RUN
bench = work / "bench"
log_path = bench / "run.test=workload.log"
log_path.unlink(missing_ok=True)
result = subprocess.run(["scripts/run_bench.sh", "test=workload"], cwd=ROOT,
                        env=dict(os.environ, RTL=str(netlist_path), BENCH_BUILD=str(bench)))
log = log_path.read_text() if log_path.exists() else ""
if result.returncode != 0 or not re.search(r"^BENCH PASS$", log, re.M):
    fail(f"the workload run did not pass, see {log_path}")
cycles = {port: int(count) for port, count in re.findall(r"^CLOCK_GATING cycles (\S+) (\d+)$", log, re.M)}
counts = {int(index): (int(ticks), int(loads), int(changes)) for index, ticks, loads, changes
          in re.findall(r"^CLOCK_GATING register (\d+) (\d+) (\d+) (\d+)$", log, re.M)}
if set(cycles) != set(clock_ports) or set(counts) != {info[0] for info in bank_info.values()}:
    fail(f"{log_path} lacks some of the probe counts")
for port in clock_ports:
    if cycles[port] == 0:
        fail(f"clock {port} has no cycles in the workload run")

# TABLE
instances = collections.defaultdict(list)
list_modules = collections.defaultdict(set)
for instance, (register, module) in flops.items():
    instances[register].append(instance)
    if module:
        list_modules[register].add(module)

rows = []
for register, (index, module, clock, gated, asynchronous) in bank_info.items():
    if list_modules[register] and list_modules[register] != {module}:
        fail(f"register {register} is in module {module} here and in {sorted(list_modules[register])} "
             f"in {args.registers}")
    ticks, loads, changes = counts[index]
    # An asynchronous reset can change a register without a load.
    if changes > loads and not asynchronous:
        fail(f"register {register} changed at {changes} edges but loaded at only {loads}")
    power = sum(internal[instance][1] for instance in instances[register])
    rows.append((register, module, len(instances[register]), clock, gated,
                 loads / cycles[clock], changes / cycles[clock], power, ticks / cycles[clock]))
rows.sort(key=lambda row: (-row[7], row[0]))

commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], cwd=ROOT,
                        capture_output=True, text=True, check=True).stdout.strip()
title = f"Clock gating activity, run {args.run}"
clock_counts = [f"{cycles[port]:,} cycles of {port}" for port in clock_ports]
recoded = sorted({register for register, module in flops.values() if module is None})
notes = [
    "Every RTL register of 8 flops or more is listed, largest flop internal power first. The load "
    "column is the share of the cycles of the register's root clock in the workload run "
    "(+test=workload) in which the register can take a new value, because its enable, its load "
    "condition or its synchronous reset holds. A register without an enable loads in every cycle. "
    "A register behind an existing clock gate counts only the cycles in which its gated clock "
    "ticks and its enable holds, and the clock column gives the share of cycles in which that "
    "clock ticks. The change column is the share of cycles after which its value "
    "differed. It can exceed the load column only for a register with an asynchronous reset, and "
    "the script stops if it does so for any other.",
    "The counts come from the bench run on the coarse netlist of the RTL (synthesis up to fine "
    "mapping, registers kept apart, no FSM recoding), in which every register cell carries its "
    "clock, enable and synchronous reset. That run passed, taking "
    f"{', '.join(clock_counts[:-1])} and {clock_counts[-1]}.",
    "The flop count is that of the final netlist. The power column is the sum of the internal "
    "power of the register's flops in the sign-off per-instance power report (TT, workload "
    "activity). It is drawn inside the flop cells, mostly at the clock edges, and holds neither "
    "the clock tree buffers, the clock wiring nor the clock gates.",
]
if recoded:
    names = ", ".join(recoded[:-1]) + " and " + recoded[-1] if len(recoded) > 1 else recoded[0]
    notes.append(f"Synthesis recodes {names}. Their loads are counted in the RTL coding, "
                 "and their flop count and power are those of the recoded flops.")
lines = [
    f".. Generated by scripts/clock_gating_table.py for run {args.run} from {args.registers} and "
    f"{args.power}, with the RTL last changed in commit {commit}. Do not edit.",
    "",
    title,
    "=" * len(title),
    "",
]
for note in notes:
    lines += textwrap.wrap(note, 88) + [""]
lines += rst_table(("register", "module", "flops", "clock", "gated", "clock %", "load %", "change %", "internal uW"),
                   [(register, module, str(count), clock, "yes" if gated else "no", f"{100 * tick:.1f}",
                     f"{100 * load:.1f}", f"{100 * change:.1f}", f"{1e6 * power:.1f}")
                    for register, module, count, clock, gated, load, change, power, tick in rows
                    if count >= MIN_FLOPS])

lines += ["Totals", "------", "", "The totals count every register of the list, also those under 8 flops.", ""]
groups = [("all registers", rows)] + [(f"load under {100 * limit:.0f} %", [row for row in rows if row[5] < limit])
                                      for limit in LIMITS]
total_rows = []
for label, group in groups:
    ungated = [row for row in group if not row[4]]
    total_rows.append((label, str(len(group)), str(sum(row[2] for row in group)), str(sum(row[2] for row in ungated)),
                       f"{1e3 * sum(row[7] for row in group):.2f}", f"{1e3 * sum(row[7] for row in ungated):.2f}"))
lines += rst_table(("registers", "count", "flops", "ungated flops", "internal mW", "ungated mW"), total_rows)

args.out.write_text("\n".join(lines).rstrip() + "\n")
print(f"wrote {args.out}: {len(rows)} registers, {sum(row[2] for row in rows)} flops")
