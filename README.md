# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It also counts the drop transfers on its replica port. It is built in ASAP7 at 1.0 GHz
for the long-life grade, as four hardened slices (`bfe_slice`, 115.29 um square) under a shared top (`bfe_top`,
424.44 x 282.96 um) with 66 SRAM macros and 120,192 cells in all.

![Routed top level](doc/bfe_top_routed.png)

The routed top level of release 1.5, drawn by `make picture-routed-top` from the release build of `598c353`.

## Current release

The current hand-off is **release 1.5**, commit `21cd648`: a full build of both levels from the RTL, in which
the drop counter of ECO 1 is part of the RTL and a slice reads a bit-index bank only for a set bit of the quarter
(run record "Release 1.5"). One `make signoff` with `--record` from an empty build at `598c353` gave SIGNOFF PASS
for `bfe_slice` (29 checks) and `bfe_top` (30 checks) with every one of the project's own checks passing, and the
sign-off command with `--release` gave SIGNOFF PASS for both (30 and 31 checks). The
slice draws 26.43 mW against 30.16 mW for release 1.4's slice on the same workload, and its bit-index banks and
their clock gates 1.39 mW against 4.87 mW. Both levels keep release 1.4's LEF. Two timing targets of
the release are missed and listed: the top's worst setup slack is +52.6 ps (target +70 ps) and the flat one +32.7
ps (target +65 ps). Release 1.4 (`f34d073`), whose top was made as an ECO, and the earlier releases stay buildable
from their commits, and each release's build, figures and open items are given in the
[Release notes](doc/release_notes.rst).

## Targets and results

Figures are those of the current hand-off, from the `make signoff` run from an empty build of `598c353` and the
release runs on that build, unless a row names another. Rows marked *estimate* rest on the kit's memory views,
which are typical only and are derated by the constraints for the other corners (specification, Memories and
Timing budgets). The top's own sign-off slack also rests on the slice's hand-off timing views. The flat timing row
times the same paths through the slices' netlists.

| Target | Limit or target | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `598c353`, sign-off bench, both levels |
| Latency, accept to first replica | 28 cycles; release 1.5: unchanged at 27 | 27 | `598c353`, same |
| Testbench | every item of the locked testbench | 15 of 15 items on the RTL at both levels, 22 of 22 on both netlists | `598c353`, sign-off bench and gatesim |
| Bit-index lookups | one for each set bit of the masked quarter, ring accesses apart | 5.78 to 5.97 a packet in each slice (64 in release 1.4), every lookup matching its bit | `598c353`, `make bank-reads` |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, slice 99.5% / 98.9% | `598c353`, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | top 100% and 90%, slice 96.7% and 95% | `598c353`, sign-off mutants |
| Equivalence | netlists equal to their RTL | pass at both levels | `598c353`, sign-off equiv and rtl |
| Setup, every mode and corner | no violation; release 1.5: slice at least +130 ps, top at least +70 ps | *estimate*: slice +198.1 ps; top **+52.6 ps**, missed (listed) | `598c353`, sign-off slack |
| Hold, every mode and corner | positive, hold margin unchanged | *estimate*: slice +9.3 ps, top +6.6 ps | `598c353`, sign-off slack |
| Flat timing on sign-off's parasitics | no violation; release 1.5: setup at least +65 ps, hold positive | *estimate*: setup **+32.7 ps** (func, `SS_aged`), missed (listed); hold +0.5 ps (`FF_aged`) | `598c353`, `make flat-timing` |
| Clock insertion, flat, `SS_aged` | at most 590 ps; release 1.5: at most 560 ps | *estimate*: `core_clk` 559.5 ps (312.0 ps to the slice pins, 247.4 ps inside), `ring_clk` 372.8 ps | `598c353`, `make clock-report` |
| Clock skew, flat, `SS_aged` | at most 100 ps; release 1.5: at most 70 ps | *estimate*: `core_clk` 66.6 ps, `ring_clk` 49.2 ps | `598c353`, same |
| Clock layers above the leaves | M5, M6 in a slice; M6, M7 at the top | no net off its layers, both levels | `598c353`, same |
| Transition | 60 ps data, 40 ps clock | pass at both levels | `598c353`, sign-off electrical |
| SLVT share | at most 32% of cells | 0% | `598c353`, `make cell-report` |
| Static IR drop | 0.5% slice, 1.5% top, 2% together | *estimate*: slice 0.164%; top 1.228% VDD, 1.053% VSS | `598c353`, sign-off ir |
| Static IR drop, top, current over the slices' pins | 1.5% | *estimate*: 1.152% VDD, 0.763% VSS | `598c353`, `make ir-top` |
| DRC, LVS, routing | clean | clean at both levels | `598c353`, sign-off drc, lvs, routing |
| Power of the bit-index banks and their gates, slice | release 1.5: at least 60% below release 1.4's slice on the same workload | *estimate*: 1.385 mW against 4.871 mW, 71.6% lower | `598c353`, sign-off power; release 1.4's slice in a scratch run (run record "Release 1.5") |
| Power in the workload | release 1.5: slice at most 27.5 mW, top with its slices at most 130.0 mW | *estimate*: slice 26.43 mW, top 124.92 mW | `598c353`, sign-off power |
| Scan shift through every chain | every bit returns | 5 chains a level, no mismatch | `598c353`, `make scan-shift` |
| No control output unknown after reset | none | none in 400 cycles, both levels | `598c353`, `make reset-x` |
| Slice outline | 115.29 um square | 115.29 x 115.29 um | `598c353`, sign-off goals |
| Top outline | 3:2, at most 121,300 um2 | 424.44 x 282.96 um, 120,099 um2 | `598c353`, sign-off goals |
| LEF | release 1.5: both levels equal to release 1.4's | equal at both levels (slice 497 pins, top 731) | `08d19d2`, `make handoff` on the release build |
| Floorplan checks | pass | pass at both levels | `598c353`, `make check-slice`, `check-top` |
| Cells | release 1.5: slice at most 20,650, top at most 39,700 | slice 20,203, top 39,380, 120,192 flat | `598c353`, `make cell-report` |
| Repeaters and hold buffers at the top | release 1.5: at most 14,700 and 3,100 | 14,653 repeaters (13,926 for slew and load, 727 at ports) and 2,680 hold buffers | `598c353`, `make buffer-breakdown` |

## Closed and open

Closed: the specification, interface and design review, with the reviews of the memory clock gates, of ECO 1 and of
the bit-index read gating; the RTL at `LANES` = 8 with all 66 macros and the drop counter; the testbench with its
reference model; constraints by mode; synthesis, placement, the top's core clock trunk, clock trees, routing, routed
repair (ECO) with the routed balance of the core clock, fill and GDS at both levels at the locked outlines, with the
pins of both levels where release 1.4 placed them; the slice's views for every sign-off corner, one corner a
session, which the top's flow and sign-off read as they are handed off; the whole sign-off of both levels (release
1.0 at `57a455a`, 1.1 at `7c737bb`, 1.2 at `76f77b2`, 1.3 at `916f5b6`, 1.4 at `f34d073`, 1.5 at
`21cd648`); the project's own checks, each seen to fail on a bad input, most of them also as sign-off
faults; `make handoff`, which writes the hand-off views with sign-off's own extraction and derated clock insertion,
and checks the stand-alone constraints against sign-off, each view against its netlist, each LEF against its routed
DEF and against release 1.4's, with the clock insertion checked at every slew; the recovery of the hold buffers and
of the top's repeaters at their cause (`make buffer-breakdown`, specification, Wire reach); the read gating of the
bit-index banks with its own check (`make bank-reads`).

Open:
- The top's worst setup slack is +52.6 ps against the release's +70 ps, and the flat one +32.7 ps against +65 ps
  (`signoff/pending`). The flat figure is the scan output of chain 3, which leaves slice 3 after the slice pins'
  clock. That clock reaches them 57 ps later than in release 1.4, since the new slice's inner insertion is 33 ps
  shorter and the top's trunk pads the slices' ends to balance their registers with its own. Next come the
  ingress's handle credit register, which the handle queue's read end holds 250 um from its logic, and the
  find-next loop. Three layouts that moved those registers gave +26.9 ps, +57.6 ps and less, and the one at
  +57.6 ps took the core clock's insertion to 598.3 ps, over the 590 ps limit (run record "Release 1.5").
- The core clock reaches the slice pins at 312.0 ps, over the 260 ps that the specification's split of the
  insertion limit gives the top, while the slice's tree takes 247.4 of its 290 ps and the total of 559.5 ps stays
  within the 590 ps limit and the release's 560 ps (specification, Clocking).
- Flat hold at `FF_aged` keeps 0.5 ps, at the replica port's output ports, whose hold counts from a register near
  the mean arrival that flat timing and sign-off each choose differently (run record "Release 1.3", Flat hold).
- The top's Liberty check fails at one ring input (`signoff/pending`): hold at `ring_in_valid` reads 5.77 ps
  pessimistic at `SS` and `SS_aged`, against the check's 5 ps. `ring_in_data[31]`, which failed by 12.65 ps in
  releases 1.3 and 1.4, now reads within it (Integration, section Open items).
- Release 1.3's targets of 14,000 repeaters and 39,000 cells at the top are still missed (`signoff/pending`): the top has
  14,653 repeaters and 39,380 cells.
- The stand-alone constraints name one reference register a clock for all corners, while sign-off takes a
  register near the mean at each corner (Integration, section Hand-off views).
- Sign-off's drop check takes each slice's power at one node tied to the middle of its pin shapes; `make ir-top`
  spreads it over the pins.
- The Murphi models were written alongside the RTL rather than before it, and the slice model is cut to packets of
  three steps (specification, Model checking).
- Surviving mutants: slice 22 and 108, top 103 and 107, none visible at a port in a specified use. Slice 108 leaves
  an accumulator bank's read enabled, which changes only power, as would a mutant that undid the read gating, which
  this draw does not hold; `make bank-reads` counts the bit-index reads, and the accumulator reads have no such
  check.
- The ingress's handle credit registers stand 250 um from their logic in this release's top, and the registers of
  a data input can follow their loads away from their pin; the fixes tried moved the clock tree more than they
  gained (run record "Release 1.5").
- A clock gate for each lane's word of the bank output register would save 0.085 mW a slice; its build missed the
  slice's setup target, and it was left out.
- 1,746 of the top's hold buffers in release 1.3 sat at the parser inputs, whose minimum input delay of 0 ps counts
  from the mean register arrival. Clocking those registers earlier was not tried.
- A global placement density of 0.60 failed the top's legalization (`DPL-0036`), so the skew was judged on one
  changed placement, at 0.50, only.
- `LANES` = 4 is not run. The scan-chain trace would report a chain clocked through clock-tree inverters as mixed.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: function checks of both levels, the count of bit-index bank reads with its damaged case, the slice through placement with its placement checks, equivalence of the placed slice with the RTL, the early constraint checks of both levels, and the floorplan check |
| `make bench` | The testbench in both simulators |
| `make bank-reads`, `make bank-reads-damaged` | The RTL workload with a monitor in each slice that counts every bit-index bank's reads against the set bits of the quarters it took; the second runs it on a copy that reads in every step, which must fail |
| `make model` | The Murphi models of the buffer protocol and the slice pipeline (outside CI) |
| `make final-slice`, `make final-top` | A level from synthesis to GDS, a database saved after each stage; the top builds the slice and its views first |
| `make clock-report`, `make flat-timing` | Insertion, skew and clock layers; flat timing of the top with its slices at every corner and mode |
| `make scan-shift`, `make reset-x` | Scan shift through every chain, and the four-state reset run, on the routed netlists |
| `make cell-report` | Cells by threshold voltage, SLVT share and utilization of each routed level |
| `make repeater-reach` | The longest wire that each buffer drives within the 60 ps limit on each layer pair, checked against its committed table |
| `make buffer-breakdown` | Hold buffers of both routed levels by the path, mode and corner that need them, and repeaters by the net they carry, its wire and span, from the final databases and sign-off parasitics |
| `make signoff` | Both levels from their sources to GDS, the sign-off command for each, and the project's own checks; fails when any fails |
| `make handoff` | The hand-off views of both levels under `build/handoff/`, with a manifest and their checks: timing against sign-off, each Liberty view against its netlist, the views' clock insertion, and each LEF against its routed DEF |
| `make handoff-damaged`, `handoff-liberty-damaged`, `handoff-clock-damaged`, `handoff-lef-damaged`, `handoff-lef-release-damaged` | Each hand-off check on a damaged copy of its input, which it must fail |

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
