# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It is built in ASAP7 at 1.0 GHz for the long-life grade, as four hardened slices
(`bfe_slice`) under a shared top (`bfe_top`) with 66 SRAM macros.

![Routed top level](doc/bfe_top_routed.png)

Both levels are routed to GDS. The slice is **signed off** (SIGNOFF PASS, commit `d37ecca`). The top is **not
signed off**: 29 of its checks pass, and its static IR drop misses the limit, the one row in `signoff/pending`
(SIGNOFF OPEN, commit `d37ecca`).

## RTL freeze

The RTL is frozen at commit `dd9305b` (the emission capture register's clock gates, the last change that a run
called for). Later RTL changes need a reason from a report, a review or a failing test. The outlines that 52% slice
utilization gives for both levels are derived in the specification (Floorplan).

## Targets and results

Figures name the commit and the run that made them. The runs are recorded in [runs/](runs/).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `d37ecca`, sign-off bench, both levels |
| Latency, accept to first replica | 28 cycles | 27 | `d37ecca`, same |
| Testbench | every run passes | 13 of 13 items, RTL and both netlists (gatesim) | `d37ecca`, sign-off bench and gatesim |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, slice 99.5% / 98.9% | `d37ecca`, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | slice 96.7% and 95%, top 100% and 90% | `d37ecca`, sign-off mutants |
| Setup and hold, every mode and corner | no violation | worst setup: slice +184.9 ps, top +69.4 ps; worst hold: slice +10.4 ps, top +15.4 ps | `d37ecca`, sign-off slack |
| Setup at `SS_aged`, flow's extraction | met | slice +173.3 ps, top +63.2 ps | `d37ecca`, `make final-top` |
| Flat timing, every corner and mode | no violation | worst setup +50.8 ps (func, `SS_aged`), worst hold +7.7 ps (`FF_aged`) | `d37ecca`, `make flat-timing` |
| Clock insertion, flat, `SS_aged` | at most 590 ps | `core_clk` 495.7 ps, `ring_clk` 408.6 ps | `d37ecca`, `make clock-report` |
| Clock skew, flat, `SS_aged` | at most 100 ps | `core_clk` 66.6 ps, `ring_clk` 72.7 ps | `d37ecca`, same |
| Clock layers above the leaves | M5, M6 in a slice; M6, M7 at the top | no net off its layers, both levels | `d37ecca`, same |
| Transition | 60 ps data, 40 ps clock | pass at both levels | `d37ecca`, sign-off electrical |
| SLVT share | at most 32% of cells | 0% at both levels | `d37ecca`, `make cell-report` |
| Static IR drop, slice | 0.5% | 0.365% | `d37ecca`, sign-off ir |
| Static IR drop, top | 1.5% | 4.15% VDD, 3.80% VSS (miss) | `d37ecca`, sign-off ir |
| DRC, LVS, routing | clean | clean at both levels | `d37ecca`, sign-off drc, lvs, routing |
| Power in the workload | none set | slice 90.7 mW, top 382.3 mW with its slices | `d37ecca`, sign-off power |
| Scan shift through every chain | every bit returns | 5 chains a level, 500 bits each, no mismatch | `d37ecca`, `make scan-shift` |
| No control output unknown after reset | none | none in 400 cycles, both levels | `d37ecca`, `make reset-x` |
| Slice outline | 52% starting utilization | 112.32 um square, 54.7% by the frozen netlist | `d37ecca`, specification, Floorplan |
| Top outline | 3:2 | 415.53 x 277.02 um | `d37ecca` |
| Floorplan checks | pass | slice pass; top fails: 1 transport register under a soft blockage | `d37ecca`, `make check-floorplan`, `make check-top` |
| Cells | about 110,000 planned | 148,419 flat: 4 x 21,005 in the slices, 64,399 at the top | `d37ecca`, `make cell-report` |

## Closed and open

Closed: the specification, interface and design review; the RTL at `LANES` = 8 with all 66 macros, frozen; the
testbench with its reference model; constraints by mode; synthesis, placement, clock trees, routing, routed repair
(ECO), fill and GDS at both levels; the slice's abstracts from the routed slice, one corner a session; the slice's
whole sign-off (SIGNOFF PASS, commit `d37ecca`); every check of the top's whole run but the static drop (SIGNOFF
OPEN); and the project's own scripts for the clock report, flat timing, scan shift, four-state reset
and SLVT share, each seen to fail on a bad input.

Open:
- The top's static IR drop is 4.15% of VDD and 3.80% of VSS against 1.5%, at the slices' centres. The top draws
  0.38 W on 0.115 mm2, 0.35 W of it in the slices, mostly in their memory views, and sign-off reads M8 and M9 at 0.4 ohm a square.
  A grid of single straps dropped 20.9%; bundles of 2 um straps brought it to 4.15% (run records). The row stands
  in `signoff/pending`.
- The top's floorplan check (`make check-top`) fails on the signed-off layout: one register of the issue transport
  of slice 1 stands under a channel's soft blockage, beside its window (commit `d37ecca`). The row stands in
  `signoff/pending` as the project's own.
- The slice's tree takes 259 ps inside the slice against the specification's split of 230 ps; the total insertion
  is within its limit.
- The Murphi models were written alongside the RTL rather than before it, and the slice model leaves out the
  transport registers (specification, Model checking).
- A slice came out at about half the planned cell count (12,540 cells in synthesis against 24,000), and `LANES`
  stays 8.
- Surviving mutants: slice 22 and 108, top 102 and 106 (runs, Function and early sign-off).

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
| `make signoff` | Every level through the sign-off command |

`build/` holds every result. It can be a link to a cache folder; CI starts with none. Every run of the flow takes
four threads, since the router's result depends on their number.

Tools needed: the sign-off command `signoff` (only its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, and `rumur` for the models. The synthesis,
layout, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, memories, budgets, floorplan, clocking, power and test
- [doc/interface.rst](doc/interface.rst): ports, forwarding rule, configuration ring and resets, to verify from
- [doc/integration.rst](doc/integration.rst): outlines, pins, supplies and bumps, clock arrival, port budgets, reset order,
  scan chains and hand-off views, for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): the table of runs and a record of each run that decided something
- [signoff/pending](signoff/pending): every open sign-off item with its figure
