# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It also counts the drop transfers on its replica port. It is built in ASAP7 at 1.0 GHz
for the long-life grade, as four hardened slices (`bfe_slice`, 115.29 um square) under a shared top (`bfe_top`,
424.44 x 282.96 um) with 66 SRAM macros and 119,975 cells in all.

![Routed top level](doc/bfe_top_routed.png)

The routed top level of release 1.6, drawn by `make picture-routed-top` from the release build of `726ec00`.

## Current release

The current hand-off is **release 1.6**, commit `9a3586d`. It mends the pacing of the parser port: `pr_ready` is
high in every cycle of an idle engine, and a ring command for a bit-index entry or an egress record delays the next
accept by the cycle it takes from a packet, instead of adding a cycle to every later packet (run record "Release
1.6"). Both levels were built again from the RTL. One `make signoff` with `--record` from an empty build at
`726ec00` gave SIGNOFF PASS for `bfe_slice` (28 checks) and `bfe_top` (29 checks) with every one of the project's
own checks passing, and the sign-off command with `--release` gave SIGNOFF PASS for both (30 and 31
checks). The slice has one more output pin, `in_lost`, on the free M4 track beside `in_credit`; every other pin of
both levels stays where release 1.4 placed it. Every timing target of release 1.5 is now met, the top's setup at
+79.6 ps and the flat one at +77.5 ps. Release 1.5 (`21cd648`) and the earlier releases stay buildable from their
commits, and each release's build, figures and open items are given in the [Release notes](doc/release_notes.rst).
ECO 1's patches and scripts, which release 1.5 folded into the RTL, run at release 1.4's commit `f34d073`; the new
layout uses no ECO beyond the flow's own routed repair.

## Targets and results

Figures are those of the current hand-off, from the `make signoff` run from an empty build of `726ec00` and the
release runs on that build, unless a row names another. Rows marked *estimate* rest on the kit's memory views,
which are typical only and are derated by the constraints for the other corners (specification, Memories and
Timing budgets). The top's own sign-off slack also rests on the slice's hand-off timing views. The flat timing row
times the same paths through the slices' netlists.

| Target | Limit or target | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `726ec00`, sign-off bench, both levels |
| Latency, accept to first replica | 28 cycles | 27 without table commands | `726ec00`, same |
| Latency with table commands in service | 28 cycles; release 1.6: every packet of a stream at the full rate while bit-index entries and egress records are read | at most 28 over 832 packets and 27 commands (37 on release 1.5's RTL) | `726ec00`, sign-off bench, `pacing` run |
| `pr_ready` | release 1.6: high in every cycle of an idle engine, and every parser that the handshake allows served | high in 64 of 64 idle cycles; 10 of 10 packets for parsers offering at even edges, at odd edges, and for one cycle after seeing `pr_ready` high | `726ec00`, same |
| Testbench | every item of the testbench | 16 of 16 items on the RTL at both levels, 24 of 24 on both netlists | `726ec00`, sign-off bench and gatesim |
| Bit-index lookups | one for each set bit of the masked quarter, ring accesses apart | 5.78 to 5.97 a packet in each slice, every lookup matching its bit | `726ec00`, `make bank-reads` |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, slice 99.5% / 98.9% | `726ec00`, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | top 100% and 90%, slice 96.7% and 95% | `726ec00`, sign-off mutants |
| Equivalence | netlists equal to their RTL | pass at both levels | `726ec00`, sign-off equiv and rtl |
| Setup, every mode and corner | no violation; release 1.5: slice at least +130 ps, top at least +70 ps | *estimate*: slice +144.7 ps, top +79.6 ps | `726ec00`, sign-off slack |
| Hold, every mode and corner | positive, hold margin unchanged | *estimate*: slice +9.0 ps, top +9.3 ps | `726ec00`, sign-off slack |
| Flat timing on sign-off's parasitics | no violation; release 1.5: setup at least +65 ps, hold positive | *estimate*: setup +77.5 ps (func, `SS_aged`), hold +7.2 ps (`FF_aged`) | `726ec00`, `make flat-timing` |
| Clock insertion, flat, `SS_aged` | at most 590 ps; release 1.5: at most 560 ps | *estimate*: `core_clk` 515.4 ps (226.7 ps to the slice pins, 272.3 ps inside), `ring_clk` 341.3 ps | `726ec00`, `make clock-report` |
| Clock skew, flat, `SS_aged` | at most 100 ps; release 1.5: at most 70 ps | *estimate*: `core_clk` 55.2 ps, `ring_clk` 14.2 ps | `726ec00`, same |
| Clock layers above the leaves | M5, M6 in a slice; M6, M7 at the top | no net off its layers, both levels | `726ec00`, same |
| Transition | 60 ps data, 40 ps clock | pass at both levels | `726ec00`, sign-off electrical |
| SLVT share | at most 32% of cells | 0% | `726ec00`, `make cell-report` |
| Static IR drop | 0.5% slice, 1.5% top, 2% together | *estimate*: slice 0.157%; top 1.232% VDD, 1.057% VSS | `726ec00`, sign-off ir |
| Static IR drop, top, current over the slices' pins | 1.5% | *estimate*: 1.162% VDD, 0.764% VSS | `726ec00`, `make ir-top` |
| DRC, LVS, routing | clean | clean at both levels | `726ec00`, sign-off drc, lvs, routing |
| Power in the workload | release 1.5: slice at most 27.5 mW, top with its slices at most 130.0 mW | *estimate*: slice 26.53 mW, top 125.79 mW | `726ec00`, sign-off power |
| Power of the bit-index banks and their gates, slice | release 1.5: at least 60% below release 1.4's slice on the same workload | *estimate*: 1.385 mW against 4.871 mW, 71.6% lower | `726ec00`, sign-off power; release 1.4's slice in a scratch run (run record "Release 1.5") |
| Scan shift through every chain | every bit returns | 5 chains a level, no mismatch | `726ec00`, `make scan-shift` |
| No control output unknown after reset | none | none in 400 cycles, both levels | `726ec00`, `make reset-x` |
| Slice outline | 115.29 um square | 115.29 x 115.29 um | `726ec00`, sign-off goals |
| Top outline | 3:2, at most 121,300 um2 | 424.44 x 282.96 um, 120,099 um2 | `726ec00`, sign-off goals |
| LEF | release 1.5: both levels equal to release 1.4's; release 1.6: the slice's apart from `in_lost` | slice equal apart from `in_lost` (498 pins), top equal (731 pins) | `9a3586d`, `make handoff` on the release build |
| Floorplan checks | pass | pass at both levels | `726ec00`, `make check-slice`, `check-top` |
| Cells | release 1.5: slice at most 20,650, top at most 39,700 | slice 20,241, top 39,011, 119,975 flat | `726ec00`, `make cell-report` |
| Repeaters and hold buffers at the top | release 1.5: at most 14,700 and 3,100 | 14,378 repeaters (13,651 for slew and load, 727 at ports) and 2,445 hold buffers | `9a3586d`, `make buffer-breakdown` on the release build |

## Closed and open

Closed: the specification, interface and design review, with the reviews of the memory clock gates, of ECO 1, of
the bit-index read gating and of the ingress pacing; the RTL at `LANES` = 8 with all 66 macros and the drop counter;
the testbench with its reference model; constraints by mode; synthesis, placement, the top's core clock trunk, clock
trees, routing, routed repair (ECO) with the routed balance of the core clock, fill and GDS at both levels at the
locked outlines, with the pins of both levels where release 1.4 placed them and the slice's `in_lost` beside
`in_credit`; the slice's views for every sign-off corner, one corner a session, which the top's flow and sign-off
read as they are handed off; the whole sign-off of both levels (release 1.0 at `57a455a`, 1.1 at `7c737bb`, 1.2 at
`76f77b2`, 1.3 at `916f5b6`, 1.4 at `f34d073`, 1.5 at `21cd648`, 1.6 at `9a3586d`); the project's own checks, each
seen to fail on a bad input, most of them also as sign-off faults; `make handoff`, which writes the hand-off views
with sign-off's own extraction and derated clock insertion, and checks the stand-alone constraints against
sign-off, each view against its netlist, each LEF against its routed DEF and against release 1.4's, with the clock
insertion checked at every slew; the recovery of the hold buffers and of the top's repeaters at their cause (`make
buffer-breakdown`, specification, Wire reach); the read gating of the bit-index banks with its own check (`make
bank-reads`); the pacing of `pr_ready` and the lost table cycles, with the testbench's `pacing` run; every timing
target of release 1.5, the top's and the flat setup included.

Open:
- The top's Liberty check fails at one ring input (`signoff/pending`): hold at `ring_in_valid` reads 5.81 ps
  pessimistic at `SS` and `SS_aged`, against the check's 5 ps (Integration, section Open items).
- Release 1.3's targets of 14,000 repeaters and 39,000 cells at the top are still missed (`signoff/pending`): the
  top has 14,378 repeaters and 39,011 cells.
- The stand-alone constraints name one reference register a clock for all corners, while sign-off takes a
  register near the mean at each corner (Integration, section Hand-off views).
- Sign-off's drop check takes each slice's power at one node tied to the middle of its pin shapes; `make ir-top`
  spreads it over the pins.
- The Murphi models were written alongside the RTL rather than before it, and the slice model is cut to packets of
  three steps (specification, Model checking).
- Surviving mutants: slice 22 and 108, top 103 and 107, none visible at a port in a specified use. Slice 108 leaves
  an accumulator bank's read enabled, which changes only power; `make bank-reads` counts the bit-index reads, and
  the accumulator reads have no such check. Sign-off's draw holds none of the pacing logic; each of its three new
  registers stuck at zero failed the `pacing` run in a scratch copy (run record "Release 1.6").
- A lost table cycle sets `lag` even when the parser has left a gap behind the packet that lost it, so `pr_ready`
  can fall for one cycle that an exact rule would spare (specification, Ingress; design review H2).
- The worst first replica with table commands in service is 28 cycles, exactly the limit: the one spare cycle is
  spent, and no register may be added on the packet's path.
- The hand-off views of release 1.6 carry the stamp `726ec00-dirty`: they were written while the new
  `runs/signoff.csv` was not yet committed (commit `9a3586d` holds it unchanged).
- The ingress's handle credit registers stood 250 um from their logic in release 1.5; their distance was not
  measured again, and their paths are not among the top's five worst in release 1.6 (all at +106.2 ps or more).
- 1,746 of the top's hold buffers in release 1.3 sat at the parser inputs, whose minimum input delay of 0 ps counts
  from the mean register arrival. Clocking those registers earlier was not tried.
- A clock gate for each lane's word of the bank output register would save 0.085 mW a slice; its build missed the
  slice's setup target in release 1.5, and it was left out.
- A global placement density of 0.60 failed the top's legalization (`DPL-0036`), so the skew was judged on one
  changed placement, at 0.50, only.
- Four rules of the Interface have no check in the testbench: the last word of a response within 19 `ring_clk`
  cycles of its data word, the edge at which a command reaches its node, the accept rate of a stream of equal
  packets with more than eight replicas, and the seventh edge at which `pr_ready` and `ring_in_ready` rise after a
  reset, also while the other reset is held (the testbench checks that each rises within 10 cycles, and stands
  aside while the other reset is low). Each was measured once, on a scratch
  copy of the testbench on the RTL of `6731614` (run record "Interface figures of the ring and the resets").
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
