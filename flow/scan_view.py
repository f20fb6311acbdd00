#!/usr/bin/env python3
# ============================================================================
# scan_view.py
# Scan chain view of the final netlist for hand-off
# ============================================================================

import argparse
import hashlib
import importlib.util
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent.parent / "checks" / "scan_chains.py"
spec = importlib.util.spec_from_file_location("scan_chains", CHECKS)
scan_chains = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_chains)

PROTOCOL = """\
Shift protocol of the Catamaran-ENC interface specification, section 10

Shift
  test_mode   1, so that every register is clocked by scan_clk
  scan_en     1, so that every flip-flop takes its scan input and every
              clock gate is open
  rst_n       1
  clk         stopped low
  scan_clk    200 MHz. scan_in[i] is sampled and scan_out[i] changes at
              its rising edge, within the port budgets of
              catamaran_enc.shift.sdc.
While test_mode is 1 no table is read or written, so table contents
survive a scan test. Every other register is undefined after it.

Exit, in this order, before functional traffic
  1. With test_mode at 1, scan_en at 0 and rst_n at 0, apply at least four
     cycles of scan_clk. The internal reset asserts and every control
     register clears.
  2. With both clocks stopped low, set test_mode to 0.
  3. Start clk with rst_n still 0 for at least 3 cycles, then release rst_n.
test_mode changes only while both clocks are stopped low, and clk and
scan_clk never run together.

Polarity is given against the bit shifted in at scan_in[i]. A flip-flop
marked inverted holds its complement, and so does scan_out[i] on an
inverting chain. Position 1 is the flip-flop next to scan_in[i]."""


# ----------------------------------------------------------------------------
# Polarity along a chain
# ----------------------------------------------------------------------------

def inversions_between(drivers, net, stop, label):
    """Inverting stages from the net in stop forward to net."""
    inversions = 0
    while net not in stop:
        driver = drivers.get(net)
        if driver is None:
            raise scan_chains.NetlistError(f"{label}: net {net} has no driver")
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] != "cell":
            raise scan_chains.NetlistError(f"{label}: reaches port {net} off the chain")
        cell, pin = driver[1], driver[2]
        kind = scan_chains.cell_kind(cell.cell)
        if kind == "scan" and pin in ("Q", "QN"):
            raise scan_chains.NetlistError(f"{label}: driven by {cell.name}, off the chain")
        if kind not in ("buffer", "inverter"):
            raise scan_chains.NetlistError(f"{label}: passes {cell.cell} {cell.name}")
        inversions += kind == "inverter"
        net = cell.pins["A"][0]
    return inversions


def output_of(instance):
    pin = "QN" if "QN" in instance.pins else "Q"
    return instance.pins[pin][0], int(pin == "QN")


def flop_polarities(netlist, drivers, chain, flops, parity):
    """Polarity of the value that each flip-flop of the chain holds."""
    polarities = []
    inversions = 0
    stop = f"scan_in[{chain}]"
    for name in flops:
        instance = netlist.instances[name]
        inversions += inversions_between(drivers, instance.pins["SI"][0], {stop}, name)
        polarities.append(inversions % 2)
        stop, inverting = output_of(instance)
        inversions += inverting
    inversions += inversions_between(drivers, f"scan_out[{chain}]", {stop}, f"scan_out[{chain}]")
    if inversions % 2 != parity:
        raise scan_chains.NetlistError(f"chain {chain}: polarity along the chain differs from the tracer's")
    return polarities


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default="")
    options = parser.parse_args()

    try:
        models = scan_chains.read_models(options.models)
        netlist = scan_chains.Netlist(options.netlist, options.top)
        scan_chains.threshold_cells(netlist, models)
        chains, errors = scan_chains.trace_all(netlist, models, options.spare_prefix)
        if errors:
            raise scan_chains.NetlistError("; ".join(errors))
        drivers = scan_chains.drivers_of(netlist, models)
        polarities = [flop_polarities(netlist, drivers, chain, flops, parity)
                      for chain, (flops, parity) in enumerate(chains)]
    except (scan_chains.NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    digest = hashlib.sha256(Path(options.netlist).read_bytes()).hexdigest()[:16]
    name = Path(options.out).name
    lines = ["# " + "=" * 76,
             f"# {name}",
             f"# Generated by flow/scan_view.py from {options.netlist}",
             f"# (sha256 {digest}...), traced as checks/scan_chains.py does",
             "# " + "=" * 76,
             "#"]
    lines += [f"# {line}".rstrip() for line in PROTOCOL.splitlines()]
    lines += ["", f"#{'chain':>10s}  {'scan_in':13s} {'scan_out':13s} {'length':>6s}  polarity"]
    for chain, (flops, parity) in enumerate(chains):
        lines.append(f"chain {chain:5d}  {f'scan_in[{chain}]':13s} {f'scan_out[{chain}]':13s} "
                     f"{len(flops):6d}  {'inverted' if parity else 'true'}")

    lines += ["", f"#{'chain':>10s}  {'position':>8s}  {'polarity':8s}  instance"]
    for chain, (flops, _) in enumerate(chains):
        for position, (flop, polarity) in enumerate(zip(flops, polarities[chain]), start=1):
            lines.append(f"flop  {chain:5d}  {position:8d}  {'inverted' if polarity else 'true':8s}  {flop}")

    Path(options.out).write_text("\n".join(lines) + "\n")
    count = sum(len(flops) for flops, _ in chains)
    print(f"scan_view: {len(chains)} chains of {count} flip-flops written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
