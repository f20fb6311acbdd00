#!/usr/bin/env python3
# ============================================================================
# correlate.py
# Flow endpoint slacks against sign-off's, joined by endpoint
# ============================================================================
"""Joins the endpoint list of flow/correlate.tcl with sign-off's sta.tsv.

correlate.py FLOW_LIST SETUP_TSV HOLD_TSV [--rows N] [--rst]

FLOW_LIST has lines "setup|hold ENDPOINT SLACK_PS". Setup rows are joined
with the "slack max" rows of SETUP_TSV (timing/func/SS/sta.tsv), hold rows
with the "slack min" rows of HOLD_TSV (timing/func/FF/sta.tsv); sign-off's
slacks are in ns. The difference is flow minus sign-off, in ps. Prints the
table of the N worst endpoints of each kind and a summary over all of them.
"""

import argparse
import sys


def signoff_slacks(path, side):
    """Worst sign-off slack in ps of each endpoint pin on one side."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[0] != "slack" or fields[1] != side:
                continue
            pin = fields[5]
            value = float(fields[4]) * 1000.0
            if pin not in slacks or value < slacks[pin]:
                slacks[pin] = value
    return slacks


def flow_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, pin, slack = line.split("\t")
            rows.append((kind, pin, float(slack)))
    return rows


def joined(rows, signoff):
    table = {"setup": [], "hold": []}
    missing = {"setup": 0, "hold": 0}
    for kind, pin, slack in rows:
        theirs = signoff[kind].get(pin)
        if theirs is None:
            missing[kind] += 1
            continue
        table[kind].append((pin, slack, theirs, slack - theirs))
    return table, missing


def summary(kind, entries, missing):
    if not entries:
        return f"{kind}: no endpoint joined ({missing} not in sign-off)"
    differences = [entry[3] for entry in entries]
    return (f"{kind}: {len(entries)} endpoints, difference flow - sign-off "
            f"max {max(differences):+.1f} ps, mean {sum(differences) / len(differences):+.1f} ps, "
            f"min {min(differences):+.1f} ps ({missing} not in sign-off)")


def print_text(table, missing, count):
    for kind in ("setup", "hold"):
        print(f"{kind:5} {'endpoint':52} {'flow':>8} {'sign-off':>8} {'diff':>7}")
        for pin, ours, theirs, difference in table[kind][:count]:
            print(f"{kind:5} {pin:52} {ours:8.1f} {theirs:8.1f} {difference:+7.1f}")
        print()
    for kind in ("setup", "hold"):
        print(summary(kind, table[kind], missing[kind]))


def print_rst(table, count):
    for kind in ("setup", "hold"):
        width = max([len(f"``{entry[0]}``") for entry in table[kind][:count]] + [8])
        rule = f"{'=' * width} ======== ======== ======="
        print(rule)
        print(f"{'Endpoint':{width}} {'Flow':>8} {'Sign-off':>8} {'Diff.':>7}")
        print(rule)
        for pin, ours, theirs, difference in table[kind][:count]:
            print(f"{'``' + pin + '``':{width}} {ours:8.1f} {theirs:8.1f} {difference:+7.1f}")
        print(rule)
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow")
    parser.add_argument("setup_tsv")
    parser.add_argument("hold_tsv")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--rst", action="store_true", help="tables as reStructuredText")
    arguments = parser.parse_args()
    signoff = {"setup": signoff_slacks(arguments.setup_tsv, "max"),
               "hold": signoff_slacks(arguments.hold_tsv, "min")}
    table, missing = joined(flow_rows(arguments.flow), signoff)
    if arguments.rst:
        print_rst(table, arguments.rows)
    else:
        print_text(table, missing, arguments.rows)
    if not table["setup"] or not table["hold"]:
        print("FAIL: no setup or no hold endpoint of the flow was found in sign-off's tables")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
