# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It is built in ASAP7 at 1.0 GHz for the long-life grade, as four hardened slices
(`bfe_slice`, 115.29 um square) under a shared top (`bfe_top`, 424.44 x 282.96 um) with 66 SRAM macros and
120,920 cells in all.

![Routed top level](doc/bfe_top_eco1_routed.png)

The routed top level of release 1.4 with ECO 1, drawn by `make picture-routed-top-eco1` from the release build of
`478130e`.

## Current release

The current hand-off is **release 1.4**, commit `f34d073`: the slice of release 1.3 and release 1.3's routed top
with **ECO 1**, a drop counter read and written over the configuration ring, made as an ECO on the routed database
(`bfe_top_eco1`, run record "Release 1.4"). One `make signoff` with `--record` from an empty build at `478130e`
gave SIGNOFF PASS for `bfe_slice` (29 checks), release 1.3's `bfe_top` (30 checks) and `bfe_top_eco1` (30 checks),
with every one of the project's own checks passing on both tops, and the sign-off command with `--release` gave
SIGNOFF PASS for all three. That build rebuilt release 1.3's routed slice and top byte for byte. The ECO keeps the
release's ports, pins, outline, placement and clock tree, removes 110 cells of the changed registers' old cones and
adds 673, against a target of at most 500, which is missed and listed. Release 1.3 (`916f5b6`) and the earlier
releases stay buildable from their commits, and each release's build, figures and open items are given in the
[Release notes](doc/release_notes.rst).

## Targets and results

Figures are those of the current hand-off, the ECO top with its slices, from the `make signoff` run from an empty
build of `478130e` and the release runs of `f34d073` on that build, unless a row names another. Rows marked
*estimate* rest on the kit's memory views, which are typical only and are derated by the constraints for the other
corners (specification, Memories and Timing budgets). The top's own sign-off slack also rests on the slice's
hand-off timing views. The flat timing row times the same paths through the slices' netlists.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `478130e`, sign-off bench, all three |
| Latency, accept to first replica | 28 cycles | 27 | `478130e`, same |
| Testbench | every run passes | ECO top: 15 of 15 items on the patched RTL, 22 of 22 on both netlists; slice and release 1.3 top: 13 of 13 | `478130e`, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | ECO top 99.7% / 99.3%, slice 99.5% / 98.9% | `478130e`, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | ECO top 100% and 90%, slice 96.7% and 95% | `478130e`, sign-off mutants |
| Equivalence | netlists equal to their RTL | ECO netlist equal to the patched RTL and its synthesis; release 1.3's slice netlist equal to the patched slice RTL | `478130e`, sign-off equiv and rtl, `make eco1-slice-equivalence` |
| Frozen start (ECO) | ports, pins, pin order, outline, placement, clock tree kept | PASS, 110 removed cone cells and 36 added registers listed | `478130e`, sign-off frozen |
| Cells added by the ECO | at most 500 | **673** (301 logic, 36 flops, 203 repeaters, 49 isolating, 68 setup and 16 hold buffers), 110 removed: missed, listed | `478130e`, sign-off frozen |
| Setup and hold, every mode and corner | no violation; ECO setup at least +65 ps | *estimate*: worst setup: slice +151.5 ps, ECO top +69.2 ps; worst hold: slice +9.2 ps, ECO top +8.6 ps | `478130e`, sign-off slack |
| Flat timing on sign-off's parasitics | no violation; ECO setup at least +58 ps | *estimate*: worst setup +68.4 ps (func, `SS_aged`), worst hold +3.8 ps (`FF_aged`) | `478130e`, `make eco1-flat-timing` |
| Clock insertion, flat, `SS_aged` | at most 590 ps | *estimate*: `core_clk` 537.5 ps (254.7 ps to the slice pins, 280.7 ps inside), `ring_clk` 375.9 ps | `478130e`, `make eco1-clock-report` |
| Clock skew, flat, `SS_aged` | at most 100 ps; ECO at most 70 ps | *estimate*: `core_clk` 57.2 ps, `ring_clk` 54.7 ps | `478130e`, same |
| Clock layers above the leaves | M5, M6 in a slice; M6, M7 at the top | no net off its layers, both levels | `478130e`, same |
| Transition | 60 ps data, 40 ps clock | pass at all three | `478130e`, sign-off electrical |
| SLVT share | at most 32% of cells | 0% | `478130e`, `make eco1-cell-report` |
| Static IR drop | 0.5% slice, 1.5% top, 2% together | *estimate*: slice 0.137% VDD, 0.121% VSS; ECO top 1.404% VDD, 1.200% VSS | `478130e`, sign-off ir |
| Static IR drop, top, current over the slices' pins | 1.5% | *estimate*: 1.195% VDD, 0.767% VSS | `478130e`, `make eco1-ir-top` |
| DRC, LVS, routing | clean | clean at all three | `478130e`, sign-off drc, lvs, routing |
| Power in the workload | ECO at most 141.56 mW | *estimate*: slice 30.3 mW, ECO top 140.63 mW with its slices, on the patched workload (release 1.3: 141.06 mW) | `478130e`, sign-off power |
| Scan shift through every chain | every bit returns | 5 chains a level, no mismatch, ECO top included | `478130e`, `make scan-shift`, `make eco1-scan-shift` |
| No control output unknown after reset | none | none in 400 cycles, both levels and the ECO top | `478130e`, `make reset-x`, `make eco1-reset-x` |
| Slice outline | 115.29 um square | 115.29 x 115.29 um | `478130e`, sign-off goals |
| Top outline | 3:2, at most 121,300 um2 | 424.44 x 282.96 um, 120,099 um2 | `478130e`, sign-off goals |
| Floorplan checks | pass | pass at both levels and on the ECO top | `478130e`, `make check-slice`, `check-top`, `eco1-check-top` |
| Cells | about 110,000 planned | 121,483 flat: 4 x 20,444 in the slices, 39,707 at the ECO top | `478130e`, `make eco1-cell-report` |

## Closed and open

Closed: the specification, interface and design review, with the review of the memory clock gates; the RTL at
`LANES` = 8 with all 66 macros; the testbench with its reference model; constraints by mode; synthesis, placement,
the top's core clock trunk, clock trees, routing, routed repair (ECO) with the routed balance of the core clock,
fill and GDS at both levels at the locked outlines; the slice's views for every sign-off corner, one corner a
session, which the top's flow and sign-off read as they are handed off; the whole sign-off of both levels (release
1.0 at `57a455a`, release 1.1 at `7c737bb`, release 1.2 at `76f77b2`, release 1.3 at `916f5b6`); the project's own checks, each seen to fail on a bad input, most of them also as sign-off faults; `make
handoff`, which writes the hand-off views with sign-off's own extraction and derated clock insertion, and checks the
stand-alone constraints against sign-off, each view against its netlist, and each LEF against its routed DEF, run
for every release, with the clock insertion checked at every slew; the recovery of the hold buffers (11,394 to 2,885
at the top, 2,006 to 380 in the slice); the recovery of the top's repeaters at their cause (21,157 to 14,372), with
each class set against the fewest that the wire reach allows (`make buffer-breakdown`, specification, Wire reach);
ECO 1, the drop counter, with its review, patches, tests, netlist patch, layout stage on release 1.3's routed top,
frozen check, sign-off configuration, own checks and hand-off views (release 1.4).

Open:
- ECO 1 adds 673 cells against its target of at most 500 (`signoff/pending`). The patch's own 337 cells leave 163
  for buffering, and three layouts took the count from 1,116 to 673 (run record "Release 1.4").
- The top's Liberty check fails at two ring inputs (`signoff/pending`), on the ECO top as on release 1.3. Hold at `ring_in_data[31]` reads 12.65 ps
  pessimistic, since its net drives two inputs of one gate, which the view writer's timer switches as one. The output
  ports, 5.28 ps pessimistic in release 1.2, read 4.96 ps at most in release 1.3, within the 5 ps (Integration,
  section Open items).
- The stand-alone constraints name one reference register a clock for all corners, while sign-off takes a
  register near the mean at each corner. At the top their late arrivals differed by 1.67 ps at `FF` in release 1.2,
  and the hand-off comparison of release 1.3 passed at 0.90 ps against its 2 ps (Integration, section Hand-off views).
- Three targets of release 1.3 are missed (`signoff/pending`): the top has 14,372 repeaters (at most 14,000),
  39,144 cells (at most 39,000), and the top with its slices draws 141.06 mW (not above release 1.2's 140.15 mW).
  The router's repair spaces repeaters well inside the limit, and the scan flops' strongest twins draw about 0.8 mW
  more (run record "Release 1.3").
- Flat hold at `FF_aged` keeps 3.8 ps. Output ports and parser inputs count their hold from a register near the
  mean arrival, which flat timing, the top's sign-off and the flow's own session each choose differently (run
  record "Release 1.3", Flat hold).
- Sign-off's drop check takes each slice's power at one node tied to the middle of its pin shapes; `make ir-top`
  spreads it over the pins.
- The Murphi models were written alongside the RTL rather than before it, and the slice model is cut to packets of
  three steps (specification, Model checking).
- Surviving mutants: slice 22 and 108, top 102 and 106, none visible at a port in a specified use (run record
  "Closure at the locked outlines", Tests).
- 1,746 of the top's 2,885 hold buffers sit at the parser inputs, whose minimum input delay of 0 ps counts from the
  mean register arrival, so the derate on the unshared clock paths sets their need. Clocking those registers
  earlier was not tried (runs of releases 1.1 and 1.3).
- The top's port registers lie within 31.3 ps of their mean arrival at `SS_aged` on the ECO top (24.7 ps in
  release 1.1, 11.4 ps in release 1.0), since the routed balance pads the registers that drive output ports one
  step more. Sign-off allows 50 ps (Integration, section Clocks).
- A global placement density of 0.60 failed the top's legalization (`DPL-0036`), so the skew was judged on one
  changed placement, at 0.50, only.
- `LANES` = 4 is not run. The scan-chain trace would report a chain clocked through clock-tree inverters as mixed.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: function checks of both levels and the ECO configuration's lock, design and bench on the patched sources, the slice through placement with its placement checks, equivalence of the placed slice with the RTL, the early constraint checks of both levels, and the floorplan check |
| `make bench` | The testbench in both simulators |
| `make model` | The Murphi models of the buffer protocol and the slice pipeline (outside CI) |
| `make final-slice`, `make final-top` | A level from synthesis to GDS, a database saved after each stage; the top builds the slice and its views first |
| `make clock-report`, `make flat-timing` | Insertion, skew and clock layers; flat timing of the top with its slices at every corner and mode |
| `make scan-shift`, `make reset-x` | Scan shift through every chain, and the four-state reset run, on the routed netlists |
| `make cell-report` | Cells by threshold voltage, SLVT share and utilization of each routed level |
| `make repeater-reach` | The longest wire that each buffer drives within the 60 ps limit on each layer pair, checked against its committed table |
| `make buffer-breakdown` | Hold buffers of both routed levels by the path, mode and corner that need them, and repeaters by the net they carry, its wire and span, from the final databases and sign-off parasitics |
| `make signoff` | Every level from its sources to GDS and the ECO top on release 1.3's routed top, the sign-off command for the slice, release 1.3's top and the ECO top, and the project's own checks on each; fails when any fails |
| `make handoff` | The hand-off views of both levels and of the ECO top under `build/handoff/`, with a manifest and their checks: timing against sign-off, each Liberty view against its netlist, the views' clock insertion, and each LEF against its routed DEF |
| `make eco1-final`, `make signoff-bfe_top_eco1` | ECO 1: the patched sources, their synthesis, the netlist patch (`eco1-netlist`), the layout stage on release 1.3's routed top, and the ECO top's sign-off |
| `make eco1-checks`, `make eco1-handoff` | The project's own checks and the hand-off views of the ECO top, its LEF held equal to release 1.3's |
| `make handoff-damaged`, `handoff-liberty-damaged`, `handoff-clock-damaged`, `handoff-lef-damaged` | Each hand-off check on a damaged copy of its input, which it must fail |

`build/` holds every result. It can be a link to a cache folder; CI starts with none. Every run of the flow takes
four threads, since the router's result depends on their number.

Tools needed: the sign-off command `signoff` (only its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`, for the hand-off checks), KLayout, Verilator, Python 3, and `rumur` for the models (make installs
Debian's package when it is missing, since the slice's sign-off runs a model). The synthesis,
layout, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, memories, budgets, floorplan, clocking, power and test
- [doc/interface.rst](doc/interface.rst): ports, forwarding rule, configuration ring and resets, to verify from
- [doc/integration.rst](doc/integration.rst): outlines, pins, supplies and bumps, clock arrival, port budgets, reset order,
  scan chains and hand-off views, for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/release_notes.rst](doc/release_notes.rst): each release with its commit, build, figures and open items, and the RTL freeze
- [runs/](runs/): the table of runs and a record of each run that decided something, every release included
- [signoff/pending](signoff/pending): every open sign-off item with its figure
