# Acacia-AWB

Acacia-AWB is the auto-white-balance statistics engine of an eight-camera
ISP, built on ASAP7 at 1.06 GHz. Each camera feeds one hardened statistics
slice (`awb_slice`, eight instances) at one Bayer cell per clock. A slice
gates dark and clipped cells, takes log chroma, tests it against a
white-locus polygon and accumulates zone sums and chroma histograms in ten
SRAMs. The top (`awb_top`) holds the estimator, which reads each slice at its
end of frame and sends R and B gains back to the camera, an AHB-Lite slave
with its register file, and the pipeline stations of the long buses.

<img src="runs/awb_top_place.png" width="640" alt="awb_top after placement: eight slices in two rows, channels with stations, the estimator on the east side">

**Status: not signed off.** The slice (`awb_slice`) is routed to GDS and
gives SIGNOFF PASS on its whole sign-off run (run slice-20, recorded in
`runs/signoff.csv`). The top is being routed on the slice's routed views and
has had no whole sign-off run yet, so the block as a whole, its flat timing
and its flat clock figures are open; `signoff/pending` lists each item.

## RTL freeze

The RTL is frozen at commit d7e1bba. Later RTL changes need a reason from a
report, a review or a failing test. The measured outlines at the freeze are:

| Level | Outline (um) | Die area (um2) |
|---|---|---|
| `awb_slice` | 115.182 x 167.400 | 19,281 |
| `awb_top` | 558.846 x 349.110 | 195,099 |

## Targets and results

Figures name the run and the commit that made them. Slack is at SS with 5%
OCV and the specification's uncertainty, with ideal clocks and without
extracted parasitics, and rests on typical-only SRAM models derated by 10%,
so every slack is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, slice and top | 1 cell per cycle | 1.0 | sign-off bench, both levels, 4c64337 |
| Gains after end of frame, eight cameras together | at most 40,000 cycles | 17,322 worst over the top runs | sign-off bench, 4c64337 |
| Camera pins to slice's first register | at most 4 cycles | 4 in every slice | `make latency-sim`, 4c64337 |
| Estimator read address to data | at most 8 cycles | 6 in every slice | `make latency-sim`, 4c64337 |
| ISP clock, slice placed | 0.943 ns | WNS +3.0 ps | slice-5, 8f21f66 |
| ISP clock, top placed | 0.943 ns | WNS +14.2 ps | top-4, 6a3a85e |
| ISP clock, slice routed and extracted | 0.943 ns | setup +0.8 ps at SS, hold +4.5 ps at FF | sign-off run of slice-20, edb1cde |
| Slice insertion and register skew | 250 ps and 40 ps before derate | 172 ps from the pin and 36 ps | slice-20, edb1cde |
| Slice static IR drop | 1.0% | 0.51% with the SRAM power estimates | sign-off run of slice-20, edb1cde |
| Slice DRC and LVS | clean | both pass, no router markers | sign-off run of slice-20, edb1cde |
| Slice cells (first synthesis) | about 24,000 | 26,461 | runs/locus_edges.rst, e82cf9a |
| Top cells (first synthesis, own logic) | about 17,000 | 23,474 | runs/locus_edges.rst, e82cf9a |
| SLVT share | at most 35% per level | 0.6% slice, 0% top, after placement | slice-5, top-4 |
| Slice utilization at floorplan | 53% | 53.0% | CI floorplan check, 8f21f66 |
| Channels between slices | at most 12 um | 11.98 um | top-4 |
| Block outline | near 1.6:1 | 569.2 x 356.1 um (1.60:1) | top-4 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 30/30, 18/20; top 30/30, 19/20 | sign-off mutants, 7823d56 |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.7% and 99.7% | sign-off coverage, 7823d56 |
| Flat insertion delay, skew | 595 ps, 100 ps | not measured | |
| Setup and hold, both modes, flat | met | not measured (top not routed) | |
| Top static IR drop | 2.0% | not measured | |

## Open items

- Slice: setup at SS, two clock-pin slews and one short, all from logic and
  clock branches on both sides of the histogram bank stacks (run record
  slice-6 to slice-12).
- Top: skew of 107 ps after global route (limit 100), functional-mode scan
  paths from slice columns 0 and 1 that miss their 40% budget by 88 ps,
  detailed routing, GDS and a whole sign-off run; the top's tree was balanced
  on views from the slice's clock-tree stage and must be redone on the routed
  slice views.
- Flat timing, insertion and skew on the flat database, IR drop, and the
  scan shift simulation on a stitched database.
- The top is 38% over its cell estimate (runs/locus_edges.rst).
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
