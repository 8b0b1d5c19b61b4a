# Acacia-AWB

Acacia-AWB is the auto-white-balance statistics engine of an eight-camera
ISP, built on ASAP7 at 1.06 GHz. Each camera feeds one hardened statistics
slice (`awb_slice`, eight instances) at one Bayer cell per clock. A slice
gates dark and clipped cells, takes log chroma, tests it against a
white-locus polygon and accumulates zone sums and chroma histograms in ten
SRAMs. The top (`awb_top`) holds the estimator, which reads each slice at its
end of frame and sends R and B gains back to the camera, an AHB-Lite slave
with its register file, and the pipeline stations of the long buses.

<img src="runs/awb_top_route.png" width="640" alt="awb_top routed (run top-15, on slice-22): eight slices in two rows, stations in the channels and the west strip, the estimator on the east side, clock nets drawn in red">

**Status: not signed off.** The last clean run, top-15, is `make signoff
SIGNOFF_RECORD=--record` in a fresh clone of commit 7e75412 with an empty
build folder (runs/top-15.rst). It rebuilt both levels from RTL to GDS in
3 h 33 min. The slice gives SIGNOFF PASS (run slice-22, whose routed layout
is identical to slice-21's). The top gives SIGNOFF FAIL with 25 checks
passed: setup (+5.3 ps), hold (+6.9 ps), DRC, LVS, IR (1.84%) and RTL
matching pass, and both levels have their rows in `runs/signoff.csv`. Of the
project's own checks, all pass except the flat clock check, and flat timing
now passes in both modes. Open, each in `signoff/pending`:

- the top's clocks: port skew 66.2 ps at SS against 47.15, and clock slew
  60.7 ps at TT against 60 on one station register;
- flat register skew 130.6 ps against 100, from the same tree;
- four data pins over the 320 ps slew limit at SS, worst 391.9 ps.

The flow of commit 2e38a4d has the offsets of top-13 again and an ECO slew
swap. Run from the tree stage on top-15's placement (top-16,
runs/top-16.rst), it passes the port skew and leaves one clock pin at
73.6 ps at TT, flat skew at 111.2 ps and one data pin at 323.9 ps. Both
clock items come from one status station register, `u_stat_east.q[12]`.

## Release 1.0

Release 1.0 is the hand-off of run top-15, the clean `make signoff` of
commit 7e75412: SIGNOFF PASS for `awb_slice` and SIGNOFF FAIL for `awb_top`.
**The release is not signed off.** `make handoff` on that build writes, for
both levels, the GDS, the LEF abstract (the top's as an outline), Liberty at
SS, TT and FF, the netlist, the SPEF (one set of extraction rules serves
every corner), the SDC for func and shift at each corner, the port budget
tables and the as-built bus plan. `doc/integration.rst` describes each view
and what checked it. The rows left open, each with its figure and cause, are
in `signoff/pending` and under open items below: the top's clock skew at its
ports and across both levels, one clock pin's slew at TT, and four data pins
over the slew limit. `signoff run --release` on that build gives SIGNOFF
PASS for the slice and SIGNOFF FAIL for the top, on its clocks and data slews
(runs/top-15.rst).

## RTL freeze

The RTL is frozen at commit d7e1bba. Later RTL changes need a reason from a
report, a review or a failing test. The measured outlines at the freeze are:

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
| Gains after end of frame, eight cameras together | at most 40,000 cycles | 17,322 worst over the top runs | sign-off bench, 4c64337 |
| Camera pins to slice's first register | at most 4 cycles | 4 in every slice | `make latency-sim`, 4c64337 |
| Estimator read address to data | at most 8 cycles | 6 in every slice | `make latency-sim`, 4c64337 |
| ISP clock, slice placed | 0.943 ns | WNS +3.0 ps | slice-5, 8f21f66 |
| ISP clock, top placed | 0.943 ns | WNS +35.3 ps | top-12, 2139612 |
| ISP clock, top routed and extracted | 0.943 ns | setup +5.3 ps at SS, hold +6.9 ps at FF | sign-off run of top-15, 7e75412 |
| ISP clock, slice routed and extracted | 0.943 ns | setup +0.5 ps at SS, hold +3.2 ps at FF | sign-off run of slice-22, 7e75412 |
| Slice insertion and register skew | 250 ps and 40 ps before derate | 171 ps from the pin and 36 ps | slice-21, 186973e |
| Slice static IR drop | 1.0% | 0.23% with the SRAM power estimates | sign-off run of slice-21, 186973e (slice-22 is the same layout) |
| Slice DRC and LVS | clean | both pass, no router markers | sign-off run of slice-22, 7e75412 |
| Slice cells (first synthesis) | about 24,000 | 26,461 | runs/locus_edges.rst, e82cf9a |
| Top cells (first synthesis, own logic) | about 17,000 | 23,474 | runs/locus_edges.rst, e82cf9a |
| SLVT share | at most 35% per level | 7.8% slice, 1.6% top, routed | `make signoff`, top-15, 7e75412 |
| Slice utilization at floorplan | 53% | 53.0% | CI floorplan check, 8f21f66 |
| Channels between slices | at most 12 um | 11.976 um | `make signoff`, top-15, 7e75412 |
| Block outline | near 1.6:1 | 558.7 x 349.1 um (1.60:1), 195,061 um2 | top-15, 7e75412 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 30/30, 18/20; top 30/30, 19/20 | sign-off mutants, 7823d56 |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.7% and 99.7% | sign-off coverage, 7823d56 |
| Flat insertion delay, skew | 595 ps with derate, 100 ps | 440.5 ps, 130.6 ps (skew fails) | `make signoff`, top-15, 7e75412 |
| Setup and hold, both modes, flat | met | setup +0.5 ps, hold +3.2 ps, both inside a slice | `make signoff`, top-15, 7e75412 |
| Top static IR drop | 2.0% | 1.84% at the slices' 77.17 mW | sign-off run of top-15, 7e75412 |
| Top port skew, clock slew | 47.15 ps, 60 ps | 66.2 ps at SS, 60.7 ps at TT (both fail) | sign-off run of top-15, 7e75412 |
| Top data slew | 320 ps | 391.9 ps on 4 pins at SS (open) | sign-off run of top-15, 7e75412 |
| Die area at RTL freeze | slice at most 19,380 um2, top at most 196,100 um2 | 19,281 and 195,061 um2 | sign-off runs of slice-22 and top-15 |

## Open items

- The top's clock tree: in top-15, flat register skew 130.6 ps, port skew
  66.2 ps at SS and one clock pin at 60.7 ps at TT; in top-16, flat skew
  111.2 ps and the clock pin of `u_stat_east.q[12]` at 73.6 ps at TT. Global route and
  extraction read the clock regions 24 to 73 ps apart, by a different amount
  in each region, and the channel_east region spread over 87.6 ps on the
  extracted wires where the tree stage had 35 ps. The tree is balanced on
  estimates plus fixed offsets; the clock nets are not routed first or held
  between global route and extraction.
- One data net (`u_rbd3_st.q[60]`, an x1 station flop) took 164 um of wire
  in detailed routing for a 46 um hop and is over the slew limit. The ECO
  stage can add buffers and route again (`TOP_ECO_BUFFERS=1`), but that
  detailed route takes as long as the first one (runs/top-14.rst).
- The slice's view reads hold at its input pins about 4 ps kinder than flat
  timing, from the slice's clock wire between its pin and its first buffer;
  the top carries this as hold margin at the slice pins.
- In flat timing, the top's SDC bound on the slices' reset pins names a
  hierarchical pin and is ignored; sign-off times it on the slice's view.
- Three hops are longer than the plan's 260 um: readback address 272.7 um,
  readback data 279.2 um and status 285.8 um (top-15), each with over 260 ps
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
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and every project check, and fails unless all pass |
| `make handoff` | builds both levels and writes their GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner, the port budget tables and the bus plan to `build/handoff` |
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
