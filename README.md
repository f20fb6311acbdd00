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
removed from the stack, at 1.0 GHz, and at 1.25 GHz in releases 1.2 to
1.6. Release 1.3 holds spare cells for a later metal-only change, and
release 1.4 is that change: it forwards an ENCAP with an incoming NSH TTL of
0 with TTL 63, with three spare cells connected in the metal and via layers.
Release 1.5 is release 1.4's function laid out anew in an outline 15.4%
smaller, a die of 30,929 um2, and release 1.6 is release 1.5 with each
next-hop SRAM's clock gated by its chip enables, at 92.02 mW of workload
power against 100.23 mW.

![Routed layout of run route-3 at small size: the five template banks along the north edge and the four next-hop banks along the south edge, named; the units in colour in the band between them, with the holding queue along the east edge; the resolver pins on the west edge and the deparser pins on the east edge; the supply grid left out](runs/images/catamaran_enc_readme.png)

The picture is drawn by `flow/image_readme.py` from the routed DEF of run
route-3. The full routed picture with the M5 to M7 grid is
`runs/images/catamaran_enc_routed.png`, and the same picture of release 1.2
is `runs/images/catamaran_enc_1250mhz.png`. The cells of release 1.3, with
its spare clusters marked in red, are drawn in
`runs/images/catamaran_enc_spare.png` (run spare-5), and the nets and
spare cells of release 1.4's change close up in
`runs/images/catamaran_enc_metal.png` (run release-1.4). Release 1.5's
placed cells and SRAMs, to the right of release 1.4's die outline at the
same scale, are drawn in `runs/images/catamaran_enc_compact.png` (run
compact-12, `make compact-image-outline`), and release 1.6's routed layout
in `runs/images/catamaran_enc_lowpower.png` (run release-1.6).

## Releases

| Release | What it is | Status | Commit, run |
|---|---|---|---|
| 1.0 | the block at 1.0 GHz | signed off | 975b48a (`v1.0`), release-1.0 |
| 1.1 | 1.0 with the outer IPv6 flow label, as a functional ECO on its routed layout | signed off | fca9498 (`v1.1`), release-1.1 |
| 1.2 | 1.1 at 1.25 GHz, from synthesis, in the same outline and pins | signed off | bae2ab0 (`v1.2`), release-1.2 |
| 1.3 | 1.2 laid out again with 97 clusters of spare cells, for a later metal-only change | signed off | 5f41fcf (`v1.3`), release-1.3 |
| 1.4 | 1.3 with an incoming TTL of 0 forwarded as 63, in the metal and via layers alone | signed off at bb9c391 (run release-1.4b); run release-1.4 at 7919dc5 (`v1.4`) ended SIGNOFF OPEN on a fault of its configuration, corrected since (below) | bb9c391, release-1.4b |
| 1.5 | 1.4's function from synthesis in a compact outline, die 30,929.1 um2 | signed off at 087c29e (run release-1.5b, with `--release`); run release-1.5 at b7e9751 missed its own spare-reach check, closed since | 087c29e, release-1.5b |
| 1.6 | 1.5 with the next-hop SRAM clocks gated, from synthesis in the same outline, pins, bumps and grid | signed off at 3da3f60 (run release-1.6, with `--release`) | 3da3f60, release-1.6 |

All seven build from one checkout and sign off: `make signoff` rebuilds
release 1.0 (final DEF SHA-256 c60bcf31...), the 1.1 ECO on it (final DEF
9737dab7...), the 1.2 grade (final DEF 8aa8bbc1...), release 1.3 (final
DEF eed9fbb3...), the change of release 1.4 on it (final DEF 242aa8e3...)
release 1.5 from its own synthesis (final DEF 14be9293...) and release
1.6 from its own (final DEF 3a4a8a4d...), and runs the sign-off command
whole on `signoff/catamaran_enc.toml`, `signoff/catamaran_enc_eco.toml`,
`signoff/catamaran_enc_1250mhz.toml`, `signoff/catamaran_enc_spare.toml`,
`signoff/catamaran_enc_metal.toml`, `signoff/catamaran_enc_compact.toml`
and `signoff/catamaran_enc_lowpower.toml`, each with its own locked
limits, and the project's own checks on all seven layouts.

Release 1.4 adds V1 vias on the pins of the cells that its change uses.
Sign-off's frozen check compares the wires, vias and fill on each frozen
layer, so each new via is an M1 change by its definition, although the
via's M1 enclosure lies inside the cell's M1 pin and the M1 layer of the
GDS keeps its geometry. The configuration names the seven nets whose vias
the check reports under its exception, with that reason, and two planted
faults show that a via or an M1 wire on any other net still fails it. The
own check `make check-metal-gds` holds every base layer of the GDS, M1
included, to release 1.3's geometry whatever the net, keeps V7 and above
empty, and requires every difference on V1 to M7 to lie on the wiring of
one of the nine changed nets.

## Targets and results

Each target of the specification is given against the measured figure of
each release, from sign-off's whole run of it unless the row names the
layout tool (release-1.0 to release-1.4b, release-1.5b and release-1.6 in
`runs/`). Releases 1.2 to 1.6 have their own clock, port budgets and SRAM
power in their locked limits. The last row gives the commit that each
column's figures come from.

| Target | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C), setup slack >= 0 | 1.0 GHz: +115.0 ps | 1.0 GHz: +50.9 ps | 1.25 GHz: +51.6 ps | 1.25 GHz: +74.5 ps | 1.25 GHz: +60.6 ps | 1.25 GHz: +63.6 ps | 1.25 GHz: +53.4 ps |
| Hold at FF >= 0 (1.2 to 1.6: >= 5 ps, goal) | +8.0 ps | +8.0 ps | +9.9 ps | +10.2 ps | +10.2 ps | +12.8 ps | +9.2 ps |
| Port budgets outside, desc / hdr | 400 / 500 ps | 400 / 500 ps | 320 / 400 ps | 320 / 400 ps | 320 / 400 ps | 320 / 400 ps | 320 / 400 ps |
| Clock insertion delay <= 350 ps, skew <= 80 ps (flow, SS) | 300.7 / 33.1 ps | 318.2 / 49.1 ps | 297.7 / 28.2 ps | 321.6 / 37.0 ps | 321.6 / 37.0 ps | 308.4 / 33.7 ps | 307.5 / 29.4 ps |
| Throughput, 1 header per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| Latency <= 10 cycles | 7 | 7 | 7 | 7 | 7 | 7 | 7 |
| SLVT share <= 35% of cells (own check) | 0.27% | 0.28% | 1.34% | 2.69% | 2.69% | 6.41% | 3.60% |
| Die area <= 36,600 um2 (1.5, 1.6: <= 31,000 um2), aspect 1:1.5 | 36,548.9 um2 | same outline | same outline | same outline | same outline | 30,929.1 um2, 1:1.493 | 1.5's outline |
| Starting utilization 46% (cells and SRAMs over the core) | 45.9% | same outline | same outline | same outline | same outline | 54.8%, not met (below) | 1.5's floorplan, 54.8%, not met |
| Cells <= 47,000 (synthesized / placed) | 23,392 / 27,989 | 24,501 / 29,237 | 24,411 / 29,951 | 24,411 / 31,329 (1,261 spare) | 1.3's cells, 3 spares used | 24,381 / 32,537 (1,430 spare) | 24,393 / 32,398 (1,443 spare) |
| Grid tracks on M6 / M7 <= 25% (own check) | 21.4% / 22.8% | same grid | same grid | same grid | same grid | 21.6% / 22.7% | 21.6% / 22.7% |
| Signals M2 to M7, nothing on V7 and above | yes | yes | yes | yes | yes | yes (own check) | yes (own check) |
| Static IR drop <= 3% per rail | 1.28% | 1.45% | 1.64% | 2.17% | 2.17% | 1.95% | 1.88% |
| Power on the workload at TT (estimate; 1.6: <= 94.7 mW, goal) | 78.95 mW | 79.99 mW | 99.33 mW | 99.95 mW | 99.95 mW | 100.23 mW | 92.02 mW |
| Commit of the figures | 975b48a | fca9498 | bae2ab0 | 5f41fcf | bb9c391 | 087c29e | 3da3f60 |

The insertion and skew of release 1.2 are those of its release record
(run release-1.2); an earlier layout run of the same layout read 297.5 ps.

The requirements estimate about 50,000 instances. The design synthesizes to
about 23,400 (release 1.0), because no beat reaches output lanes 0 to 45 and
template bytes 0 to 5 are not registered in the header path; nothing was
padded or cut (the specification, section 12). Release 1.6 keeps the
holding queue's `HOLD_DEPTH` of 3 and synthesizes to 24,393 cells; a
synthesis of its patched copy with a depth of 2, not laid out, gives 22,439.
Against the planned 23,400 the two lie 993 and 961 cells off. The depth stays as set at
the first synthesis, and the idle entries cost about 0.15 mW on the
workload (specification, section 19.6). Figures through the SRAMs, the
power and the IR drop rest on the SRAM's typical-only view and are
estimates.

## Open

- Release 1.6 meets its power goal of 94.7 mW with 92.02 mW, but the
  8.21 mW it saves lie almost wholly in the next-hop SRAMs' Liberty model,
  which charges 3.36 mW of clock energy for each SRAM whatever its chip
  enable (7.94 mW fewer with the gated clocks). The goal's derivation
  counts the SRAMs at 45.0 mW, while sign-off adds their model's
  32.58 mW to that, so the logic's own power was 22.65 mW, not 55.23 mW,
  and it falls by 1.1% (22.40 mW), not by 10% (specification, sections
  19.2 and 19.8; design review, case V4).
- Release 1.5 ends with six register, SRAM and port endpoints under the
  70 ps kept for a spare change: the `hdr_ready` edge at +62.8 ps and the
  descriptor inputs' edge at +67.0 ps in the flow at SS; the own reach
  check passes them with 11.7 ps left (specification, section 18.6).
  Release 1.6 keeps `hdr_ready` at +63.5 ps in the flow (+63.2 ps in
  sign-off), and its descriptor inputs' edge falls to +53.7 ps in the
  flow (+53.4 ps in sign-off), with the inputs padded to 26.4 ps of hold
  at FF by the hold repairs before routing. Its reach check passes with
  4.9 ps left, and the cause of the extra padding was not shown (design
  review, case V2).
- Release 1.6's holding-queue gates could not be placed beside the
  `hdr_ready` pin: the tree stage takes them back to their registers, and
  locked there the tree's insertion delay rises over 350 ps
  (specification, section 19.7).
- The next-hop SRAM clock pins of release 1.6 slew 42.8 ps at TT in
  sign-off's timing, within the 60 ps limit, but no own check holds SRAM
  clock pins to that limit (design review, case V3).
- Releases 1.5 and 1.6 do not meet the requirements' starting utilization
  of 46%: their die goal of 31,000 um2 excludes it, since the same cells
  and SRAMs at 46% need a die of about 36,700 um2. Both start at 54.8%
  and end at 58.7% and 58.6% (specification, section 18.1; design review,
  case R1).

- The DRC deck runs on 77 of the die's 384 windows in each run, drawn by the
  sign-off command. Further draws reached 134 windows on release 1.1,
  206 on release 1.2 and 204 on release 1.3, with no judged marker; the
  windows never reached are listed with what they hold in the release
  records.
- LVS traces metal and vias only, because the kit has no LVS deck.
- Equivalence is proved with `scan_en` at 0 and the scan outputs left out;
  the shift through every chain is an own check.
- Flat timing with a chip was not run. Releases 1.2 and 1.3 keep 5 ps of
  hold for it; releases 1.0 and 1.1 keep none beyond their +8.0 ps.
- The spare cells of release 1.3 serve one small change through the
  nearest cluster on every edge. A second change of one kind near the same
  registers, or a select wider than about two bits in one stage, may need
  new base masks (specification, section 16.2). After release 1.4 the
  descriptor input edge at the ingress registers keeps 61.1 ps (flow, SS)
  instead of 70 ps.
- Mutants that survive a draw change no port in any bench cycle or cannot
  be reached; each is named in its release record.

## CI

`.ci/run` runs on every landing. For each release it runs:

| Release | CI steps |
|---|---|
| 1.0 | testbench in both simulators; sign-off's lock, design, bench, mutant and coverage checks; synthesis, floorplan, global placement and scan chains; equivalence of the placed netlist; sign-off's early run; floorplan, scan and reset checks and their bad inputs |
| 1.1 | patched testbench in both simulators; sign-off's lock, design, bench, mutant and coverage checks |
| 1.2 | synthesis only, which releases 1.3 to 1.5 share; its placement, equivalence and early run were dropped from CI because `make signoff` lays it out and signs it off whole |
| 1.3 | the layout to the GDS from the grade's synthesis, in the background beside the steps of releases 1.0 to 1.2; equivalence of the placed netlist; sign-off's early run; the floorplan check with the spare cells on the legalized placement, and its bad inputs |
| 1.4 | patched testbench in both simulators (the TTL cases in the limits run); the netlist edit on release 1.3's routed netlist and its equivalence with the RTL; the metal-only stages from release 1.3's final database; the floorplan check of the used spare cells and its bad input; the GDS comparison with release 1.3 and its bad inputs |
| 1.5 | synthesis, floorplan, global and detailed placement, in the background beside the steps of releases 1.0 to 1.4; sign-off's early run; the floorplan check with the compact targets on the legalized placement, and its bad inputs; the pin files against the integration notes, and its bad input |
| 1.6 | patched testbench in both simulators; synthesis, in the background beside the steps of releases 1.0 to 1.5; equivalence of the synthesized netlist with its RTL; the bank-gate check and its two mutants; its layout is left to `make signoff`, which lays it out and signs it off whole |

The whole sign-off runs are left to `make signoff`.

## Use

The test command runs every testbench run in Verilator and in the four-state
simulator:

    make test

Other targets: `make syn` (synthesis), `make place` (floorplan, global
placement and scan chains), `make gds` (clock tree, routing, ECO, fill and
GDS), `make views` (hand-off views of the newest release, 1.6;
`make views-1.0` to `make views-1.6` give each release's), `make check-view-sdc` (hand-off SDCs
against the committed constraints), `make hold-census` (hold cells and
slack by endpoint class), `make port-slack` (worst slack of each port group
and the clock arrival at each corner), `make image` (pictures),
`make mutant-ports` (the surviving mutant at the ports),
`make equivalence`, the own checks
`make check-floorplan check-scan check-reset-x check-targets`, and
`make signoff`, which rebuilds every layout and runs the whole sign-off and
the own checks of every release. Release 1.1 has `make eco-test` (the
patched bench), `make eco-gds` (the ECO stages), `make eco-views`,
`make eco-checks` and `make signoff-eco`. Release 1.2 runs the targets of
release 1.0 with a `grade-` prefix (`make grade-test`, `make grade-gds`,
`make grade-views`, `make grade-checks`) and `make signoff-grade`.
Release 1.3 does the same with a `spare-` prefix on the grade's synthesis
(`make spare-gds`, `make spare-views`, `make spare-checks`,
`make spare-check-spare-reach`, `make spare-list`) and has
`make signoff-spare`. Release 1.4 has `make metal-test`, `make metal-netlist`
and `make metal-netlist-equivalence` (the edit on the routed netlist and its
proof), `make metal-gds` (the metal-only stages), `make metal-paths`,
`make check-metal-gds`, `make metal-checks`, `make metal-drc-draws` and
`make signoff-metal`. Release 1.5 runs the targets of release 1.0 with a
`compact-` prefix (`make compact-syn`, `make compact-gds`,
`make compact-floorplan-paths`, `make compact-checks`), and has
`make check-pin-order` and `make signoff-compact`. Release 1.6 does the
same with a `lowpower-` prefix (`make lowpower-test`, `make lowpower-gds`,
`make lowpower-checks`, `make lowpower-power-estimate`, the layout tool's
power at a stage with the workload's activity, and
`make lowpower-power-breakdown`, the power by class, unit and clock gate
from a sign-off run), and has `make check-bank-gate` and
`make signoff-lowpower`.

## Tools

The project needs the installed sign-off command `signoff` (its
configurations are `signoff/catamaran_enc.toml` for release 1.0,
`signoff/catamaran_enc_eco.toml` for release 1.1 and
`signoff/catamaran_enc_1250mhz.toml` for release 1.2,
`signoff/catamaran_enc_spare.toml` for release 1.3 and
`signoff/catamaran_enc_metal.toml` for release 1.4,
`signoff/catamaran_enc_compact.toml` for release 1.5 and
`signoff/catamaran_enc_lowpower.toml` for release 1.6, each including its
locked limits),
Verilator,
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
