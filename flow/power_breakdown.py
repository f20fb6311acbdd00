#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power of a routed layout by class and unit
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder with power/ and activity/")
parser.add_argument("--netlist", required=True, help="final netlist of the layout")
parser.add_argument("--before-eco", help="netlist of the routed layout ahead of the ECO stage")
parser.add_argument("--out", required=True)
args = parser.parse_args()

signoff = pathlib.Path(args.signoff)
report = json.loads((signoff / "report.json").read_text())
power_check = report["checks"].get("power", {})
if power_check.get("status") != "pass":
    sys.exit(f"power_breakdown: the power check of {signoff} did not pass")
figures = {name: entry["value"] for name, entry in power_check["figures"].items()}

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
SRAM_MASTER = "fakeram_256x128"
UNITS = ["u_ingress", "u_nexthop", "u_template", "u_merge", "u_aligner", "u_fixup", "u_holdq"]

# ----------------------------------------------------------------------------
# Instances and their power
# ----------------------------------------------------------------------------

power = {}
master = {}
with open(signoff / "power" / "instances.tsv") as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"power_breakdown: unexpected columns {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"power_breakdown: unparsed line {line!r}")
        name, cell = fields[0], fields[1]
        master[name] = cell
        power[name] = [float(value) * 1e3 for value in fields[2:]]

# ----------------------------------------------------------------------------
# Activity of every pin
# ----------------------------------------------------------------------------

activity = {}
setter = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(signoff / "activity" / "activity.tcl") as lines:
    for line in lines:
        match = setter.match(line.strip())
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
if not activity:
    sys.exit("power_breakdown: no activity read")
clock_rate = activity["clk"][0] / 2

# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    body = text[text.index(");") + 2:]
    pins = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        name = name.lstrip("\\")
        terms = {}
        for pin, net in connection.findall(connections.strip()):
            nets = [item.strip().lstrip("\\").strip() for item in net.strip().strip("{}").split(",")]
            terms[pin] = [item for item in nets if item]
        pins[name] = (cell, terms)
    return pins


netlist = read_netlist(args.netlist)
drivers = {}
loads = collections.defaultdict(list)
for name, (cell, terms) in netlist.items():
    for pin, nets in terms.items():
        for net in nets:
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

missing = [name for name in power if name not in netlist and not master[name].startswith(("FILLER", "TAPCELL", "DECAP"))]
if missing:
    sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, first {missing[0]}")


def unit_of_name(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


# ----------------------------------------------------------------------------
# Classes of instance
# ----------------------------------------------------------------------------

def instance_class(name):
    cell = master[name]
    if cell == SRAM_MASTER:
        return "sram"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if name.startswith(("clkbuf", "clkload", "sram_clock")) or cell.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("scan_enable") or name.startswith("scan_"):
        return "scan enable"
    if name.startswith("spare"):
        return "spares"
    if name == "u_clock_mux.u_select" or name.startswith("u_clock_mux") or name.startswith("u_reset_sync"):
        return "clock and reset"
    return "logic"


# Logic without a unit in its name (synthesis and repair cells) belongs to
# the unit of the nearest register or SRAM input it feeds, found by a
# backward walk from every named register and SRAM.
unit = {}
queue = collections.deque()
for name in netlist:
    if name in master and instance_class(name) in ("logic", "sram"):
        found = unit_of_name(name)
        if found:
            unit[name] = found
            queue.append(name)
while queue:
    name = queue.popleft()
    cell, terms = netlist[name]
    for pin, nets in terms.items():
        if pin in OUTPUT_PINS:
            continue
        for net in nets:
            driver = drivers.get(net)
            if driver and driver not in unit and driver in master and instance_class(driver) == "logic":
                unit[driver] = unit[name]
                queue.append(driver)
for name in netlist:
    if name in master and instance_class(name) == "logic" and name not in unit:
        unit[name] = "ports"

# ----------------------------------------------------------------------------
# Totals by class and unit
# ----------------------------------------------------------------------------

rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, values in power.items():
    kind = instance_class(name)
    if kind == "fill":
        key = "fill, taps and decaps"
    elif kind == "sram":
        key = f"{unit_of_name(name)} SRAMs (model)"
    elif kind == "logic":
        key = unit[name]
    else:
        key = kind
    row = rows[key]
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index]

instance_sum = sum(values[3] for values in power.values())
sram_model = sum(values[3] for name, values in power.items() if master[name] == SRAM_MASTER)
sram_count = sum(1 for name in power if master[name] == SRAM_MASTER)
added = figures["power_mw"] - instance_sum

out = open(args.out, "w")
out.write(f"Workload power of {args.netlist} from {signoff}/power, mode func, corner TT\n")
out.write("Written by flow/power_breakdown.py\n\n")
out.write("Class figures (mW)\n")
for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]:
    out.write(f"  {name:26s} {figures[name]:9.3f}\n")
out.write(f"  {'instances (sum)':26s} {instance_sum:9.3f}\n")
out.write(f"  {'SRAM model (Liberty)':26s} {sram_model:9.3f}   {sram_count} instances\n")
out.write(f"  {'SRAM fixed figure':26s} {added:9.3f}   power_mw less the instances\n")
out.write(f"  {'logic (no SRAM)':26s} {instance_sum - sram_model:9.3f}\n\n")

out.write("By unit (mW)\n")
out.write(f"  {'unit':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}\n")
for key, row in sorted(rows.items(), key=lambda item: -item[1][4]):
    out.write(f"  {key:28s} {row[0]:7d} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f} {row[4]:9.3f}\n")

# ----------------------------------------------------------------------------
# Flip-flops on gated clocks
# ----------------------------------------------------------------------------


def clock_source(name):
    cell, terms = netlist[name]
    net = (terms.get("CLK") or terms.get("clk") or [None])[0]
    while net is not None:
        driver = drivers.get(net)
        if driver is None:
            return "port"
        driver_cell, driver_terms = netlist[driver]
        if driver_cell.startswith("ICG"):
            return driver
        if driver == "u_clock_mux.u_select":
            return "root"
        net = (driver_terms.get("A") or [None])[0]
    return "root"


flops = [name for name in netlist if name in master and re.match(r"^(SDF|DFF)", master[name])]
sources = collections.Counter(clock_source(name) for name in flops)
gated = sum(count for source, count in sources.items() if source not in ("root", "port"))
out.write(f"\nFlip-flops: {len(flops)}, on gated clocks {gated} ({100 * gated / len(flops):.1f}%)\n")
out.write(f"  {'clock gate':48s} {'flops':>6s} {'enable high':>12s}\n")
gates = sorted(name for name in netlist if name in master and master[name].startswith("ICG"))
for gate in gates:
    enable = activity.get(gate + ".ENA")
    duty = f"{100 * enable[1]:.1f}%" if enable else "no activity"
    out.write(f"  {gate:48s} {sources.get(gate, 0):6d} {duty:>12s}\n")
out.write(f"  {'clock tree root (no gate)':48s} {sources.get('root', 0):6d}\n")

# ----------------------------------------------------------------------------
# Registers whose data never changes in the workload
# ----------------------------------------------------------------------------

groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
for name in flops:
    base = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
    output = activity.get(name + ".QN") or activity.get(name + ".Q")
    group = groups[base]
    group[0] += 1
    group[2] += power[name][3]
    if output is not None and output[0] == 0:
        group[1] += 1
        group[3] += power[name][3]
out.write("\nRegisters with flip-flops whose output never toggles in the workload (mW)\n")
out.write(f"  {'register':48s} {'flops':>6s} {'still':>6s} {'power':>8s} {'still':>8s}\n")
for base, group in sorted(groups.items(), key=lambda item: -item[1][3]):
    if group[1] >= 8:
        out.write(f"  {base:48s} {group[0]:6d} {group[1]:6d} {group[2]:8.3f} {group[3]:8.3f}\n")
still = sum(group[3] for group in groups.values())
out.write(f"  {'all':48s} {len(flops):6d} {sum(g[1] for g in groups.values()):6d} "
          f"{sum(g[2] for g in groups.values()):8.3f} {still:8.3f}\n")

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

hold_cells = [name for name in power if instance_class(name) == "hold cells"]
by_unit = collections.defaultdict(lambda: [0, 0.0])
for name in hold_cells:
    reached = name
    seen = set()
    while instance_class(reached) == "hold cells" and reached not in seen:
        seen.add(reached)
        cell, terms = netlist[reached]
        net = terms.get("Y", [None])[0]
        sinks = loads.get(net, [])
        if not sinks:
            break
        reached = sinks[0][0]
    target = unit_of_name(reached) or unit.get(reached) or ("port" if not loads.get(net) else reached.split(".")[0])
    by_unit[target][0] += 1
    by_unit[target][1] += power[name][3]
out.write(f"\nHold cells: {len(hold_cells)}, {sum(power[name][3] for name in hold_cells):.3f} mW\n")
for target, entry in sorted(by_unit.items(), key=lambda item: -item[1][0]):
    out.write(f"  {target:28s} {entry[0]:6d} {entry[1]:8.3f}\n")
if args.before_eco:
    before = read_netlist(args.before_eco)
    added_cells = [name for name in hold_cells if name not in before]
    out.write(f"  added by the ECO stage: {len(added_cells)}, "
              f"{sum(power[name][3] for name in added_cells):.3f} mW\n")
out.close()
print(pathlib.Path(args.out).read_text())
