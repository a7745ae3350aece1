# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It is built in ASAP7 at 1.0 GHz for the long-life grade, as four hardened slices
(`bfe_slice`, 115.29 um square) under a shared top (`bfe_top`, 424.44 x 282.96 um) with 66 SRAM macros and
127,848 cells in all.

![Routed top level](doc/bfe_top_routed.png)

The routed top level, drawn by `make picture-routed-top` from the `make signoff` build of `f5bd93a` (release 1.1,
the layout of release 1.2).

## Current release

Both levels are **signed off** in **release 1.2**, commit `76f77b2`: one `make signoff` from an empty build gave
SIGNOFF PASS for `bfe_slice` (30 checks) and `bfe_top` (31 checks) with every one of the project's own checks
passing, and the sign-off command with `--release` gave SIGNOFF PASS at both levels (run record "Release 1.2").
Release 1.2 keeps the layout of release 1.1 and corrects and checks the hand-off views. `make handoff` fails on
one listed check, the top's Liberty view at its output ports and at two ring inputs. Releases 1.1 (`7c737bb`) and
1.0 (`57a455a`) stay buildable from their commits. Each release's build, figures and open items, and the RTL
freeze, are given in the [Release notes](doc/release_notes.rst).

## Targets and results

Figures come from release 1.1: the `make signoff` run from an empty build of `f5bd93a` and the release runs of
`7c737bb` on that build, unless a row names another. The release build of `76f77b2` (release 1.2) has the same
layout and gave the same figures. Rows marked *estimate* rest on the kit's memory views, which
are typical only and are derated by the constraints for the other corners (specification, Memories and Timing
budgets). The top's own sign-off slack also rests on the slice's abstract timing views. The flat timing row times the
same paths through the slices' netlists.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `f5bd93a`, sign-off bench, both levels |
| Latency, accept to first replica | 28 cycles | 27 | `f5bd93a`, same |
| Testbench | every run passes | 13 of 13 items, RTL and both netlists (gatesim) | `f5bd93a`, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, slice 99.5% / 98.9% | `f5bd93a`, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | slice 96.7% and 95%, top 100% and 90% | `f5bd93a`, sign-off mutants |
| Setup and hold, every mode and corner | no violation | *estimate*: worst setup: slice +151.5 ps, top +72.6 ps; worst hold: slice +9.2 ps, top +9.1 ps | `f5bd93a`, sign-off slack |
| Flat timing on sign-off's parasitics | no violation | *estimate*: worst setup +62.7 ps (func, `SS_aged`), worst hold +7.2 ps (`FF_aged`) | `f5bd93a`, `make flat-timing` |
| Clock insertion, flat, `SS_aged` | at most 590 ps | *estimate*: `core_clk` 554.8 ps (252.0 ps to the slice pins, 280.6 ps inside), `ring_clk` 351.9 ps | `f5bd93a`, `make clock-report` |
| Clock skew, flat, `SS_aged` | at most 100 ps | *estimate*: `core_clk` 57.3 ps, `ring_clk` 19.0 ps | `f5bd93a`, same |
| Clock layers above the leaves | M5, M6 in a slice; M6, M7 at the top | no net off its layers, both levels | `f5bd93a`, same |
| Transition | 60 ps data, 40 ps clock | pass at both levels | `f5bd93a`, sign-off electrical |
| SLVT share | at most 32% of cells | 0% at both levels | `f5bd93a`, `make cell-report` |
| Static IR drop | 0.5% slice, 1.5% top, 2% together | *estimate*: slice 0.137% VDD, 0.121% VSS; top 1.403% VDD, 1.200% VSS | `f5bd93a`, sign-off ir |
| Static IR drop, top, current over the slices' pins | 1.5% | *estimate*: 1.230% VDD, 0.798% VSS | `f5bd93a`, `make ir-top` |
| DRC, LVS, routing | clean | clean at both levels | `f5bd93a`, sign-off drc, lvs, routing |
| Power in the workload | none set | *estimate*: slice 30.3 mW, top 140.15 mW with its slices (90.7 and 382.3 mW before the memory clock gates, at `d37ecca`) | `f5bd93a`, sign-off power |
| Scan shift through every chain | every bit returns | 5 chains a level, no mismatch | `f5bd93a`, `make scan-shift` |
| No control output unknown after reset | none | none in 400 cycles, both levels | `f5bd93a`, `make reset-x` |
| Slice outline | 115.29 um square | 115.29 x 115.29 um | `f5bd93a`, sign-off goals |
| Top outline | 3:2, at most 121,300 um2 | 424.44 x 282.96 um, 120,099 um2 | `f5bd93a`, sign-off goals |
| Floorplan checks | pass | pass at both levels | `f5bd93a`, `make check-slice`, `make check-top` |
| Cells | about 110,000 planned | 127,848 flat: 4 x 20,444 in the slices, 46,072 at the top | `f5bd93a`, `make cell-report` |

## Closed and open

Closed: the specification, interface and design review, with the review of the memory clock gates; the RTL at
`LANES` = 8 with all 66 macros; the testbench with its reference model; constraints by mode; synthesis, placement,
the top's core clock trunk, clock trees, routing, routed repair (ECO) with the routed balance of the core clock,
fill and GDS at both levels at the locked outlines; the slice's views for every sign-off corner, one corner a
session; the whole sign-off of both levels (release 1.0 at `57a455a`, release 1.1 at `7c737bb`, release 1.2 at
`76f77b2`); the project's own checks, each seen to fail on a bad input, most of them also as sign-off faults; `make
handoff`, which writes the hand-off views with sign-off's own extraction and derated clock insertion, and checks the
stand-alone constraints against sign-off, each view against its netlist, and each LEF against its routed DEF, run
for every release; the recovery of the hold buffers (11,394 to 3,005 at the top, 2,006 to 380 in the slice) and a
core clock skew that stays under 70 ps on a changed placement.

Open:
- The top's Liberty check fails (`signoff/pending`). Its output ports read up to 5.28 ps pessimistic at the aged
  corners, since a parent derates each whole clock-to-output arc, the top's wires too, by the late cell derate.
  Hold at `ring_in_data[31]` reads 13.92 ps pessimistic, since its net drives two inputs of one gate, which the
  view writer's timer switches as one (Integration, section Open items).
- The stand-alone constraints name one reference register a clock for all corners, while sign-off takes a
  register near the mean at each corner. At the top their late arrivals differ by 1.67 ps at `FF`, and the
  hand-off comparison passed at 1.66 ps against its 2 ps (Integration, section Hand-off views).
- The top's flow times with the slice's views as the writer gives them, whose clock insertion leaves the derates
  out, because its placement takes that insertion as the slices' ideal clock latency. Built on the derated views,
  the top lost 4.0 ps of setup and 2.0 ps of hold, and flat timing failed (run record "Release 1.2").
- Sign-off's drop check takes each slice's power at one node tied to the middle of its pin shapes; `make ir-top`
  spreads it over the pins.
- The Murphi models were written alongside the RTL rather than before it, and the slice model is cut to packets of
  three steps (specification, Model checking).
- Surviving mutants: slice 22 and 108, top 102 and 106, none visible at a port in a specified use (run record
  "Closure at the locked outlines", Tests).
- 1,306 of the top's 3,005 hold buffers sit at the parser inputs, whose minimum input delay of 0 ps counts from the
  mean register arrival, so the derate on the unshared clock paths sets their need. Clocking those registers
  earlier was not tried (run record "Release 1.1").
- The top's port registers lie within 24.7 ps of their mean arrival at `SS_aged`, against 11.4 ps in release 1.0,
  since the routed balance pads the registers that drive output ports one step more. Sign-off allows 50 ps
  (Integration, section Clocks).
- A global placement density of 0.60 failed the top's legalization (`DPL-0036`), so the skew was judged on one
  changed placement, at 0.50, only.
- No repeater attempt was made: the nets between the slices and the top carry a third of the top's repeaters, not
  most of them (run record "Release 1.1", Repeaters).
- `LANES` = 4 is not run. The scan-chain trace would report a chain clocked through clock-tree inverters as mixed.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: function checks of both levels, the slice through placement with its placement checks, equivalence of the placed slice with the RTL, the early constraint checks of both levels, and the floorplan check |
| `make bench` | The testbench in both simulators |
| `make model` | The Murphi models of the buffer protocol and the slice pipeline (outside CI) |
| `make final-slice`, `make final-top` | A level from synthesis to GDS, a database saved after each stage; the top builds the slice and its views first |
| `make clock-report`, `make flat-timing` | Insertion, skew and clock layers; flat timing of the top with its slices at every corner and mode |
| `make scan-shift`, `make reset-x` | Scan shift through every chain, and the four-state reset run, on the routed netlists |
| `make cell-report` | Cells by threshold voltage, SLVT share and utilization of each routed level |
| `make buffer-breakdown` | Hold buffers of both routed levels by the path, mode and corner that need them, and repeaters by the net they carry, its wire and span, from the final databases and sign-off parasitics |
| `make signoff` | Every level from its sources to GDS, the sign-off command at both levels, and the project's own checks; fails when any fails |
| `make handoff` | The hand-off views of both levels under `build/handoff/`, with a manifest and their checks: timing against sign-off, each Liberty view against its netlist, the views' clock insertion, and each LEF against its routed DEF |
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
- [runs/](runs/): the table of runs and a record of each run that decided something, both releases included
- [signoff/pending](signoff/pending): every open sign-off item with its figure
