# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It is built in ASAP7 at 1.0 GHz for the long-life grade, as four hardened slices
(`bfe_slice`) under a shared top (`bfe_top`) with 66 SRAM macros.

![Routed top level](doc/bfe_top_routed.png)

Both levels are **signed off** in **release 1.2**, commit `76f77b2`: one `make signoff` from an empty build gave
SIGNOFF PASS for `bfe_slice` (30 checks) and `bfe_top` (31 checks) with every one of the project's own checks
passing, and the sign-off command with `--release` gave SIGNOFF PASS at both levels (run record "Release 1.2").
Release 1.2 keeps the layout of release 1.1 and corrects and checks the hand-off views. `make handoff` fails on
one listed check, the top's Liberty view at its output ports and at two ring inputs (Release 1.2). Releases 1.1
(`7c737bb`) and 1.0 (`57a455a`) stay buildable from their commits.

## RTL freeze

The RTL was frozen at commit `dd9305b`. One change followed, declared here: commit `d1ab3c8` put a clock gate on
every macro clock pin, because each pin's view charges its clock energy on every edge, 66.7 of the slice's 90.7 mW
in the sign-off power of `d37ecca` (`power/instances.tsv` of that run). It was reviewed before its RTL (design
review, memory clock gates). The freeze otherwise stands.

## Release 1.2

The hand-off SPEF is now sign-off's own extraction, the timing views carry their derates in the clock insertion,
the top's raw resets get view arcs that count no clock latency, and `make handoff` checks every view against the
layout it comes from: the timing comparison with sign-off, a Liberty check of each view against its netlist and
SPEF, a clock insertion check and a LEF check. The top's clock trunk and balance read the slice's derated view
without scaling it. The RTL, testbench, constraints and layout are those of release 1.1: the routed DEF and
netlists of both levels are the same byte for byte. The figures come from the release build of `76f77b2` (run
record "Release 1.2").

| Figure | Release 1.1 (`7c737bb`) | Release 1.2 (`76f77b2`) | Target of the release |
|---|---|---|---|
| Hand-off SPEF against sign-off, worst slack, every mode and corner | slice 4.77 ps, top 5.97 ps | slice 0.11 ps, top 1.66 ps; the SPEF equals sign-off's parasitics | at most 2 ps: met |
| Stand-alone SDC with sign-off's parasitics | slice 0.11 ps, top 1.66 ps | slice 0.11 ps, top 1.66 ps | at most 2 ps, kept: met |
| Liberty view against netlist with the hand-off SPEF, every port, mode and corner | not checked | slice +1.43 / -2.62 ps; top +0.35 / -13.92 ps, 86 of 14,490 slacks outside | at most 2 ps optimistic, 5 ps pessimistic: met in the slice, missed at the top (listed) |
| Slice views' clock insertion at `SS_aged` and `FF_aged` | derate left out: latest register 30.9 and 20.9 ps early | carried, within 0.01 ps of the slice's own arrivals | carried by the view: met |
| LEF against the routed DEF | not checked | both levels pass, outline equal, 497 and 731 pins | every pin on its layer and within its shapes: met |
| Layout, timing and clock | release 1.1 | unchanged: routed DEF and netlists equal, top +72.6 / +9.1 ps, flat +62.7 / +7.2 ps, skew 57.3 ps | unchanged or not below: met |

| Item | State |
|---|---|
| Commit | `76f77b2` |
| Build | `make signoff` from an empty build folder (39m56s), `make handoff` (10m48s, failing on the listed Liberty check), the four damaged hand-off cases, then `signoff run signoff/NAME.toml --release`, slice first |
| `bfe_slice` | SIGNOFF PASS with `--release`, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels (6m57s) |
| `bfe_top` | SIGNOFF PASS with `--release`, 31 checks passed, not applicable: frozen, antenna, rebuilt (21m01s) |
| Own checks | all pass in `make signoff`: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top |
| Hand-off | every view of both levels with a manifest; timing comparison, clock insertion and LEF checks pass at both levels, the Liberty check passes in the slice and fails at the top (listed); each check fails on its damaged case |
| Open rows | `signoff/pending`: the top's Liberty check at its output ports and at two ring inputs; no sign-off row |

Still open after release 1.2: the top's Liberty check fails at its output ports and at two ring inputs, both on the
pessimistic side (`signoff/pending`), and the top's flow still times with slice views whose clock insertion leaves
the derates out, since its placement takes that insertion as the slices' ideal clock latency (Closed and open).

## Release 1.1

Hold repair buffers only the ends that miss its margin, the scan chains are put in clock order once the tree is
built, the top's setup repair adds no buffers, and the routed repair pads the early parts of the core clock's tree,
each slice as a whole and each top register that drives an output port one step more. The stand-alone
constraints of the hand-off pick their reference registers on the sign-off's parasitics, by early and late arrival,
since the first `make handoff` of this layout missed its 2 ps by 0.71 ps. The RTL, constraints, hold
margin, uncertainties, derates, transition limits and port budgets are those of release 1.0. The figures come from
`make signoff` with `--record` from an empty build of `f5bd93a`, `make buffer-breakdown` and `make clock-report` on
that build (run records "Release 1.1" and "Hold recovery and routed clock balance").

| Figure | Release 1.0 (`57a455a`) | Release 1.1 | Target of the release |
|---|---|---|---|
| Hold buffers, top | 11,394 | 3,005 | at most 4,000: met |
| Hold buffers, slice | 2,006 | 380 | each class explained, scan and boundary classes recovered: met |
| `core_clk` skew, flat, `SS_aged` | 77.4 ps | 57.3 ps, and 61.6 ps on a placement at density 0.50 | at most 70 ps on both: met |
| Worst setup, top and flat | +56.0 and +50.2 ps | +72.6 and +62.7 ps | not below release 1.0: met |
| Hold, slice, top, flat | +14.1, +14.6, +4.8 ps | +9.2, +9.1, +7.2 ps | positive with the margin unchanged: met |
| Cells, top and slice | 53,538 and 22,013 | 46,072 and 20,444 | recorded |
| Power, top with its slices | 140.6 mW (top's own cells 12.1 mW) | 140.15 mW (11.8 mW) | recorded |

| Item | State |
|---|---|
| Commit | `7c737bb` |
| Build | `make signoff` with `--record` from an empty build folder at `f5bd93a`, then `make handoff` and `signoff run signoff/NAME.toml --release`, slice first, at `7c737bb` on that build |
| `bfe_slice` | SIGNOFF PASS with `--release`, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels |
| `bfe_top` | SIGNOFF PASS with `--release`, 31 checks passed, not applicable: frozen, antenna, rebuilt |
| Own checks | all pass: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top |
| Hand-off | every view of both levels with a manifest; timing comparison within 1.66 ps of sign-off with its parasitics and 5.97 ps with the hand-off SPEF; `make handoff-damaged` fails as it must |
| Open sign-off rows | none (`signoff/pending` is empty at both levels) |

Still open after release 1.1: the parser inputs keep 1,306 of the top's hold buffers, since their registers were not
clocked earlier, and no repeater attempt was made, because the nets between the slices and the top carry a third of
the top's repeaters and not most of them (Closed and open).

## Release 1.0

| Item | State |
|---|---|
| Commit | `57a455a` |
| Build | `make signoff` from an empty build folder, then `make handoff`, then `signoff run signoff/NAME.toml --release`, slice first |
| `bfe_slice` | SIGNOFF PASS with `--release`, 30 checks passed, not applicable: frozen, antenna, rebuilt, levels |
| `bfe_top` | SIGNOFF PASS with `--release`, 31 checks passed, not applicable: frozen, antenna, rebuilt |
| Own checks | all pass: check-slice, check-top, flat-timing, clock-report, cell-report, scan-shift, reset-x, ir-top |
| Hand-off | every view of both levels with a manifest; timing comparison within 0.99 ps of sign-off with its parasitics and 8.40 ps with the hand-off SPEF; `make handoff-damaged` fails as it must |
| Open sign-off rows | none (`signoff/pending` is empty at both levels) |

The release's layout is that of `535fc31`: the routed
DEF and netlists of both levels are the same byte for byte in the two empty builds.

The release was built again from an empty build on a fresh machine with sign-off command 1.6d. Its first
`make signoff` (`70a0907`) failed because the model checker that a slice fault runs was not installed. Since
`b6839a2` make installs it, and at `00f444d` `make signoff`, `make handoff` and both release runs passed with the
same figures (run record "Release 1.0", Repeat on a fresh machine).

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
- [runs/](runs/): the table of runs and a record of each run that decided something, both releases included
- [signoff/pending](signoff/pending): every open sign-off item with its figure
