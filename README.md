# Acacia-AWB

Acacia-AWB is the auto-white-balance statistics engine of an eight-camera
ISP, built on ASAP7 at 1.06 GHz. Each camera feeds one hardened statistics
slice (`awb_slice`, eight instances) at one Bayer cell per clock. A slice
gates dark and clipped cells, takes log chroma, tests it against a
white-locus polygon and accumulates zone sums and chroma histograms in ten
SRAMs. The top (`awb_top`) holds the estimator, which reads each slice at its
end of frame and sends R and B gains back to the camera, an AHB-Lite slave
with its register file, and the pipeline stations of the long buses.

<img src="runs/awb_top_route.png" width="640" alt="awb_top routed (run top-23, release 2.0): eight slices in two rows, stations in the channels and the west strip, the estimator on the east side, clock nets drawn in red">

**Status: HEAD is release 2.0. Both levels have SIGNOFF PASS on the build
of its clean run top-23, the top after three fixes to the checks' inputs.** Release 2.0
is the next base revision of both levels. It takes release 1.1's change into
the RTL, carries clusters of spare cells in both levels for fixes on metal
and via layers alone, and balances the top's clock on arrivals that the run
measures on its own global route. Its clean run, top-23, signed off the
slice and passed the flat clock check, but ended in PROJECT
SIGNOFF FAIL on three faults of the checks' own inputs, which were fixed
after it and checked again on the same build, where they passed (see
Release 2.0 below).

Releases 1.0 and 1.1 were signed off by one clean run, top-20, at commit
c46f475 (`make signoff SIGNOFF_RECORD=--record THREADS=8` in a fresh clone
with an empty build folder, runs/top-20.rst). It gave SIGNOFF PASS for
`awb_slice`, `awb_top` and release 1.1's `awb_top_eco`, and every project
check passed (`PROJECT SIGNOFF PASS: 19 checks`). `make signoff` at commit
c46f475 rebuilds and signs off releases 1.0 and 1.1; later commits build
release 2.0 alone.

## Release 2.0

Release 2.0's RTL is frozen at commit 91bc843. What changed from release
1.1:

- RTL and benches. Release 1.1's change (unlisted words end with ERROR,
  `ID` reads `0x41574202`) is ordinary source, with its tests in the top
  bench and the AHB slave's unit bench. Release 1.1's patches, ECO script
  and configuration are no longer in HEAD.
- Spare cells. Both levels carry clusters of 12 RVT spare cells (gates,
  one scan flop and a tie pair) on a 32 um lattice, inserted after global
  placement, so that every register lies within 40 um of a cluster
  (doc/specification.rst, Floorplan, Spare cells). The floorplan check holds
  the cluster rule in CI and in `make signoff`, and the hand-off carries
  each level's spare list.
- Clock balance. The top's tree stage levels its regions on arrivals from
  its own global route, in place of fixed offsets from older runs (runs
  bal-1 to bal-3). No clock route can be held from the tree stage to the
  routing stage, so far leaves get buffer copies, the slice columns are
  sized per column, and the routing stage trims the regions after its own
  global route (runs/top-22.rst). The regions are recorded at both stages,
  and the flat clock check judges the extracted clock.
- Top ECO stage. The incremental global route starts after the threshold
  swaps, so only the new buffers' nets lose their wires (11 on top-20's
  database, where 59 had been routed again), and those nets are routed alone
  in a cut-down copy and spliced back, with a route of the whole top when
  the router's checker then finds a new violation (runs/eco-stage-1.rst).
  On top-20's database the stage took 540 s at 4 threads against 3,934 s.
- The plan review of these changes is in doc/design_review.rst (S1 to S9).

Run top-23 (runs/top-23.rst) is the clean run of release 2.0, `make
signoff SIGNOFF_RECORD=--record THREADS=8` at commit 3f08ccc in a fresh
clone with an empty build folder and nothing beside it. It took 4 h 2 min
(the top's detailed route 89 min of it). The slice signed off (SIGNOFF PASS
`awb_slice`, 28 checks) with every slice check passing. The run as a whole
ended in PROJECT SIGNOFF FAIL, 3 of 14, on three faults of the checks'
inputs, not of the design: the two pending rows of the top no longer
covered a failure (its electrical check and the flat clock check both
passed), the flat timing check did not skip the tool's warnings in its
shift-mode endpoint report, and the committed bump feed points were release
1.x's, 0.054 um off release 2.0's straps. Commit 7fa1888 fixes the three,
and the failed checks were run again on the same build (`awb_top` sign-off,
`flat-timing`, `bump-sources`), and all three passed: `SIGNOFF PASS
awb_top: 29 passed`. Every check of `make signoff` has therefore passed on
top-23's build, but no single `make signoff` of release 2.0 has yet passed
from start to end. Run top-24 (runs/top-24.rst) repeated it at commit
ebd5063 on a machine with slower cores. The slice signed off again with
top-23's figures, and the top's stages up to global route gave top-23's
figures, but its detailed route was stopped before it ended.

`make handoff THREADS=8 RELEASE_RUN=top-23` on top-23's build wrote
`build/handoff/release-2.0` without running any stage again: both levels'
views as in release 1.0, the port budgets, the bus plan and each level's
spare list (`awb_slice_spares.csv`, 180 cells, and `awb_top_spares.csv`,
564 cells, generated by `flow/spare_list.py`). `make handoff-check` passes
on it (49 files). Its manifest names commit 7fa1888 marked as modified,
since the build had rewritten the stage summaries under runs/ in that
checkout; those summaries are committed after it.
`signoff run --release` on that build gives SIGNOFF PASS for both levels
(`awb_slice` 29 passed, `awb_top` 30 passed).

Figures that changed from release 1.1 (release 1.1's from top-20, release
2.0's from top-23):

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Slice setup and hold at sign-off | +0.5 ps SS, +3.2 ps FF | +2.7 ps SS, +5.1 ps FF |
| Slice cells, spare cells | 29,649, none | 29,620, 180 in 15 clusters |
| Slice cell area at sign-off | 4,111.4 um2 | 4,132.5 um2 |
| Slice SLVT share | 7.8% | 7.2% |
| Top spare cells | none | 564 in 47 clusters |
| Top setup and hold at sign-off | see runs/top-20.rst | +5.7 ps SS, +7.6 ps FF |
| Top cell area at sign-off | 4,656.9 um2 | 4,869.4 um2 |
| Flat setup, flat hold | +0.5 ps, +2.8 ps | +2.7 ps, +3.0 ps |
| Flat register skew, insertion | 84.1 ps, 433.8 ps | 69.6 ps, 423.4 ps |
| Top power at TT on the workload (estimate) | see doc/integration.rst | 630.7 mW |

Earlier runs of the changes: the slice with spare clusters through GDS (spares-1: setup
+3.6 ps at SS, hold +5.8 ps at FF after its ECO stage, 0 router
violations), the top's tree and global-route stages with the measured
balance on top-20's placement (bal-3: register regions within 29.4 ps and
all regions within 40.2 ps at global route, against 36.3 ps with the fixed
offsets), and the new ECO stage on top-20's routed top (eco-stage-1). The
first spares build failed sign-off's grid and IR checks on 330 spare supply
pins that global connection had skipped, which the script and the floorplan
check now cover (runs/spares-1.rst).

## Release 1.0

Release 1.0 is the hand-off of run top-19, the clean run that signed off
both levels. It contains the complete block as signed off: for both levels
the GDS, the LEF abstract (the top's as an outline), Liberty at SS, TT and
FF, the netlist, the SPEF (one set of extraction rules serves every corner),
the SDC for func and shift at each corner, and the port budget tables and
the as-built bus plan. `make handoff THREADS=8 RELEASE_RUN=top-19` wrote it
at commit 3d8e519 from top-19's build without running any stage again
(runs/release-1.0.rst), to `build/handoff/release-1.0`. Its manifest
(`MANIFEST.txt`) gives the commit, the run and each file's size and
SHA-256, and `make handoff-check` checks the folder against it.
`doc/integration.rst` describes each view and what checked it.
`signoff run --release` on that build gives SIGNOFF PASS for both levels
(runs/release-1.0.rst). Give `make handoff` the same `THREADS` as the build,
since each stage's stamp holds the thread count and a different one runs
the flow again.

## Release 1.1

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's final top: an AHB-Lite transfer to a word that the register
map does not list gets the two-cycle ERROR response and has no effect, and
`ID` reads `0x41574202` (doc/interface.rst, Register map). It contains the
same views as release 1.0 for both levels; its slice views are release
1.0's, and its top is the ECO's. At commit c46f475 the RTL and bench changes
are patches in `eco/`, which make applies to a copy under
`build/awb_top_eco/src`, so that `make` still builds release 1.0 from the
committed files. `eco/edit.tcl`
adds the new decode and `ID` logic, 18 RVT cells found and connected by
register and port names, in the fill of the east region. The block has no
spare cells, so the ECO changes the base layers where it adds cells. No
other cell moves, and the nets that the cells touch are routed again.

Release 1.1 is signed off, first on top-19's build and then in the clean
run top-20. Run eco-2 (runs/eco-2.rst) removed the
touched nets' wires in release 1.0's final top and ran a detailed route of
the whole top, which kept every other net's wires and ended with no
violation in 1 h 14 min. `signoff run signoff/awb_top_eco.toml` gave
SIGNOFF PASS, with the [frozen] table held (ports, pins, pin order,
outline, clock tree, placement) and the ECO's goals met (18 cells added, 0
removed, 0 moved, 51 nets routed again); so did `--release`. Every project
check on the ECO's top passed (`PROJECT SIGNOFF PASS: 7 checks`). The new
decode has +833.4 ps of setup at SS and +34.9 ps of hold at FF (the
finish stage's report), and the
top's and the flat figures are release 1.0's. `make handoff-eco-copy
THREADS=8 RELEASE_RUN=eco-2` wrote release 1.1 at c46f475, and its
manifest check passes. The first ECO run (eco-1, runs/eco-1.rst) had
routed the touched nets alone in a cut-down copy of the top and failed
sign-off's DRC on six corner spacings against held wires, which that copy
did not see.

The clean run top-20 wrote both releases again from its own build with
`make handoff THREADS=8 RELEASE_RUN=top-20` at c46f475, running no stage of
the flow. The two folders list the same files as release 1.0's (top-19) and
eco-2's. Their LEF, Liberty, netlists, port budget tables and bus plan are
equal by SHA-256, the GDS and SPEF files differ only in their dates, and
release 1.1's six slice SDC files hold eco-2's lines with two derate lines
in the other order (runs/top-20.rst).

## RTL freeze

Release 2.0's RTL is frozen at commit 91bc843, which takes release 1.1's
change into the sources. Later RTL changes need a reason from a report, a
review or a failing test. Release 1.0's RTL was frozen at commit d7e1bba,
and its measured outlines were:

| Level | Outline (um) | Die area (um2) |
|---|---|---|
| `awb_slice` | 115.182 x 167.400 | 19,281 |
| `awb_top` | 558.846 x 349.110 | 195,099 |

The top's outline follows its synthesized area. With the synthesis script of
commit dad53d9 it is 558.738 x 349.110 um (195,061 um2) in runs top-8 to top-13.

## Targets and results

Figures name the run and the commit that made them. Slack is at SS (setup)
and FF (hold) with 5% OCV and the specification's uncertainty. Routed figures
are on extracted parasitics with propagated clocks. The SRAM models are
typical only and derated by 10%, so every slack that touches an SRAM is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, slice and top | 1 cell per cycle | 1.0 | sign-off bench, both levels, 4c64337 |
| Gains after end of frame, eight cameras together | at most 40,000 cycles | 31,766 in `top:all_end`'s round of four-pass jobs | sign-off bench, d51299b |
| Camera pins to slice's first register | at most 4 cycles | 4 in every slice | `make latency-sim`, 4c64337 |
| Estimator read address to data | at most 8 cycles | 6 in every slice | `make latency-sim`, 4c64337 |
| ISP clock, slice placed | 0.943 ns | WNS +3.0 ps | slice-5, 8f21f66 |
| ISP clock, top placed | 0.943 ns | WNS +35.3 ps | top-12, 2139612 |
| ISP clock, top routed and extracted | 0.943 ns | setup +25.4 ps at SS, hold +4.8 ps at FF | sign-off runs of top-19 and top-20, d9d46c1 and c46f475 |
| ISP clock, slice routed and extracted | 0.943 ns | setup +0.5 ps at SS, hold +3.2 ps at FF | release sign-off run of slice-24 (top-19's build), 3d8e519 |
| Slice insertion and register skew | 250 ps and 40 ps before derate | 171 ps from the pin and 36 ps | slice-24's finish stage (top-19), d9d46c1 |
| Slice static IR drop | 1.0% | 0.22% with the SRAM power estimates | release sign-off run of slice-24, 3d8e519 |
| Slice DRC and LVS | clean | both pass, no router markers | release sign-off run of slice-24, 3d8e519 |
| Slice cells (first synthesis) | about 24,000 | 26,461 | runs/locus_edges.rst, e82cf9a |
| Top cells (first synthesis, own logic) | about 17,000 | 23,474 | runs/locus_edges.rst, e82cf9a |
| SLVT share | at most 35% per level | 7.8% slice, 1.6% top, routed | `make signoff`, top-19 (d9d46c1) and top-20 (c46f475) |
| Slice utilization at floorplan | 53% | 53.0% | CI floorplan check, 8f21f66 |
| Channels between slices | at most 12 um | 11.976 um | `make signoff`, top-19 (d9d46c1) and top-20 (c46f475) |
| Block outline | near 1.6:1 | 558.7 x 349.1 um (1.60:1), 195,061 um2 | top-15, 7e75412 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 30/30, 18/20 (3d8e519); top 30/30, 19/20 (91bc843) | sign-off mutants |
| Coverage, lines and branches | 90% | slice 100% and 100% (7823d56); top 99.7% and 99.6% (91bc843) | sign-off coverage |
| Flat insertion delay, skew | 595 ps with derate, 100 ps | 433.8 ps, 84.1 ps | `make signoff`, top-19 (d9d46c1) and top-20 (c46f475) |
| Setup and hold, both modes, flat | met | setup +0.5 ps at SS inside a slice; hold +2.8 ps at FF in both modes, a station into slice 1 | `make signoff`, top-19 (d9d46c1) and top-20 (c46f475) |
| Top static IR drop | 2.0% | 1.84% at the slices' 77.17 mW | sign-off and release runs of top-19, d9d46c1 and 3d8e519 |
| Top port skew, clock slew | 47.15 ps, 60 ps | 33.9 ps at SS, 54.0 ps at TT | sign-off and release runs of top-19, d9d46c1 and 3d8e519 |
| Top data slew | 320 ps | 314.3 ps at SS, no pin over | sign-off run of top-19, d9d46c1 |
| Release 1.1 ECO: cells added, removed, moved; nets routed again | at most 18, 0, 0, 51 (the ECO's own goals) | 18, 0, 0, 51; [frozen] held | sign-off and release runs of eco-2 and top-20, c46f475 |
| Die area at RTL freeze | slice at most 19,380 um2, top at most 196,100 um2 | 19,281 and 195,061 um2 | sign-off runs of slice-22 and top-15 |

## Open items

- The least margins at sign-off are flat hold +2.8 ps at FF (a station into
  slice 1) and setup +0.5 ps at SS inside a slice (top-19). The ECO and
  finish stages load both corners in one session and read the top's port
  hold differently from sign-off (-7.3 ps against -5.9 ps on `scan_in[32]`
  in top-18); a fast-corner-only session of our own read +11.2 ps on that
  path, because its port budget took a different reference register, which
  was not explained (runs/top-17.rst).
- An ECO's detailed route reruns the router's first pass over the whole
  top: 1 h 10 min in top-19 for six hold buffers, and 1 h 14 min for
  release 1.1's 18 cells (eco-2, 1 h 15 min in top-20), whose edit keeps the top's 1.1 million tap and
  fill cells in place. Routing the touched nets alone in a cut-down copy
  took 131 s but broke the corner spacing of M2 and M3 against held wires
  (runs/eco-1.rst).
- The clock tree closes in top-18 and top-19 (port skew, clock slew and flat register
  skew 84.1 ps pass). From release 2.0 it is balanced on the tree stage's
  own global route, but the routing stage routes the clock again and the
  regions move by up to 38 ps between the two routes (bal-1); no clock
  route is held between global route and extraction, and no stage trims
  the balance after the routing stage.
  The leaf nets keep to signal layers (71% of their wire on M2 and M3 in
  top-16).
- The slice's view reads hold at its input pins about 4 ps kinder than flat
  timing, from the slice's clock wire between its pin and its first buffer;
  the top carries this as hold margin at the slice pins.
- In flat timing, the top's SDC bound on the slices' reset pins names a
  hierarchical pin and is ignored; sign-off times it on the slice's view.
- Three hops are longer than the plan's 260 um: readback address 272.7 um,
  readback data 279.2 um and status 285.8 um (top-19, release 1.0), each with over 270 ps
  of setup slack.
- The top is 38% over its cell estimate (doc/specification.rst, Size).
- Surviving mutants are listed in the verification note.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the function checks of both levels with coverage and mutants, the slice flow through placement with its floorplan check, and the early constraint checks of both levels |
| `make bench` | both testbenches with Verilator |
| `make model` | the reference model's tests |
| `make unit` | the unit testbenches of the RTL modules |
| `make slice-place`, `make top-place` | each level through placement |
| `make scan-sim`, `make reset-sim`, `make latency-sim` | the project's own scan shift, four-state reset and latency simulations |
| `make flat`, `make slvt-share`, `make top-channels`, `make bump-sources` | the project's own checks on the routed levels: flat timing, insertion and skew, SLVT share, channel width and the top's feed points |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on `awb_slice` and `awb_top` and every project check, and fails unless all pass |
| `make handoff` | builds both levels and writes release 2.0's GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, the port budget tables and the bus plan with a manifest to `build/handoff/release-2.0`; `make handoff-check` checks it against its manifest |
| `make bus-plan`, `make port-budgets`, `make clock-groups` | the as-built bus plan, the flat slack at every port group in every position, and the flat clock arrivals by group |

`.ci/run` runs `make ci` on a clean checkout. Build results go to `build/`.

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`. Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: structure, floorplan, clocking, bus plan and budgets
- `doc/interface.rst`: ports, registers, formats and algorithms
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/verification.rst`: the test plan
- `doc/model.rst`: the reference model
- `doc/integration.rst`: notes for chip integration
- `runs/`: run table, records, pictures and report excerpts
