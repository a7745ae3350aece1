# Wurzburg-BFE

Wurzburg-BFE is the per-bit ECMP BIER forwarding engine of a spine router. It takes a 256-bit BitString with its
set, entropy field and packet handle, and emits one replica per selected neighbor with the bits that the neighbor
serves and its egress record. It is built in ASAP7 at 1.0 GHz for the long-life grade, as four hardened slices
(`bfe_slice`) under a shared top (`bfe_top`) with 66 SRAM macros.

![Placed top level](doc/bfe_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed; clock trees, routing, GDS
and the full sign-off run are still open.

## Targets and results

Figures name the commit and the run that made them. Timing before the clock tree is with ideal clocks and wires
estimated from placement, and rests on the kit's typical-only SRAM views, so it is an estimate.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Conflict-free rate | 8.0 cycles a BitString | 8.00 | `324c2f8`, sign-off bench, workload run, both levels |
| Latency, accept to first replica | 28 cycles | 27 (largest over the workload run, parser saturating) | `324c2f8`, same |
| Testbench | every run passes | 9 of 9 runs, both simulators | `324c2f8`, sign-off bench |
| Mutants | 26 of 30 and 14 of 20 | slice 29/30 and 19/20, top 30/30 and 18/20 | `324c2f8`, sign-off mutants |
| Coverage | 90% of lines and branches | top 99.7% / 99.3%, slice 99.5% / 98.9% | `324c2f8`, sign-off coverage |
| Placed setup at `SS_aged`, slice | WNS -50 ps or better (placement bar) | +73.9 ps, TNS 0 | `edfb480`, Placement of the top |
| Placed setup at `SS_aged`, top | WNS -50 ps or better (placement bar) | +55.9 ps, TNS 0 | `edfb480`, Placement of the top |
| Hold at `FF` and `FF_aged` | no violation | not run (placed hold at `SS_aged` +17 ps slice, +22 ps top) | `edfb480`, Placement of the top |
| Setup at `SS`, `SS_aged` after routing | no violation | not run | |
| Clock insertion | at most 590 ps | not run: no clock tree | |
| Clock skew | at most 100 ps | not run | |
| Transition | 60 ps data, 40 ps clock | not run after routing; 6 slew or capacitance misses left at top placement | `edfb480` |
| SLVT share | at most 32% of cells | 0% at both placed levels | `edfb480` |
| Starting utilization of a slice | 52% | 54.7% from synthesis, 63.3% after placement | `edfb480` |
| Top outline | 3:2 | 415.5 x 277.0 um | `edfb480` |
| Static IR drop | 0.5% slice, 1.5% top | not run | |
| DRC and LVS | clean | not run: no GDS | |
| Cells | about 110,000 planned | slice 20,355 placed (12,105 before scan and repair), top's own logic 39,563 placed | `edfb480` |

## Closed and open

Closed: the specification and interface, the design review tables, the full RTL at `LANES` = 8 with all 66 macros,
the self-checking testbench with the reference model, the sign-off configuration of both levels, the constraints by
mode, synthesis and placement of both levels with timing met at `SS_aged` before the clock tree, and the function
checks (lock, design, bench, coverage, mutants) and early constraint checks at both levels.

Open, each listed in `signoff/pending`: clock trees, routing, GDS, the slice's abstract from a routed layout, the
full sign-off of both levels at every corner and mode, and the project's own scripts for the clock report, scan-shift
simulation, four-state reset simulation and flat timing. The RTL is not frozen. The Murphi models of the buffer
protocol and the slice pipeline pass (`make model`, commit `9ce81e5`), but they were written alongside the RTL
rather than before it, and the slice model leaves out the transport registers (specification, Model checking). A slice came out at about half the planned cell count (12,105 cells before scan against 24,000), and
`LANES` stays 8, the value nearest the plan (run records, First synthesis).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | What CI runs: function checks of both levels (lock, design, testbench, mutants), the slice through placement with its placement checks, equivalence of the placed slice with the RTL, the early constraint checks of both levels, and the floorplan check |
| `make bench` | The testbench in both simulators |
| `make model` | The Murphi models of the buffer protocol and the slice pipeline (outside CI) |
| `make place-slice`, `make place-top` | Synthesis, floorplan and placement of a level |
| `make signoff` | Every level through the sign-off command |

`build/` holds every result. It can be a link to a cache folder; CI starts with none.

Tools needed: the sign-off command `signoff` (only its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Verilator, Python 3, and `rumur` for the models. The synthesis, layout,
simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, memories, budgets, floorplan, clocking, power and test
- [doc/interface.rst](doc/interface.rst): ports, forwarding rule, configuration ring and resets, to verify from
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [runs/](runs/): the table of runs and a record of each run that decided something
- [signoff/pending](signoff/pending): every open sign-off item with its figure
