#!/usr/bin/env python3
# ============================================================================
# mutant_ports.py
# Port trace of every bench run, with and without one RTL mutant
# ============================================================================
"""Show whether an RTL mutant changes any output port in any cycle.

Copies the RTL and the bench to a scratch folder twice, applies the mutant
(one exact text replacement in one RTL file) to the second copy, and adds
to both benches a trace of every output port at each rising clock edge.
Both are built with Verilator and run with every plusargs entry of
design.json. Exits 0 when every trace is the same, 1 when any differs, and
2 when the replacement does not match exactly once or a build fails.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

TRACE = """
  integer port_trace;
  initial port_trace = $fopen("port_trace.txt", "w");
  always @(posedge clk)
    $fwrite(port_trace, "%0t %b %b %h %h %h %b\\n", $time, hdr_valid, desc_ready,
            hdr_kind, hdr_bytes, hdr_data, scan_out);
"""


def prepare(root, folder, mutant):
    """Copy the sources to folder, apply the mutant if given, add the trace."""
    for name in ("rtl", "tb"):
        shutil.copytree(root / name, folder / name)
    # A patched copy lists its files from the project's root, and the
    # scratch copy from its own.
    bench_list = folder / "tb" / "bench.f"
    prefix = root.relative_to(Path.cwd()).as_posix() + "/" if root != Path.cwd() else ""
    if prefix:
        bench_list.write_text(bench_list.read_text().replace(prefix, ""))
    if mutant:
        path, old, new = mutant
        text = (folder / path).read_text()
        if text.count(old) != 1:
            print(f"mutant_ports: '{old}' occurs {text.count(old)} times in {path}, not once")
            sys.exit(2)
        (folder / path).write_text(text.replace(old, new))
    bench = folder / "tb" / "enc_tb.sv"
    text = bench.read_text()
    end = text.rindex("endmodule")
    bench.write_text(text[:end] + TRACE + text[end:])
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-f", "tb/bench.f",
                            "--top-module", "enc_tb", "-Mdir", "obj", "-o", "sim", "-j", "4"],
                           cwd=folder, capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-2000:], build.stderr[-2000:])
        sys.exit(2)


def run(folder, plusargs, period):
    """Run one bench run; return its last line and its port trace."""
    result = subprocess.run(["./obj/sim", *plusargs.split(), f"+period_ns={period}"],
                            cwd=folder, capture_output=True, text=True, timeout=120)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = next((line for line in reversed(lines) if "BENCH" in line), "no verdict")
    return verdict, (folder / "port_trace.txt").read_bytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file", help="RTL file, from the source folder")
    parser.add_argument("old", help="exact text to replace, found once")
    parser.add_argument("new", help="replacement text")
    parser.add_argument("--source", default=".", help="folder with rtl/, tb/ and design.json")
    args = parser.parse_args()
    root = Path(os.path.normpath(Path.cwd() / args.source))
    design = json.loads((root / "design.json").read_text())
    period = "%g" % design["clocks"][0]["period_ns"]
    with tempfile.TemporaryDirectory() as scratch:
        original, mutated = Path(scratch) / "original", Path(scratch) / "mutant"
        prepare(root, original, None)
        prepare(root, mutated, (args.file, args.old, args.new))
        differ = 0
        for plusargs in design["bench"]["plusargs"]:
            verdict_a, trace_a = run(original, plusargs, period)
            verdict_b, trace_b = run(mutated, plusargs, period)
            cycles = trace_a.count(b"\n")
            same = trace_a == trace_b
            differ += not same
            print(f"{'same' if same else 'DIFFERS':8s} {plusargs:22s} {cycles:6d} edges  "
                  f"original: {verdict_a}; mutant: {verdict_b}")
    print(f"mutant_ports: {differ} of {len(design['bench']['plusargs'])} runs differ at a port")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
