#!/usr/bin/env python3
# ============================================================================
# compare_view_sdc.py
# Port path slacks under the committed and generated SDCs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
LISTED_PATHS = 10
SECTIONS = ("inputs setup", "inputs hold", "outputs setup", "outputs hold")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEW_NAMES = {"slow": "ss", "typical": "tt", "fast": "ff"}

GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \([^()]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(|-+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Session outputs
# ----------------------------------------------------------------------------

def session_status(stem):
    path = Path(f"{stem}.status")
    try:
        status = path.read_text().strip()
    except OSError:
        raise ReportError(f"cannot read {path}")
    if status != "0":
        raise ReportError(f"session exit {status}, see {stem}.log")


def read_slacks(path):
    """Slack of every port path, by section, path group and endpoint."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise ReportError(f"cannot read {path}")
    if not lines or not lines[0].startswith("view_sdc_paths: ") or lines[-1] != "end":
        raise ReportError(f"{path} is not a whole port path report")

    slacks = {}
    seen = []
    section = None
    group = None
    for number, line in enumerate(lines[1:-1], start=2):
        if line.startswith("section "):
            section = line[len("section "):]
            if section not in SECTIONS or section in seen:
                raise ReportError(f"{path}:{number}: unexpected section '{section}'")
            seen.append(section)
            group = None
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(3)
            continue
        match = ENDPOINT.match(line)
        if match:
            if section is None or group is None:
                raise ReportError(f"{path}:{number}: endpoint outside a section or group")
            key = (section, group, match.group(1))
            if key in slacks:
                raise ReportError(f"{path}:{number}: {match.group(1)} twice in {section}, group {group}")
            slacks[key] = float(match.group(4))
            continue
        if not HEADER.match(line):
            raise ReportError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if tuple(seen) != SECTIONS:
        raise ReportError(f"{path}: sections {', '.join(seen) or 'none'}, expected {', '.join(SECTIONS)}")
    return slacks


# write_sdc lists every constraint object by object. Only the reference pin
# may differ, since the committed SDC picks it for the one corner loaded.
def read_constraints(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise ReportError(f"cannot read {path}")
    kept = []
    for line in lines:
        if line.startswith("#"):
            continue
        kept.append(re.sub(r"-reference_pin \[get_pins \{?.*?\}?\]( |$)", r"-reference_pin PIN\1", line))
    if not any(line.startswith("create_clock") for line in kept):
        raise ReportError(f"{path} holds no clock")
    return kept


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(directory, mode, corner, failures):
    committed = directory / f"{mode}.{corner}.committed"
    generated = directory / f"{mode}.{corner}.generated"
    for stem in (committed, generated):
        session_status(stem)
    before = read_slacks(f"{committed}.rpt")
    after = read_slacks(f"{generated}.rpt")

    label = f"{mode} {CORNER_NAMES.get(corner, corner)}"
    for only, side in ((set(before) - set(after), "committed"), (set(after) - set(before), "generated")):
        for key in sorted(only)[:LISTED_PATHS]:
            failures.append(f"{label}: {' '.join(key)} is timed only under the {side} SDC")
        if len(only) > LISTED_PATHS:
            failures.append(f"{label}: {len(only) - LISTED_PATHS} more port paths are timed only under the {side} SDC")

    worst = (0.0, None)
    beyond = []
    for key in sorted(set(before) & set(after)):
        difference = after[key] - before[key]
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            beyond.append(f"{label}: slack differs by {difference:+.3f} ps at {' '.join(key)} "
                          f"({before[key]:.3f} committed, {after[key]:.3f} generated)")
    failures += beyond[:LISTED_PATHS]
    if len(beyond) > LISTED_PATHS:
        failures.append(f"{label}: slack differs on {len(beyond) - LISTED_PATHS} more port paths")
    if not before:
        failures.append(f"{label}: no port path is timed")

    constraints_before = read_constraints(f"{committed}.rpt.sdc")
    constraints_after = read_constraints(f"{generated}.rpt.sdc")
    if constraints_before != constraints_after:
        only_before = [line for line in constraints_before if line not in constraints_after]
        only_after = [line for line in constraints_after if line not in constraints_before]
        first = (only_before + ["(order)"])[0] if only_before else f"+ {(only_after + ['(order)'])[0]}"
        failures.append(f"{label}: constraints differ as written back, {len(only_before)} lines only "
                        f"committed and {len(only_after)} only generated, first: {first}")
    return len(set(before) & set(after)), worst


def readback_verdict(directory, mode, sdc):
    stem = directory / f"{mode}.readback"
    session_status(stem)
    try:
        log = Path(f"{stem}.log").read_text()
    except OSError:
        raise ReportError(f"cannot read {stem}.log")
    name = Path(sdc).name
    complaints = [line for line in log.splitlines()
                  if re.match(r"^(Error|Warning)", line) and name in line]
    if complaints:
        raise ReportError(f"OpenSTA reports {complaints[0]}")
    if f"view_sdc_readback: read {sdc}" not in log:
        raise ReportError(f"{mode}: no readback of {sdc} in {stem}.log")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the timing sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the generated SDCs")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directory = Path(options.dir)
    failures = []
    rows = []
    for mode in options.modes:
        for corner in options.corners:
            label = f"{mode} {CORNER_NAMES.get(corner, corner)}"
            sdc = f"{options.sdc_dir}/catamaran_enc.{mode}.{VIEW_NAMES[corner]}.sdc"
            if not Path(sdc).is_file():
                failures.append(f"{label}: cannot read {sdc}")
            try:
                readback_verdict(directory, f"{mode}.{corner}", sdc)
            except ReportError as error:
                failures.append(f"{label}: readback: {error}")
            try:
                count, (difference, key) = compare(directory, mode, corner, failures)
            except ReportError as error:
                failures.append(f"{label}: cannot compare, {error}")
                rows.append((mode, CORNER_NAMES.get(corner, corner), "-", "-", "not compared"))
                continue
            rows.append((mode, CORNER_NAMES.get(corner, corner), str(count), f"{abs(difference):.3f}",
                         " ".join(key) if key else "-"))

    lines = [f"Port path slacks of the generated SDCs in {options.sdc_dir} against the committed",
             f"constraints, on the final layout, within {TOLERANCE_PS:.3f} ps", ""]
    lines.append(f"{'mode':6s} {'corner':6s} {'paths':>6s} {'worst (ps)':>10s}  at")
    for row in rows:
        lines.append(f"{row[0]:6s} {row[1]:6s} {row[2]:>6s} {row[3]:>10s}  {row[4]}")
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    if not failures:
        lines.append(f"pass: every port path within {TOLERANCE_PS:.3f} ps in {', '.join(options.modes)} "
                     f"at {', '.join(CORNER_NAMES.get(corner, corner) for corner in options.corners)}")
    text = "\n".join(lines) + "\n"
    Path(options.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
