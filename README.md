<!-- ======================================================================== -->
<!-- README.md                                                                 -->
<!-- Catamaran-ENC block summary and status                                    -->
<!-- ======================================================================== -->

# Catamaran-ENC

Catamaran-ENC is the NSH encapsulation builder of one 800 Gb/s pipeline of the
service-forwarder switch. Each cycle it accepts a 128-bit descriptor from the
next-hop resolver, looks up the next hop (1,024 entries in four SRAM banks) and
its tunnel template (256 rows of 80 bytes in five banks), overlays the per-hop
fields, writes the IPv4 length and checksum, UDP and IPv6 lengths and the UDP
source port, appends the NSH (MD type 2), and hands the end-justified header to
the egress deparser on a 1,024-bit bus. Table writes and read-backs travel in
the same stream. It is one flat level, `catamaran_enc`, on ASAP7 with M8 and M9
removed from the stack, at 1.0 GHz.

![Routed layout of run route-3 at small size: the five template banks along the north edge and the four next-hop banks along the south edge, named; the units in colour in the band between them, with the holding queue along the east edge; the resolver pins on the west edge and the deparser pins on the east edge; the supply grid left out](runs/images/catamaran_enc_readme.png)

The picture is drawn by `flow/image_readme.py` from the routed DEF of run
route-3. The full routed picture with the M5 to M7 grid is
`runs/images/catamaran_enc_routed.png`.

**Status: release 1.1 is signed off at commit fca9498 (tag `v1.1`).**
Release 1.1 adds the outer IPv6 flow label from the flow hash (types 1 and
3), made as a functional ECO on the routed layout of release 1.0 (the
specification, section 14; run eco-1). In a clean checkout `make signoff`
rebuilt release 1.0 byte for byte (final DEF SHA-256 c60bcf31c382d549...)
and signed it off, and then built the ECO and signed it off with its own
configuration, `signoff/catamaran_enc_eco.toml` (SIGNOFF PASS, 30
passed), every own check passing on both layouts, and
`signoff run signoff/catamaran_enc_eco.toml --release` then gave SIGNOFF
PASS on the same build (31 passed, its record matching). The run is release-1.1
in `runs/`; it was resumed on later commits that changed only the ECO's
scripts, as its record says.

The ECO changed 580 bits of the fixup register and added 62 flip-flops: it
added 1,248 cells and removed, resized and moved none, rerouted
3,712 nets, and left ports, pins, pin order, outline, clock tree
and placement of release 1.0 as they were, the new flip-flops aside. Its
setup slack at SS is +50.9 ps in `func` and +2,518.0 ps in
`shift`, and its hold slack at FF +8.0 ps in both modes.

Release 1.0 is signed off at commit 975b48a (tag `v1.0`) and still builds
and signs off from the same checkout (`make gds`, `signoff/catamaran_enc.toml`):
`make signoff`, run from a clean checkout of that commit, gave SIGNOFF PASS
(30 passed, its record matching `runs/signoff.csv`), and
`signoff run signoff/catamaran_enc.toml --release` then gave SIGNOFF PASS on
the same build (run release-1.0). Its layout is byte for byte that of run
route-3. The RTL of release 1.0 is frozen at commit 24ba1f6 (the
specification, section 13). `signoff/pending` is empty.

## Targets and results

Each target of the specification is given against its measured figure for
release 1.0 and the run that gave it (records in `runs/`). Every figure comes
from the layout of route-3, which release-1.0 rebuilt from commit 975b48a and
signoff-4 from commit 0585dd9, with the same sign-off figures. Release 1.1
meets the same targets; its figures follow in the next section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, setup slack >= 0 | +115.0 ps (`func`) | release-1.0 |
| Hold at FF | slack >= 0 | +8.0 ps in `func` and `shift` | release-1.0 |
| Uncertainty, setup / hold | 30 ps / 8 ps, 5% OCV | in the constraints, judged by sign-off | release-1.0 |
| Descriptor input / header output delay | 400 ps / 500 ps | in the constraints; worst port-group slack at SS +110.9 ps (`desc_inputs`), at FF hold +12.4 ps | release-1.0, `make port-slack` |
| Clock insertion delay / skew | <= 350 ps / <= 80 ps | latest 300.7 ps, spread 33.1 ps at SS; 182.2 ps, 25.1 ps at FF (flow, 5% OCV, every flip-flop and SRAM clock pin); sign-off skew 25.5 ps | route-3, release-1.0 |
| Throughput | 1 header per cycle | 1.000 | release-1.0, bench `+test=workload` |
| Latency without backpressure | <= 10 cycles | 7 | release-1.0, bench `+test=workload` |
| Modes | functional and scan shift, full scan, clock gating | 16 chains of 371 flip-flops, 15 clock gates; shift setup +2,520.6 ps, hold +8.0 ps | release-1.0 |
| SLVT share | <= 35% of cells | 0.27% | release-1.0, own checks |
| Outline | 1:1.5, 46% at the start; die area at most 36,600 um2 (goal) | 155.952 x 234.360 um (1:1.503), 36,548.9 um2; 45.9% at the floorplan, 48.9% routed | place-2, release-1.0 |
| Pin sides | descriptors and clock west, header bus east | floorplan check passes | release-1.0, own checks |
| Routing layers | signals M2 to M7, nothing on V7, M8, V8, M9 | M2 to M7; no shape on V7, M8, V8, M9 | release-1.0 |
| Grid tracks on M6 / M7 | <= 25% each | 21.4% / 22.8% | release-1.0, own checks |
| Static IR drop | <= 3% per rail, 4 mW per SRAM | VDD 1.22%, VSS 1.28% (8.96 mV), estimate | release-1.0 |
| Power | estimate | 78.95 mW on the workload at TT, of which SRAMs 62.13 mW | release-1.0 |
| Size | about 50,000 instances; limit 47,000 cells | 23,401 synthesized, 27,989 placed (planned size corrected) | syn-1, release-1.0 |
| Hold cells | derived margin (the specification, section 6.4) | 1,464, against 5,305 at the old 25 ps margin | route-3 |

The requirements estimate about 50,000 instances. The design synthesizes to
23,401, because no beat reaches output lanes 0 to 45 and template bytes 0 to
5 are never stored; nothing was padded or cut. The locked ceiling of 47,000
cells is about twice that count (the specification, section 12).

Figures through the SRAMs, the power and the IR drop rest on the SRAM's
typical-only view and are estimates.

## Release 1.1

The figures of release 1.1 are given beside those of release 1.0 in the
following table (runs eco-1 and release-1.1; sign-off's figures unless
named otherwise).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup slack at SS, `func` / `shift` | +115.0 / +2,520.6 ps | +50.9 / +2,518.0 ps |
| Hold slack at FF, `func` / `shift` | +8.0 / +8.0 ps | +8.0 / +8.0 ps |
| Clock insertion delay / spread at SS (flow) | 300.7 / 33.1 ps | 318.2 / 49.1 ps |
| Clock insertion delay / spread at FF (flow) | 182.2 / 25.1 ps | 191.1 / 33.2 ps |
| Placed instances, cell area | 27,989, 4,345.0 um2 | 29,237, 4,486.3 um2 |
| Flip-flops, scan chains | 5,938, 16 of 371 | 6,000, 2 of 374, 14 of 375 |
| Power on the workload at TT | 78.95 mW | 79.99 mW |
| Static IR drop, worst rail | 1.28% | 1.45% |
| ECO: cells added / removed / resized / moved | | 1,248 / 0 / 0 / 0 (bounds 1,450 / 0 / 0 / 0) |
| ECO: nets rerouted | | 3,712 (bound 5,200) |

Release 1.0 still builds and signs off from the same checkout: the ECO's
stages start from its routed database, and its RTL, scripts and
configuration are those of commit 975b48a.

## Closed and open

Closed: every check of the sign-off command on both releases, whole, and
against the release bars for each (release-1.0 and release-1.1); the
project's own checks on both layouts (floorplan, pins, bumps, scan shift
through every chain, four-state reset, clock, SLVT, tracks, GDS layers,
the hand-off views with their SDC comparison, and for release 1.1 its
frozen table and the abstract and pins against release 1.0); the seven
review faults of release 1.0 and the four serious ones of the release 1.1
review, each seen to fail the check that the design review names.

Open or left out, each with its reason in the run records:

- The SRAM timing views are typical only; every figure through an SRAM, the
  power and the IR drop are estimates.
- The DRC deck runs on 77 of the die's 384 windows in each run, as the
  sign-off command draws them, and markers of 12 rules that stock blocks
  also break are not judged (115,193 in release 1.0). For release 1.1 two
  further draws (`--seed 1` and `7`) found no judged marker, and with the
  default draw 134 of the 384 windows were checked; 250 never were (run
  release-1.1, section 3).
- LVS traces metal and vias only: the kit has no LVS deck.
- Equivalence is proved with `scan_en` at 0 and the scan outputs left out;
  the shift through every chain is an own check.
- Review case S3 has no planted fault: without the blocking of the SRAM
  enables during reset, the one extra access that a descriptor in flight
  makes reaches no port within the protocol, so no bench run can see it
  (the design review, section 2). The bench run `reset_writes` checks the
  interface's rule (a caught write leaves the whole old or the whole new
  row), which holds with or without the blocking, so it cannot show that
  fault.
- Flat timing with a chip was not run. The hold margin leaves nothing for
  the chip (the specification, section 6.4), and the chip must time the
  block under the conditions of the integration notes, section 3. The
  sign-off command's notes report hold inside an ASAP7 block 4 to 6 ps worse
  in flat timing than alone; the block's +8.0 ps would cover that, but no
  run here shows it.
- The hold census runs in the layout tool's timer, not in sign-off's.
- One drawn mutant survives in the release run of 1.0 (29 of 30 caught,
  the bar is 85%): the fixup stage's clock-gate enable with its valid term
  stuck at 1. It changes no output port in any cycle of the 12 bench runs
  (`make mutant-ports`), and the bench may not reach inside the block, so
  no bench run can catch it; it changes only the clock gate's activity.
- In release 1.1's two further mutant draws one control mutant survives in
  each (19 of 20, the bar is 70%). The template gate's enable with its
  valid term stuck at 1 changes no port in any cycle of the 12 runs (the
  port probe), like the one above. The holding queue's push term of its
  last entry stuck at 0 is unreachable: `adv` is registered from the next
  state of that entry's valid bit, so no push meets a full queue.
- The ECO's clock tree is that of release 1.0 with 62 more sinks, so the
  leaves that they join are later: insertion delay and spread rose as the
  table above gives, within the limits of 350 and 80 ps.

## Use

The test command runs every testbench run in Verilator and in the four-state
simulator:

    make test

Other targets: `make syn` (synthesis), `make place` (floorplan, global
placement and scan chains), `make gds` (clock tree, routing, ECO, fill and
GDS), `make views` (hand-off views), `make check-view-sdc` (hand-off SDCs
against the committed constraints), `make hold-census` (hold cells and
slack by endpoint class), `make port-slack` (worst slack of each port group
and the clock arrival at each corner), `make image` (pictures), `make mutant-ports` (the surviving mutant at the
ports),
`make equivalence`, the own checks
`make check-floorplan check-scan check-reset-x check-targets`, and
`make signoff`, which rebuilds everything and runs the whole sign-off and
the own checks of both releases. Release 1.1 has `make eco-test` (the
patched bench), `make eco-gds` (the ECO stages), `make eco-views`,
`make eco-checks` and `make signoff-eco`. `.ci/run` is what CI runs on
every landing.

## Tools

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/catamaran_enc.toml` for release 1.0 and
`signoff/catamaran_enc_eco.toml` for release 1.1, each including the locked
limits), Verilator,
OpenROAD and KLayout, and four design tools for synthesis, place and route,
simulation and equivalence. `tools/README.rst` names them, with their versions
and the step each one runs. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`); the seven-metal technology is written at build
time by `flow/trim_technology.tcl`.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, floorplan, grid and clocking.
- `doc/interface.rst`: ports, formats, ordering and reset, as seen at the ports.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/README.rst`: the run table and records.
