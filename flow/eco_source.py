#!/usr/bin/env python3
# ============================================================================
# eco_source.py
# Patched copy of the RTL and testbench for the ECO
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--patches", nargs="*", default=[])
parser.add_argument("--period", type=float, help="core clock period in ns of a speed grade")
parser.add_argument("--sdc", help="functional constraints of a speed grade")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)

# Copy of the released sources
for folder in ["rtl", "tb"]:
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

# Patches in the order given, each of which must apply cleanly
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"eco_source: {patch} does not apply cleanly")
    if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        sys.exit(f"eco_source: {patch} left rejects")

# The copy's paths count from the project's root, as sign-off and make
# read them.
prefix = out.as_posix() + "/"


def rooted(path):
    return path if path.startswith("/") else prefix + path


design = json.loads((out / "design.json").read_text())
design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [rooted(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [rooted(path) for path in design["bench"]["data"]]
design["model"] = rooted(design["model"])
if args.period:
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
if args.sdc:
    design["flow"]["sdc"] = [args.sdc]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

bench_list = out / "tb" / "bench.f"
lines = []
for line in bench_list.read_text().splitlines():
    lines.append(line if not line.strip() or line.startswith(("-", "+")) else rooted(line.strip()))
bench_list.write_text("\n".join(lines) + "\n")

print(f"eco_source: {len(args.patches)} patches applied in {out}")
