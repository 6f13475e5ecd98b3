#!/usr/bin/env bash
set -euo pipefail
root=$(realpath "$(dirname "$0")/..")
odb=$(realpath -m "${FINAL_ODB:-$root/build/flow/final.odb}")
description=$(realpath -m "${SCAN_DESCRIPTION:-$root/build/flow/scan_description.txt}")
cd "$root"

for input in "$odb" "$description" tb/scan_shift_tb.sv; do
  if [ ! -s "$input" ]; then
    echo "SCAN FAIL: $input is missing or empty"
    exit 1
  fi
done
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
if [ ! -d "$cells" ]; then
  echo "SCAN FAIL: no ASAP7 cell models under $cells"
  exit 1
fi

build=${SCAN_BUILD:-build/verif/scan}/$(basename "$(dirname "$odb")")
mkdir -p "$build"
echo "netlist from $odb, chains from $description, work in $build"

# NETLIST
# A net left over from the tied-off scan_out of the RTL can keep the name of its port
# after stitching. write_verilog would then give the port a second driver, so such a
# net is renamed first.
cat > "$build/write_netlist.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
  set name [\$bterm getName]
  set net [\$block findNet \$name]
  if {\$net ne "NULL" && \$net ne "" && [\$bterm getNet] ne \$net} {
    puts "NOTE: net \$name is not the net of port \$name, renamed to \${name}_detached"
    \$net rename "\${name}_detached"
  }
}
write_verilog $(realpath "$build")/netlist.v
TCL
openroad -no_init -threads 1 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
  || { tail -20 "$build/write_netlist.log"; echo "SCAN FAIL: openroad could not write the netlist"; exit 1; }
grep '^NOTE' "$build/write_netlist.log" || true

# DESCRIPTION, CHAIN TRACE AND PATTERN
# The kit models come in the R flavour only. The L and SL cells have the same function,
# so the simulated copy of the netlist names their R twins.
trace_status=0
python3 - "$build" "$description" <<'PYTHON' || trace_status=$?
import random, re, sys

build, description_file = sys.argv[1:]
PORTS = ("scan_en", "test_mode", "rst_n", "reg_rst_n", "trst_n")
CHAINS = 16
DUMPS = 32

# DESCRIPTION
def keyed(values, keys):
    pairs = dict(zip(values[::2], values[1::2]))
    if len(values) % 2 or sorted(pairs) != sorted(keys):
        raise ValueError
    return pairs

problems = []
header = {"settings": {}, "clocks": {}}
chains = {}
chain = None
for number, line in enumerate(open(description_file), 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    record, values = fields[0], fields[1:]
    try:
        if record == "flop":
            position, name, clock, load, unload = values
            chain["flops"].append((int(position), name, clock, int(load), int(unload)))
        elif record == "lockup":
            info = keyed(values[1:], ("clock", "after"))
            chain["lockups"].append((values[0], info["clock"], int(info["after"])))
        elif record == "segment":
            info = keyed(values[1:], ("clock", "first", "last"))
            chain["segments"].append((info["clock"], int(info["first"]), int(info["last"])))
        elif record == "chain":
            if chain is not None:
                raise ValueError
            info = keyed(values[1:], ("scan_in", "scan_out", "length", "lockups", "inversions", "polarity"))
            chain = {"index": int(values[0]), "in": info["scan_in"], "out": info["scan_out"],
                     "length": int(info["length"]), "lockup_count": int(info["lockups"]),
                     "inversions": int(info["inversions"]), "polarity": info["polarity"],
                     "flops": [], "lockups": [], "segments": []}
        elif record == "end":
            if values != ["chain", str(chain["index"])] or chain["index"] in chains:
                raise ValueError
            chains[chain["index"]] = chain
            chain = None
        elif record == "block":
            (header["block"],) = values
        elif record == "shift_frequency":
            (frequency,) = values
            header["frequency"] = float(frequency)
        elif record == "clock":
            info = keyed(values[1:], ("shift_period", "capture_period"))
            header["clocks"][values[0]] = float(info["shift_period"])
        elif record == "setting":
            info = keyed(values[1:], ("shift", "capture"))
            header["settings"][values[0]] = (info["shift"], info["capture"])
        elif record == "chains":
            info = keyed(values[1:], ("flops",))
            header["chains"], header["flops"] = int(values[0]), int(info["flops"])
        else:
            raise ValueError
    except (ValueError, TypeError, KeyError, AttributeError):
        problems.append(f"line {number} does not read as a description record: {line.strip()}")
if chain is not None:
    problems.append(f"chain {chain['index']} has no end")

for key in ("block", "frequency", "chains"):
    if key not in header:
        problems.append(f"no {key} record")
if sorted(chains) != list(range(CHAINS)) or header.get("chains") != len(chains):
    problems.append(f"chains {sorted(chains)} described under a count of {header.get('chains')}, "
                    f"the netlist has {CHAINS}")
settings = header["settings"]
if sorted(settings) != sorted(PORTS):
    problems.append(f"settings for {sorted(settings)}, expected {sorted(PORTS)}")
for port, (shift, capture) in settings.items():
    if shift not in ("0", "1") or capture not in ("0", "1", "pattern"):
        problems.append(f"setting of {port}: shift {shift}, capture {capture}")
for clock in ("clk", "reg_clk"):
    period = header["clocks"].get(clock)
    if period is None or "frequency" in header and abs(period * header["frequency"] - 1000.0) > 1e-6:
        problems.append(f"shift period of {clock} is {period} ns at {header.get('frequency')} MHz")

for index, chain in sorted(chains.items()):
    flops = chain["flops"]
    if [flop[0] for flop in flops] != list(range(len(flops))):
        problems.append(f"chain {index}: flop positions are not 0 to {len(flops) - 1} in order")
    if chain["length"] != len(flops):
        problems.append(f"chain {index}: length {chain['length']}, but {len(flops)} flops listed")
    if chain["lockup_count"] != len(chain["lockups"]):
        problems.append(f"chain {index}: {chain['lockup_count']} lockups, but {len(chain['lockups'])} listed")
    polarity = "inverting" if chain["inversions"] % 2 else "non-inverting"
    if chain["polarity"] != polarity:
        problems.append(f"chain {index}: polarity {chain['polarity']} with {chain['inversions']} inversions")
    for position, name, clock, load, unload in flops:
        if load + unload != chain["inversions"]:
            problems.append(f"chain {index}: flop {position} {name} has {load} + {unload} inversions, "
                            f"the chain {chain['inversions']}")
            break
    covered = [position for clock, first, last in chain["segments"] for position in range(first, last + 1)]
    clocks = [clock for clock, first, last in chain["segments"] for position in range(first, last + 1)]
    if covered != list(range(len(flops))) or clocks != [flop[2] for flop in flops]:
        problems.append(f"chain {index}: segments do not match the clocks of the flops")
    boundaries = [(clock, last) for clock, first, last in chain["segments"][:-1]]
    if sorted((clock, after) for name, clock, after in chain["lockups"]) != sorted(boundaries):
        problems.append(f"chain {index}: lockups do not stand at the segment boundaries")
if sum(chain["length"] for chain in chains.values()) != header.get("flops"):
    problems.append(f"{header.get('flops')} flops in the header, not the sum of the chain lengths")

if problems:
    for problem in problems:
        print(f"ERROR: {problem}")
    print("SCAN FAIL: the description does not read as one or contradicts itself")
    sys.exit(2)

# NETLIST CONNECTIVITY
text = open(f"{build}/netlist.v").read()

def net_name(expression):
    expression = expression.strip()
    return expression[1:].strip() if expression.startswith("\\") else expression

module = re.search(r"^module\s+(\w+)", text, re.M).group(1)
inputs = set(re.findall(r"^\s*input\s+(\w+)\s*;", text, re.M))
alias = {}
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", text, re.M):
    alias[net_name(left)] = net_name(right)

driver = {}
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
outputs = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "rd_out"}
instances = {}
for cell, name, body in instance_re.findall(text):
    if cell in ("module", "wire", "input", "output", "assign"):
        continue
    pins = {pin: net_name(net) for pin, net in pin_re.findall(body)}
    name = net_name(name)
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (name, cell, pin)

def clock_of(name):
    """The port behind a clock pin, through clock buffers and gates."""
    net = instances[name][1]["CLK"]
    for step in range(100):
        net = alias.get(net, net)
        if net in inputs:
            return net
        if net not in driver:
            return None
        source, cell, pin = driver[net]
        if cell.startswith("ICG"):
            net = instances[source][1]["CLK"]
        elif cell.startswith(("BUF", "HB", "INV", "CKINV")):
            net = instances[source][1]["A"]
        else:
            return None
    return None

def trace(chain):
    """Walk from scan_out back to scan_in: flops and lockups in shift order, and each flop's
    inversions from scan_in."""
    path = []
    net = chain["out"]
    for step in range(100000):
        net = alias.get(net, net)
        if net == chain["in"]:
            break
        if net not in driver:
            return None, f"net {net} has no driver after {len(path)} elements"
        name, cell, pin = driver[net]
        if cell.startswith("SDFH"):
            path.append(("flop", name))
            net = instances[name][1]["SI"]
        elif cell.startswith("DLL"):
            path.append(("lockup", name))
            net = instances[name][1]["D"]
        elif cell.startswith(("BUF", "HB")):
            net = instances[name][1]["A"]
        elif cell.startswith("INV"):
            path.append(("inverter", name))
            net = instances[name][1]["A"]
        else:
            return None, f"net {net} is driven by {cell} {name}, which is no scan path cell"
    else:
        return None, "no end found"
    elements = []
    inversions = 0
    for kind, name in reversed(path):
        if kind == "flop":
            elements.append((kind, name, clock_of(name), inversions))
        elif kind == "lockup":
            elements.append((kind, name, clock_of(name)))
        inversions += kind != "lockup"
    return (elements, inversions), None

def element_text(elements, index):
    return " ".join(str(field) for field in elements[index]) if index < len(elements) else "the end"

errors = []
if header["block"] != module:
    errors.append(f"description of block {header['block']}, netlist of {module}")
listed_flops = set()
for index, chain in sorted(chains.items()):
    traced, problem = trace(chain)
    if problem:
        errors.append(f"chain {index}: {problem}")
        continue
    elements, inversions = traced
    described = [("flop", name, clock, load) for position, name, clock, load, unload in chain["flops"]]
    for name, clock, after in sorted(chain["lockups"], key=lambda lockup: -lockup[2]):
        described.insert(after + 1, ("lockup", name, clock))
    listed_flops.update(name for position, name, clock, load, unload in chain["flops"])
    if inversions != chain["inversions"]:
        errors.append(f"chain {index}: {inversions} inversions in the netlist, {chain['inversions']} described")
    if described != elements:
        first = next((i for i, pair in enumerate(zip(described, elements)) if pair[0] != pair[1]),
                     min(len(described), len(elements)))
        errors.append(f"chain {index}: element {first} is {element_text(described, first)} in the description, "
                      f"{element_text(elements, first)} in the netlist")
unlisted = sorted(name for name, (cell, pins) in instances.items() if cell.startswith("SDFH") and name not in listed_flops)
if unlisted:
    errors.append(f"{len(unlisted)} scan flops of the netlist are on no described chain, first {unlisted[0]}")

# SIMULATION INPUTS
# Every chain gets its own random bits, long enough to pass the longest chain twice over 200 bits.
longest = max(chain["length"] for chain in chains.values())
cycles = longest + 400
rng = random.Random(1149)
with open(f"{build}/pattern.hex", "w") as out:
    for cycle in range(cycles):
        out.write(f"{rng.getrandbits(16):04x}\n")

with open(f"{build}/expected.txt", "w") as out:
    for index, chain in sorted(chains.items()):
        out.write(f"chain {index} {chain['length']} {chain['inversions']}\n")
        for position, name, clock, load, unload in chain["flops"]:
            out.write(f"flop {index} {position} {load} {name}\n")

with open(f"{build}/scan_flops.svh", "w") as out:
    out.write("task automatic dump_flops(input int cycle);\n")
    for index, chain in sorted(chains.items()):
        values = ",\n      ".join(f"dut.\\{name} .QN" for position, name, clock, load, unload in chain["flops"])
        out.write(f'  $display("FLOPS %0d {index} %b", cycle, {{\n      {values}}});\n')
    out.write("endtask\n")

period_ps = round(1.0e6 / header["frequency"])
arguments = [f"+cycles={cycles}", f"+period_ps={period_ps}", f"+dumps={DUMPS}"]
arguments += [f"+{port}={settings[port][0]}" for port in PORTS]
open(f"{build}/arguments.txt", "w").write(" ".join(arguments) + "\n")

renamed = re.sub(r"\b(\w+_ASAP7_75t_)(SL|L)\b", r"\1R", text)
open(f"{build}/netlist_r.v", "w").write(renamed)

for error in errors:
    print(f"ERROR: {error}")
print(f"traced {len(chains)} chains, longest {longest} flops, {len(errors)} errors against the netlist")
sys.exit(1 if errors else 0)
PYTHON
if [ "$trace_status" -eq 2 ]; then
  exit 1
fi

# SIMULATE
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v "$cells"/empty.v \
  tb/latdec_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
  "$build/netlist_r.v" tb/scan_shift_tb.sv > "$build/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$build/build.log" | tail -20; echo "SCAN FAIL: the netlist did not compile"; exit 1; }
read -r -a arguments < "$build/arguments.txt"
echo "shift with ${arguments[*]}"
vvp -n "$build/scan_shift.vvp" +pattern="$build/pattern.hex" "${arguments[@]}" > "$build/run.log" 2>&1 || true
if ! grep -q '^SCAN DONE' "$build/run.log"; then
  tail -20 "$build/run.log"
  echo "SCAN FAIL: the shift simulation did not finish"
  exit 1
fi

# COMPARE
# Bit c of the word sampled before edge t must be bit c of the pattern word N edges
# earlier, inverted for an inverting chain, where N is the chain's length. The first
# pattern words are left out because a clock gate latch starts unknown and can turn
# the first edge of its flops into an X. After edge t the flop at position k holds
# the bit of edge t-k, and its QN shows it inverted once more than the flop's load
# inversions.
compare_status=0
python3 - "$build" <<'PYTHON' || compare_status=$?
import sys

build = sys.argv[1]
pattern = [int(line, 16) for line in open(f"{build}/pattern.hex")]
samples = {}
dumps = {}
for line in open(f"{build}/run.log"):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "OUT":
        samples[int(fields[1])] = fields[2].lower()
    elif len(fields) == 4 and fields[0] == "FLOPS":
        dumps[int(fields[1]), int(fields[2])] = fields[3]
cycles = len(pattern)
WARMUP = 4

def out_bit(cycle, chain):
    digit = samples[cycle][3 - chain // 4]
    if digit not in "0123456789abcdef":
        return None
    return (int(digit, 16) >> (chain % 4)) & 1

chains = {}
for line in open(f"{build}/expected.txt"):
    fields = line.split()
    if fields[0] == "chain":
        chains[int(fields[1])] = {"length": int(fields[2]), "inversions": int(fields[3]), "flops": []}
    else:
        chains[int(fields[1])]["flops"].append((int(fields[2]), int(fields[3]), fields[4]))

failed = 0
dump_cycles = sorted({cycle for cycle, chain in dumps})
for index, chain in sorted(chains.items()):
    length, inverting = chain["length"], chain["inversions"] % 2
    matches = []
    for delay in range(1, cycles - 100):
        for polarity in (0, 1):
            if all(out_bit(t, index) == ((pattern[t - delay] >> index) & 1) ^ polarity for t in range(delay + WARMUP, cycles)):
                matches.append((delay, polarity))
    seen = ", ".join(f"{d} flops {'inverting' if p else 'non-inverting'}" for d, p in matches) or "no consistent length"

    wrong = []
    for position, load, name in chain["flops"]:
        expected = "".join(str(((pattern[t - position] >> index) & 1) ^ ((load + 1) % 2)) for t in dump_cycles)
        held = "".join(dumps.get((t, index), "")[position:position + 1] for t in dump_cycles)
        if held != expected:
            wrong.append(f"{position} {name} (QN {held or 'missing'}, expected {expected})")

    verdict = "ok"
    if matches != [(length, inverting)] or wrong or not dump_cycles:
        verdict = "MISMATCH"
        failed += 1
    print(f"chain {index:2d}: expected {length} flops {'inverting' if inverting else 'non-inverting'}, "
          f"shifted as {seen}; {len(chain['flops']) - len(wrong)} of {len(chain['flops'])} flops hold "
          f"their described bit over {len(dump_cycles)} cycles: {verdict}")
    for entry in wrong[:4]:
        print(f"          flop {entry}")
    if len(wrong) > 4:
        print(f"          and {len(wrong) - 4} more flops")
print("SCAN PASS" if failed == 0 else f"SCAN FAIL: {failed} chains")
sys.exit(1 if failed else 0)
PYTHON

if [ "$trace_status" -ne 0 ]; then
  echo "SCAN FAIL: the description does not match the netlist"
  exit 1
fi
exit "$compare_status"
