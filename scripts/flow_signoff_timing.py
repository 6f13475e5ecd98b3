import argparse
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# check: sign-off corner, timer side, path report
CHECKS = {"setup": ("SS", "max", "setup.rpt"), "hold": ("FF", "min", "hold.rpt")}
SIDES = ("max", "min")
NOT_NUMBERS = ("untimed", "not_found")


def fail(message):
    sys.exit(f"flow_signoff_timing: {message}")


def rst_table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append(rule)
    return lines + [rule, ""]


def need(path):
    if not path.is_file():
        fail(f"missing report {path}")
    return path


# SIGN-OFF FACTS
# sta.tsv lists every endpoint of every path group with its pin and slack in ns to 1 fs, the
# latency of every clock sink and the reference pins. Values are turned into ps here.
def read_facts(path):
    facts = {"slack": {side: {} for side in SIDES}, "worst": {}, "sinks": [], "reference": {}, "nearest": {}}
    ended = False
    for number, line in enumerate(need(path).open(), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if ended:
            fail(f"{path}:{number}: line after the end line")
        try:
            if kind == "slack":
                side, role, port, value, pin, start = fields[1:]
                if side not in SIDES or port not in ("0", "1") or not pin:
                    raise ValueError
                value = float(value) * 1e3
                if value < facts["slack"][side].get(pin, float("inf")):
                    facts["slack"][side][pin] = value
            elif kind == "worst":
                side, value = fields[1:]
                if side not in SIDES:
                    raise ValueError
                facts["worst"][side] = float(value) * 1e3
            elif kind == "sink":
                clock, pin, value = fields[1:]
                if clock == "clk":
                    facts["sinks"].append(float(value) * 1e3)
            elif kind == "reference":
                clock, pin, value = fields[1:]
                facts["reference"][(clock, pin)] = float(value) * 1e3
            elif kind == "nearest":
                key, = fields[1:]
                clock, pin = key.split(",", 1)
                facts["nearest"].setdefault(clock, set()).add(pin)
            elif kind == "end":
                if len(fields) != 1:
                    raise ValueError
                ended = True
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    if not ended:
        fail(f"{path} has no end line, so it is cut short")

    # A report cut short between its slack lines still carries the worst slack that the timer
    # gave, which then differs from the worst of the lines read.
    for side in SIDES:
        if side not in facts["worst"] or not facts["slack"][side]:
            fail(f"{path} gives no {side} slack")
        least = min(facts["slack"][side].values())
        if abs(least - facts["worst"][side]) > 0.002:
            fail(f"{path}: the worst {side} slack is {facts['worst'][side]:.3f} ps, "
                 f"but the worst of its endpoint lines is {least:.3f} ps")
    if not facts["sinks"]:
        fail(f"{path} lists no sink of clk")
    return facts


# The pins that the mode's SDC, as sign-off's timer holds it, counts the clk port budgets from.
def reference_pins(path):
    pins = set()
    for number, line in enumerate(need(path).open(), 1):
        if not re.match(r"set_(input|output)_delay ", line) or "-reference_pin" not in line:
            continue
        found = re.search(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]", line)
        if not found:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
        if found.group(1) == "clk":
            pins.add(found.group(2))
    if len(pins) != 1:
        fail(f"{path} gives {len(pins)} reference pins for clk: {sorted(pins)}")
    return pins.pop()


# The path report holds the worst five paths of each path group to 0.1 ps. Each of its paths must
# end on an endpoint of sta.tsv that is no better, and its worst path must be the worst there.
def check_path_report(path, slacks, worst):
    text = need(path).read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path} holds no path")
    least = None
    for block in blocks:
        lines = block.splitlines()
        arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        ending = re.search(r"[\^v] (\S+) \(\S+\)$", lines[arrival - 1]) if arrival else None
        result = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$", block, re.M)
        if not ending or not result:
            fail(f"{path}: unparsed path from {lines[0].split()[0]!r}")
        pin = ending.group(1)
        slack = float(result.group(1)) * 1e3
        if pin not in slacks:
            fail(f"{path}: endpoint {pin} is missing from sta.tsv")
        if slacks[pin] > slack + 0.05:
            fail(f"{path}: {pin} has {slack:.1f} ps here and {slacks[pin]:.3f} ps in sta.tsv")
        least = slack if least is None else min(least, slack)
    if abs(least - worst) > 0.05:
        fail(f"{path}: the worst slack is {least:.1f} ps here and {worst:.3f} ps in sta.tsv")


def signoff_mode(folder, count):
    result = {"endpoints": {}, "arrival": {}}
    for check, (corner, side, report) in CHECKS.items():
        timing = folder / corner
        facts = read_facts(timing / "sta.tsv")
        check_path_report(timing / report, facts["slack"][side], facts["worst"][side])
        ranked = sorted(facts["slack"][side].items(), key=lambda item: (item[1], item[0]))
        if len(ranked) < count:
            fail(f"{timing / 'sta.tsv'} has {len(ranked)} {check} endpoints, fewer than {count}")
        result["endpoints"][check] = ranked[:count]

        pin = reference_pins(timing / "effective.sdc")
        if facts["nearest"].get("clk") != {pin}:
            fail(f"{timing}: effective.sdc counts clk budgets from {pin}, "
                 f"sta.tsv names {sorted(facts['nearest'].get('clk', []))}")
        if ("clk", pin) not in facts["reference"]:
            fail(f"{timing / 'sta.tsv'} gives no arrival for the reference pin {pin}")
        mean = sum(facts["sinks"]) / len(facts["sinks"])
        result["arrival"][corner] = (pin, facts["reference"][("clk", pin)], mean)
    return result


# FLOW SESSION
def run_flow_session(endpoints, work, threads):
    for name in ("FLOW_DIR", "PLATFORM_DIR", "SLOW_LIB", "FAST_LIB", "MACRO_LIB", "FLOW_SDC", "RC_TCL", "CTS_WIRE_LAYER"):
        if not os.environ.get(name):
            fail(f"{name} is not set, so run this through make flow-signoff-table")
    endpoint_file = work / "endpoints.txt"
    endpoint_file.write_text("".join(f"{pin}\n" for pin in endpoints))
    output = work / "flow_slack.tsv"
    output.unlink(missing_ok=True)
    log = work / "flow_endpoint_slack.log"
    with log.open("w") as handle:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads",
                                 str(threads), "-exit", "scripts/flow_endpoint_slack.tcl"], cwd=ROOT,
                                env=dict(os.environ, NUM_THREADS=str(threads), FLOW_SLACK_ENDPOINTS=str(endpoint_file),
                                         FLOW_SLACK_OUT=str(output)), stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.is_file():
        fail(f"the flow session failed, see {log}")
    return output


def read_flow(path):
    flow = {"mean": {}, "chosen": [], "endpoints": {}}
    ended = False
    for number, line in enumerate(need(path).open(), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if ended:
                raise ValueError
            if fields[0] == "mean":
                _, clock, corner, value = fields
                flow["mean"][(clock, corner)] = float(value)
            elif fields[0] == "chosen":
                _, clock, pin, corner, value = fields
                flow["chosen"].append((clock, pin, corner, float(value)))
            elif fields[0] == "endpoint":
                _, pin, setup, hold = fields
                flow["endpoints"][pin] = {"setup": value_of(setup), "hold": value_of(hold)}
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    if not ended:
        fail(f"{path} has no end line, so it is cut short")
    for corner in ("ss", "ff"):
        if ("clk", corner) not in flow["mean"]:
            fail(f"{path} gives no mean clk arrival at {corner}")
    if not any(clock == "clk" for clock, *_ in flow["chosen"]):
        fail(f"{path} names no reference register for clk")
    return flow


def value_of(text):
    return text if text in NOT_NUMBERS else float(text)


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run")
parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, for the modes")
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--count", type=int, default=50)
parser.add_argument("--limit", type=float, default=2.0, help="gap in ps above which a row is flagged")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--flow-slack", type=Path, help="output of an earlier flow session, in place of a new one")
args = parser.parse_args()

modes = [mode["name"] for mode in tomllib.loads(need(args.config).read_text()).get("mode", [])]
if not modes:
    fail(f"{args.config} gives no mode")
signoff = {mode: signoff_mode(args.signoff / "timing" / mode, args.count) for mode in modes}

endpoints = sorted({pin for mode in signoff.values() for rows in mode["endpoints"].values() for pin, _ in rows})
args.work.mkdir(parents=True, exist_ok=True)
flow_path = args.flow_slack or run_flow_session(endpoints, args.work.resolve(), args.threads)
flow = read_flow(flow_path)
missing = [pin for pin in endpoints if pin not in flow["endpoints"]]
if missing:
    fail(f"{len(missing)} of {len(endpoints)} endpoints are missing from {flow_path}, the first is {missing[0]}")

# TABLE
rows = []
counts = {}
for mode in modes:
    gaps = {"setup": 0, "hold": 0}
    unmatched = 0
    for check in CHECKS:
        for pin, signoff_slack in signoff[mode]["endpoints"][check]:
            flow_slack = flow["endpoints"][pin][check]
            if flow_slack in NOT_NUMBERS:
                unmatched += 1
                rows.append((mode, check, pin, f"{signoff_slack:.2f}", flow_slack.replace("_", " "), "", flow_slack.replace("_", " ")))
                continue
            gap = flow_slack - signoff_slack
            flag = abs(gap) > args.limit
            gaps[check] += flag
            rows.append((mode, check, pin, f"{signoff_slack:.2f}", f"{flow_slack:.2f}", f"{gap:+.2f}", "gap" if flag else ""))
    counts[mode] = (gaps, unmatched)

summary = "Gaps above {:g} ps: ".format(args.limit) + ", ".join(
    f"{mode} {sum(gaps.values())} of {2 * args.count} (setup {gaps['setup']}, hold {gaps['hold']}"
    + (f", {unmatched} not timed or not found in the flow" if unmatched else "") + ")"
    for mode, (gaps, unmatched) in counts.items()) + "."

arrival_rows = []
for mode in modes:
    for corner, (pin, arrival, mean) in sorted(signoff[mode]["arrival"].items(), reverse=True):
        arrival_rows.append(("sign-off", mode, corner, pin, f"{arrival:.2f}", f"{mean:.2f}"))
for clock, pin, corner, arrival in flow["chosen"]:
    if clock == "clk":
        arrival_rows.append(("flow", "flow SDC", corner, pin, f"{arrival:.2f}", f"{flow['mean'][('clk', corner)]:.2f}"))

def either(values):
    return " or ".join(sorted(set(values)))


flow_references = either(pin for clock, pin, *_ in flow["chosen"] if clock == "clk")
signoff_sides = []
for corner in ("SS", "FF"):
    pins = either(signoff[mode]["arrival"][corner][0] for mode in modes)
    means = either(f"{signoff[mode]['arrival'][corner][2]:.2f} ps" for mode in modes)
    signoff_sides.append(f"{pins} at {corner} (mean clk arrival {means})")
flow_means = " and ".join(f"{flow['mean'][('clk', corner)]:.2f} ps at {corner}" for corner in ("ss", "ff"))
header = (f"In every mode sign-off counts the clk port budgets from {' and from '.join(signoff_sides)}. "
          f"The flow counts them from {flow_references} at both corners (mean clk arrival {flow_means}).")

title = f"Flow and sign-off endpoint slack, run {args.run}"
notes = [
    f"For every sign-off mode ({', '.join(modes)}) the table takes the {args.count} worst setup endpoints "
    f"at SS and the {args.count} worst hold endpoints at FF of the sign-off run and sets the flow's slack "
    f"of the same pins beside them, in ps. The gap is the flow's slack less sign-off's, and a gap of "
    f"more than {args.limit:g} ps either way is flagged.",
    "The flow figures were re-timed with the SDC read after the parasitics. The session loads "
    "final.odb with the corners ss and ff, reads 6_2_eco.spef for each corner and then reads the "
    "flow SDC with read_tree_constraints, which also leaves out the setup paths from scan_en and "
    "test_mode and propagates the clocks. The ECO stage times its block in the same order: it "
    "extracts the block, reads the SPEF for each corner and then reads the flow SDC, once before "
    "its first round and again at the end of every round, after the round's cells are placed, "
    "routed and extracted. Its last timing is thus on 6_2_eco.spef with the SDC read after it, as "
    "here. Builds up to r12 read the ECO's SDC before the parasitics instead. The flow has one SDC "
    "for every mode, so a pin has the same flow slack in every mode. Setup is taken at ss and hold "
    "at ff, each as the worst over the path groups that end at the pin.",
    "Sign-off's figures are read from sta.tsv of each mode and corner, which gives every endpoint "
    "pin of every path group to 1 fs. The path reports (setup.rpt, hold.rpt) hold only the five "
    "worst paths of each group, name the endpoint's instance and not its pin and round to 0.1 ps, "
    "so they are read only to check sta.tsv against. The reference register is the one that "
    "effective.sdc counts the clk port budgets from. Its arrival and the mean arrival over every clk "
    "sink come from sta.tsv. Every arrival here is the midpoint of the early and late arrival, "
    "as at_mean_arrival measures it.",
    header,
]
lines = [
    f".. Generated by scripts/flow_signoff_timing.py (with scripts/flow_endpoint_slack.tcl) for run "
    f"{args.run} from {args.signoff} and {os.environ.get('FLOW_DIR', flow_path)}. Everything above "
    "the section Causes is generated and is not to be edited.",
    "",
    title,
    "=" * len(title),
    "",
]
for note in notes:
    lines += textwrap.wrap(note, 96, break_on_hyphens=False) + [""]
lines += ["Clock arrivals", "--------------", ""]
lines += rst_table(("side", "mode", "corner", "clk reference register", "arrival ps", "mean ps"), arrival_rows)
lines += ["Endpoints", "---------", ""]
lines += rst_table(("mode", "check", "endpoint", "sign-off ps", "flow ps", "gap ps", "flag"), rows)
lines += textwrap.wrap(summary, 96, break_on_hyphens=False) + [""]

args.out.write_text("\n".join(lines).rstrip() + "\n")
print(summary)
print(f"wrote {args.out}: {len(rows)} rows")
