#!/usr/bin/env python3
# ============================================================================
# metal_netlist.py
# Spare-cell edits applied to a routed netlist
# ============================================================================

"""Applies an edit list of net and connect lines to the routed netlist of
release 1.3 and writes the edited netlist. With --reference it also
compares every register, clock-gate and SRAM input and every output of the
routed, the edited and the reference netlist by their values over random
patterns, and fails unless the edited netlist agrees with the reference
wherever the two share an endpoint. The values are evidence for the plan;
the equivalence check of the edited netlist is the proof."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed netlist of the release")
parser.add_argument("--edits", required=True)
parser.add_argument("--out", required=True, help="edited netlist")
parser.add_argument("--report", required=True)
parser.add_argument("--reference", help="synthesized netlist of the changed RTL")
parser.add_argument("--released", help="synthesized netlist of the release")
parser.add_argument("--lefs", nargs="*", default=[])
parser.add_argument("--libs", nargs="*", default=[])
args = parser.parse_args()

report = []


def fail(message):
    report.append(f"FAIL: {message}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    sys.exit(f"metal_netlist: {message}")


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

new_nets = []
connections = []
for number, line in enumerate(pathlib.Path(args.edits).read_text().splitlines(), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "net" and len(words) == 2:
        new_nets.append(words[1])
    elif words[0] == "connect" and len(words) == 4:
        connections.append(tuple(words[1:]))
    else:
        fail(f"{args.edits}:{number} is not a net or connect line: {line}")

# ----------------------------------------------------------------------------
# Text edit of the instance statements
# ----------------------------------------------------------------------------

text = pathlib.Path(args.netlist).read_text()
declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+);", text, flags=re.M))
for net in new_nets:
    if net in declared:
        fail(f"net {net} exists already")

by_cell = {}
for cell, pin, net in connections:
    by_cell.setdefault(cell, []).append((pin, net))

edited_cells = 0
for cell, pins in by_cell.items():
    match = re.search(r"^ *(\S+) +" + re.escape(cell) + r" +\((.*?)\);", text, flags=re.M | re.S)
    if not match:
        fail(f"no cell {cell} in {args.netlist}")
    master, body = match.group(1), match.group(2)
    current = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    for pin, net in pins:
        old = current.get(pin, "")
        if net not in declared and net not in new_nets:
            fail(f"{cell}/{pin}: no net {net}")
        report.append(f"connect {cell}/{pin} ({master}): {old or 'open'} -> {net}")
        current[pin] = net
    body = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(current.items()))
    text = text[:match.start()] + f" {master} {cell} ({body});" + text[match.end():]
    edited_cells += 1

# New nets are declared after the last wire.
last_wire = list(re.finditer(r"^\s*wire [^\n]*\n", text, flags=re.M))[-1]
text = text[:last_wire.end()] + "".join(f" wire {net};\n" for net in new_nets) + text[last_wire.end():]
pathlib.Path(args.out).write_text(text)
report.append(f"edited {edited_cells} cells, {len(connections)} pins, {len(new_nets)} new nets")

# ----------------------------------------------------------------------------
# Structure and values
# ----------------------------------------------------------------------------

# The netlist reader and the value engine of the functional ECO, without
# its main part
library = pathlib.Path(__file__).with_name("eco_cones.py").read_text().split("# Main\n")[0]
engine = {"__name__": "eco_cones_library"}
exec(compile(library, "eco_cones.py", "exec"), engine)

directions = engine["read_directions"](args.lefs)
edited = engine["Netlist"](args.out, directions)
edited.link()
routed = engine["Netlist"](args.netlist, directions)
routed.link()
if len(edited.instances) != len(routed.instances):
    fail(f"the edit changed the cell count from {len(routed.instances)} to {len(edited.instances)}")

# Every loaded net keeps a driver, and every input pin of a used spare cell
# has left the tie net or is tied on purpose.
for net, loads in edited.loads.items():
    if net not in edited.driver:
        fail(f"{net} has {len(loads)} loads and no driver")
for net in new_nets:
    if net not in edited.driver or not edited.loads.get(net):
        fail(f"new net {net} lacks a driver or a load")
report.append("pass: every loaded net has a driver, every new net a driver and a load")

used_spares = sorted({cell for cell, _, _ in connections if cell.startswith("spare_")})
for cell in used_spares:
    master, pins = edited.instances[cell]
    for pin, nets in pins.items():
        if directions[master][pin] == "INPUT" and re.fullmatch(r"spare_c\d+_low_net", nets[0]):
            report.append(f"note: {cell}/{pin} stays on the tie net {nets[0]}")
    outputs = [pin for pin in directions[master] if directions[master][pin] == "OUTPUT"]
    if not all(pin in pins for pin in outputs):
        fail(f"{cell} has an open output")
report.append(f"spare cells used: {', '.join(used_spares)}")

if args.reference:
    functions = engine["read_functions"](args.libs)

    def values(netlist):
        signatures = engine["Signatures"](netlist, functions)
        return {key: signatures.of(net) for key, net in engine["endpoints"](netlist).items()}

    def register_keys(found):
        # Registers keep their names through the scan swap. Its scan pins and
        # the chain outputs, which the RTL ties low, are not compared.
        return {(name, pin, bit): value for (name, pin, bit), value in found.items()
                if pin not in ("SE", "SI") and not (name == "port" and pin.startswith("scan_out["))}

    synthesized = engine["Netlist"](args.reference, directions)
    synthesized.link()
    reference = register_keys(values(synthesized))
    before = register_keys(values(routed))
    after = register_keys(values(edited))
    shared = sorted(set(reference) & set(after))
    differ_after = [key for key in shared if after[key] != reference[key]]
    differ_before = [key for key in shared if before[key] != reference[key]]
    report.append(f"endpoints shared with {args.reference}: {len(shared)} of {len(after)}")
    report.append(f"endpoints that differ before the edit: {len(differ_before)}")
    for key in differ_before:
        report.append(f"    {key[0]}/{key[1]}[{key[2]}]")
    report.append(f"endpoints that differ after the edit: {len(differ_after)}")
    for key in differ_after:
        report.append(f"    {key[0]}/{key[1]}[{key[2]}]")
    if len(shared) < 0.95 * len(after):
        fail("fewer than 95% of the endpoints are shared with the reference")
    if not differ_before:
        fail("no endpoint differs before the edit, so the values do not show the change")
    if differ_after:
        fail(f"{len(differ_after)} endpoints differ from the reference after the edit")
    report.append("pass: the edited netlist agrees with the reference at every shared endpoint")

pathlib.Path(args.report).write_text("\n".join(report) + "\n")
print("\n".join(report[-3:]))
