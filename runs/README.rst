Runs
====

Each row is one run that decided something. WNS, TNS and hold are the flow's at ``SS_aged``, with ideal clocks and
wires estimated from placement up to the first clock tree, and with the built tree and the flow's extraction after
it. The rows of a whole sign-off run (the top at ``d37ecca`` with the drop pending, ``950882d``, ``535fc31``, both
releases, the repeat of release 1.0, the builds of the hold recovery and of release 1.2's views) and of a sign-off slack run give the
sign-off's worst slack over every mode and corner instead.
Overflow is from a trial global route. DRC is the router's count after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - first synthesis
     - ``b87c6b0``
     - ``bfe_slice``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,446 (12,105 cells)
     - First synthesis of both levels
   * - first synthesis
     - ``ab74fd8``
     - ``bfe_top``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,101 (17,365 cells)
     - First synthesis of both levels
   * - first placement
     - ``b87c6b0``
     - ``bfe_slice``
     - detailed placement
     - +87
     - 0
     - +17
     - not run
     - not run
     - 
     - Placement of the top
   * - first placement
     - ``ab74fd8``
     - ``bfe_top``
     - detailed placement
     - -598
     - -138.7
     - +20
     - not run
     - not run
     - 
     - Placement of the top
   * - transport registers, free placement
     - ``324c2f8``
     - ``bfe_top``
     - detailed placement
     - -493
     - -18.6
     - +19
     - not run
     - not run
     - 7,669
     - Placement of the top
   * - transport registers held on their spans
     - ``edfb480``
     - ``bfe_top``
     - detailed placement
     - +56
     - 0
     - +22
     - 24 edges by one track
     - not run
     - 7,292
     - Placement of the top
   * - slice with the transport RTL
     - ``edfb480``
     - ``bfe_slice``
     - detailed placement
     - +74
     - 0
     - +17
     - none
     - not run
     - 2,786 (cells only)
     - Placement of the top
   * - first routing
     - ``7270c77``
     - ``bfe_slice``
     - GDS
     - +144.5
     - 0
     - +28
     - none
     - 0
     - 
     - Clock trees, routing and sign-off
   * - first routing
     - ``7270c77``
     - ``bfe_top``
     - GDS
     - +15.7
     - 0
     - 
     - none
     - 0
     - 
     - Clock trees, routing and sign-off
   * - slice whole sign-off, memories with their own straps
     - ``300b45b``
     - ``bfe_slice``
     - sign-off, PASS
     - +167.3
     - 0
     - +36.7
     - none
     - 0
     - 2,934
     - Clock trees, routing and sign-off
   * - top whole sign-off, RVT clock buffers
     - ``73ccb9b``
     - ``bfe_top``
     - sign-off, FAIL
     - +32.0
     - 0
     - 
     - none
     - 0
     - 
     - Clock trees, routing and sign-off
   * - LVT clock buffers, four threads, new top grid
     - ``97cbd76``
     - ``bfe_top``
     - sign-off, FAIL (IR 4.15%)
     - +63.9
     - 0
     - 
     - none
     - 0
     - 8,218
     - Clock trees, routing and sign-off
   * - repeaters on slow clock nets
     - ``d37ecca``
     - ``bfe_slice``
     - sign-off, PASS
     - +173.3
     - 0
     - +33.2
     - none
     - 0
     - 2,873
     - Clock trees, routing and sign-off
   * - repeaters on slow clock nets
     - ``d37ecca``
     - ``bfe_top``
     - sign-off
     - +63.2
     - 0
     - 
     - none
     - 0
     - 8,311
     - Clock trees, routing and sign-off
   * - a further capture gate for the handle (trial, taken back)
     - ``5bf14cc``
     - ``bfe_top``
     - GDS
     - +39.6
     - 0
     - 
     - none
     - 0
     - 
     - Clock trees, routing and sign-off
   * - slice outline at 115.29 um (trial, taken back)
     - ``5bf14cc``
     - ``bfe_slice``
     - GDS
     - +72.0
     - 0
     - +30.7
     - none
     - 17
     - 
     - Clock trees, routing and sign-off
   * - top whole sign-off with the drop pending
     - ``d37ecca``
     - ``bfe_top``
     - sign-off, OPEN (IR 4.15%)
     - +69.4
     - 0
     - +15.4
     - none
     - 0
     - 8,311
     - Clock trees, routing and sign-off
   * - M9 bundles under the bumps (trial, taken back)
     - ``f1e46c8``
     - ``bfe_top``
     - sign-off power and ir (IR 3.92%)
     - +13.8
     - 0
     - 
     - none
     - 0
     - 
     - Clock trees, routing and sign-off
   * - whole sign-off at the locked outlines (failed: a pending row with nothing under it, and a fault that errored)
     - ``950882d``
     - ``bfe_top``
     - sign-off, SIGNOFF FAIL
     - +56.0
     - 0
     - +14.6
     - 
     - 0
     - 8,935
     - Closure at the locked outlines
   * - make signoff from an empty build, locked outlines, memory clock gates, core clock trunk
     - ``535fc31``
     - ``bfe_slice``
     - sign-off, SIGNOFF PASS
     - +192.6
     - 0
     - +14.1
     - 
     - 0
     - 2,947
     - Closure at the locked outlines
   * - make signoff from an empty build, locked outlines, memory clock gates, core clock trunk
     - ``535fc31``
     - ``bfe_top``
     - sign-off, SIGNOFF PASS
     - +56.0
     - 0
     - +14.6
     - 
     - 0
     - 8,935
     - Closure at the locked outlines
   * - release 1.0: make signoff from an empty build, make handoff, sign-off with --release
     - ``57a455a``
     - ``bfe_slice``
     - release, SIGNOFF PASS
     - +192.6
     - 0
     - +14.1
     - 
     - 0
     - 2,947
     - Release 1.0
   * - release 1.0: make signoff from an empty build, make handoff, sign-off with --release
     - ``57a455a``
     - ``bfe_top``
     - release, SIGNOFF PASS
     - +56.0
     - 0
     - +14.6
     - 
     - 0
     - 8,935
     - Release 1.0
   * - release 1.0 repeated on a fresh machine: make signoff from an empty build, model checker missing
     - ``70a0907``
     - ``bfe_slice``
     - sign-off, SIGNOFF FAIL (faults)
     - +192.6
     - 0
     - +14.1
     - 
     - 0
     - 2,947
     - Release 1.0, repeat on a fresh machine
   * - release 1.0 repeated on a fresh machine: make signoff from an empty build, model checker missing
     - ``70a0907``
     - ``bfe_top``
     - sign-off, SIGNOFF FAIL (levels)
     - +56.0
     - 0
     - +14.6
     - 
     - 0
     - 8,935
     - Release 1.0, repeat on a fresh machine
   * - release 1.0 repeated on a fresh machine: make signoff, make handoff, sign-off with --release
     - ``00f444d``
     - ``bfe_slice``
     - release, SIGNOFF PASS
     - +192.6
     - 0
     - +14.1
     - 
     - 0
     - 2,947
     - Release 1.0, repeat on a fresh machine
   * - release 1.0 repeated on a fresh machine: make signoff, make handoff, sign-off with --release
     - ``00f444d``
     - ``bfe_top``
     - release, SIGNOFF PASS
     - +56.0
     - 0
     - +14.6
     - 
     - 0
     - 8,935
     - Release 1.0, repeat on a fresh machine
   * - release 1.0 sources on a second fresh machine: make signoff from an empty build
     - ``0b24ae7``
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +56.0 top, +192.6 slice
     - 0
     - +14.6 top, +14.1 slice
     - 
     - 0
     - 8,935 top (53,538 cells), 2,947 slice (22,013 cells)
     - Hold recovery and routed clock balance
   * - hold repair only where the margin is missed, scan chains in clock order after the tree
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - flow to GDS
     - +48.2
     - 0
     - +10.2
     - 
     - 
     - 2,423 hold buffers
     - Hold recovery and routed clock balance
   * - the same, the chain's last leaves toured back from its end
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - flow to GDS, clock report
     - 
     - 
     - 
     - 
     - 
     - core_clk skew 82.1 ps, insertion 556.7 ps
     - Hold recovery and routed clock balance
   * - repeaters for slow clock edges ahead of the trunk's balance
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - flow to GDS, clock report FAIL
     - 
     - 
     - 
     - 
     - 
     - core_clk skew 105.2 ps, insertion 582.6 ps
     - Hold recovery and routed clock balance
   * - routed balance of the core clock at its leaves
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - flow to GDS, clock report
     - +48.6
     - 0
     - +10.1
     - 
     - 
     - skew 54.1 ps; 21,033 setup buffers after the tree (64,450 cells)
     - Hold recovery and routed clock balance
   * - chains through the scan ports' buffers, first and last flops kept
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - clock tree, stopped
     - -130.5 before repair
     - 
     - 
     - 
     - 
     - a 340 um scan hop; 22,479 setup buffers after the tree
     - Hold recovery and routed clock balance
   * - repeaters along scan hops over 60 um
     - uncommitted, on ``0b24ae7``
     - ``bfe_top``
     - flow to GDS, clock report
     - +42.0
     - 0
     - +10.1
     - 
     - 
     - skew 47.1 ps; 22,932 setup buffers after the tree (67,802 cells)
     - Hold recovery and routed clock balance
   * - setup repair without buffering: make signoff with --record
     - ``686e55e``
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +50.9 top, +151.5 slice
     - 0
     - +8.7 top, +9.2 slice
     - 
     - 0
     - 8,365 top (46,348 cells), 2,834 slice (20,444 cells)
     - Hold recovery and routed clock balance
   * - the same at a global placement density of 0.60
     - ``686e55e``
     - ``bfe_top``
     - placement FAIL (DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - Hold recovery and routed clock balance
   * - the same at a global placement density of 0.50
     - ``686e55e``
     - ``bfe_top``
     - flow to GDS, clock report
     - +32.9
     - 0
     - +10.1
     - 
     - 
     - skew 61.6 ps (45,657 cells)
     - Hold recovery and routed clock balance
   * - routed balance padded as high in the tree as its sinks allow: sign-off slack only
     - ``913fb3c``
     - ``bfe_top``
     - sign-off slack
     - +73.4
     - 0
     - +9.1
     - 
     - 
     - skew 57.3 ps
     - Hold recovery and routed clock balance
   * - make signoff with --record from an empty build
     - ``913fb3c``
     - both
     - sign-off, SIGNOFF PASS at both levels; top faults and flat timing FAIL
     - +73.4 top, +151.5 slice; flat +63.2
     - 0
     - +9.1 top, +9.2 slice; flat -4.6
     - 
     - 0
     - 2,982 top hold buffers, 380 slice
     - Hold recovery and routed clock balance
   * - make signoff with --record on the same build, the top redone
     - ``612da9f``
     - both
     - sign-off, SIGNOFF PASS at both levels; flat timing FAIL
     - +72.4 top, +151.5 slice; flat +39.0
     - 0
     - +9.1 top, +9.2 slice; flat -0.9
     - 
     - 0
     - 8,336 top (46,073 cells), 2,834 slice (20,444 cells)
     - Hold recovery and routed clock balance
   * - the slices out of the output-port padding step: the top redone, sign-off slack and flat timing
     - ``6a528ba``
     - ``bfe_top``
     - sign-off slack, flat timing, clock report
     - +72.6; flat +62.7
     - 0
     - +9.1; flat +7.2
     - 
     - 
     - skew 57.3 ps, slice pins at 252.0 ps
     - Release 1.1
   * - make signoff with --record from an empty build
     - ``f5bd93a``
     - both
     - sign-off, SIGNOFF PASS at both levels, every own check PASS
     - +72.6 top, +151.5 slice; flat +62.7
     - 0
     - +9.1 top, +9.2 slice; flat +7.2
     - 
     - 0
     - 8,335.6 top (46,072 cells), 2,834.2 slice (20,444 cells); 3,005 and 380 hold buffers
     - Release 1.1
   * - the same at a global placement density of 0.50, the slice of the empty build
     - ``f5bd93a``
     - ``bfe_top``
     - flow to GDS, sign-off slack, clock report
     - +32.3 (sign-off +42.4)
     - 0
     - +10.1 (sign-off +3.8)
     - 
     - 
     - 8,038.7 (45,728 cells), skew 61.6 ps
     - Release 1.1
   * - make handoff on that build, reference pins by midway latency on the router's extraction
     - ``56467b1``
     - both
     - hand-off, FAIL at the top (func setup 2.71 ps from sign-off at ``TT``, limit 2 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1
   * - the same, pins by midway latency on the sign-off's parasitics (uncommitted change of the hand-off's make file)
     - ``0fb126d``
     - both
     - hand-off, FAIL at the top (2.04 ps at ``FF``)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1
   * - the same, pins by early and late arrival on the sign-off's parasitics; make handoff-damaged
     - ``7c737bb``
     - both
     - hand-off PASS (1.66 ps top, 0.11 ps slice); the damaged copy fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1
   * - release 1.1: make signoff from an empty build (``f5bd93a``), make handoff, sign-off with --release
     - ``7c737bb``
     - ``bfe_slice``
     - release, SIGNOFF PASS
     - +151.5
     - 0
     - +9.2
     - 
     - 0
     - 2,834
     - Release 1.1
   * - release 1.1: make signoff from an empty build (``f5bd93a``), make handoff, sign-off with --release
     - ``7c737bb``
     - ``bfe_top``
     - release, SIGNOFF PASS
     - +72.6
     - 0
     - +9.1
     - 
     - 0
     - 8,336
     - Release 1.1
   * - make handoff and make handoff-damaged after the release, reference registers from the procedure itself
     - ``cb3d40a``
     - both
     - hand-off PASS with the same pins and figures (1.66 ps top, 0.11 ps slice); the damaged copy fails as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1
   * - make signoff with the derated slice views throughout the top's flow, on the build of ``f5bd93a`` (uncommitted mend of the transport regions, committed as ``272daf7``)
     - ``d1cbda4``
     - ``bfe_top``
     - whole sign-off PASS at both levels; flat timing FAIL (hold -1.1 ps at ``FF_aged``), skew 65.8 ps; not taken
     - +68.6
     - 0
     - +7.1
     - 
     - 0
     - 
     - Release 1.2
   * - make signoff, the top timed with the writer's slice views and balanced on the derated slow view
     - ``852319f``
     - ``bfe_top``
     - whole sign-off PASS, every own check passes; routed DEF and netlist equal to release 1.1's
     - +72.6
     - 0
     - +9.1
     - 
     - 0
     - 
     - Release 1.2
   * - make handoff on that build, one cell derate over each clock insertion (uncommitted SPEF record and documents)
     - ``852319f``
     - both
     - hand-off FAIL: the top's latest core clock sink 3.68 ps late in its ``SS_aged`` view, limit 2 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - make final-top and make handoff, insertion scaled by the level's own arrivals (uncommitted documents)
     - ``ba41a76``
     - both
     - routed DEF equal to release 1.1's; hand-off: SPEF equal to sign-off's, comparison 0.11 and 1.66 ps, clock insertion and LEF PASS, slice Liberty PASS, top Liberty FAIL (resets +4.5 ps, outputs -5.3 ps, ``ring_in_data[31]`` -13.9 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - release 1.2: make signoff from an empty build, make handoff, sign-off with --release
     - ``76f77b2``
     - ``bfe_slice``
     - release, SIGNOFF PASS; hand-off checks pass
     - +151.5
     - 0
     - +9.2
     - 
     - 0
     - 2,834
     - Release 1.2
   * - release 1.2: make signoff from an empty build, make handoff, sign-off with --release
     - ``76f77b2``
     - ``bfe_top``
     - release, SIGNOFF PASS; hand-off: the Liberty check fails (listed), the others pass
     - +72.6
     - 0
     - +9.1
     - 
     - 0
     - 8,336
     - Release 1.2
   * - make final-top on the release build after the release, the derated slice view written for the slow corner alone and read with the shared procedures
     - ``39991fe``
     - ``bfe_top``
     - eco; the trunk's 23 and the balance's 78 padding buffers again, routed DEF equal to the release's
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.2
   * - placement repair on release 1.2's placement, signal wires estimated on M4-M5 and on M6-M7
     - uncommitted, on ``5d37d26``
     - ``bfe_top``
     - placement repair: 16,591 and 13,702 repeaters (18,625 with the platform's estimate)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - the same, with each scan flop over the limit swapped to its strongest twin, cells sized first and repeaters from BUFx6f up
     - uncommitted, on ``5d37d26``
     - ``bfe_top``
     - placement repair: 14,024 (M4-M5) and 8,681 (M6-M7) repeaters; -max_wire_length and -spare_tight_limits change nothing
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top A: the swap, sizing first, repeaters from BUFx6f, M4 estimate, raw slice views
     - uncommitted, on ``5d37d26``
     - ``bfe_top``
     - final; the setup repair after the tree rebuffered 6,120 nets (buffer removal in its moves)
     - +44.1
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top B: as A with the M6 estimate
     - uncommitted, on ``5d37d26``
     - ``bfe_top``
     - final; the repair after global routing added 3,403 repeaters, 14,144 in all
     - +88.9
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top C: the slice's hand-off views alone
     - uncommitted, on ``5d37d26``
     - ``bfe_top``
     - final; the setup repair rebuffered 9,135 nets at placement and 5,710 after the tree
     - +98.1
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top D: A on the hand-off views, setup repair without buffer removal
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; 40,589 cells, 14,566 slew repeaters; flat hold -4.9 ps at FF_aged (output ports), flat setup +47.5 ps
     - +65.7
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top E: D with the router's layer range M4-M7 on nets over 60 um
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - stopped in the routed repair's detailed route, 30,882 violations after 22 passes
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - placement repair on D's placement: planned scan_en leaves, planned repeaters on point-to-point nets, repeaters from BUFx12 up
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - placement repair: no gain from the leaves or the plan (planned inputs at 78 to 99 ps mean); 11,406 from BUFx12 against 12,073
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top D3 and D4: port registers keep their drive; the kit's bars set before the sizing
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; D4: 40,265 cells, flat setup +68.7 ps and hold +4.7 ps
     - +78.0
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top F: D4 without the repair after global routing
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; 38,725 cells; sign-off slack +70.3 and +8.2 ps, electrical pass; power 140.97 mW
     - +57.4
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top G: F with repeaters from BUFx12 up
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; 38,552 cells, 12,711 slew repeaters, 3,194 hold buffers; power 141.07 mW
     - +57.7
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top H: G without the scan flop swap
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; flow setup +12.4 ps, 41,496 cells; power 140.27 mW
     - +12.4
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top S and T: G with the weakest twin that meets the limit, and with power recovery before global routing
     - uncommitted, on ``43f1ade``
     - ``bfe_top``
     - final; S: 472 flops took SDFHx3, flow setup +38.9 ps, power not measured; T: the recovery resized no cell
     - +38.9
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - make signoff with --record from an empty build, the flow of G
     - ``e936c52``
     - ``bfe_top``
     - SIGNOFF PASS for the slice; the top's sign-off stopped for want of three slice views that the build did not make; flat setup +54.8 ps, hold +7.7 ps (on the open extractor's SPEF), skew 70.8 ps
     - +57.7
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top V1 and V2: F again, and repeaters from BUFx8 up
     - uncommitted, on ``17e32d7``
     - ``bfe_top``
     - final; V1: skew 57.9 ps, insertion 536.4 ps, as F; V2: insertion 624.9 ps, flow setup +17.9 ps
     - +57.4
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - make signoff with --record from an empty build, repeaters from BUFx6f up
     - ``b601faa``
     - ``bfe_top``
     - SIGNOFF PASS at both levels; check-top fails, a reset copy under the channel's soft blockage; flat +63.6 and +0.8 ps, skew 57.9 ps, 140.97 mW, 38,719 cells
     - +70.3
     - 0
     - +8.2
     - 
     - 0
     - 8,480
     - Release 1.3
   * - make signoff with --record from an empty build, the swap ahead of legalization; stopped in the slice's sign-off
     - ``b1e6a53``
     - ``bfe_top``
     - final; 41,143 cells, 14,706 slew repeaters, flow setup +47.1 ps; not taken
     - +47.1
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top V3: the swap after legalization and legalized again within the regions
     - uncommitted, on ``b1e6a53``
     - ``bfe_top``
     - final; check-top passes; insertion 590.3 ps fails the clock report, flow setup +23.7 ps
     - +23.7
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - top V4: the swap after legalization, the slice reset copies keep their drive (the flow of ``c6807b0``)
     - uncommitted, on ``b1e6a53``
     - ``bfe_top``
     - final; check-top passes; skew 57.2 ps, insertion 537.5 ps, 13,590 slew repeaters, 2,885 hold buffers
     - +68.6
     - 
     - 
     - 
     - 
     - 
     - Release 1.3
   * - release 1.3: make signoff with --record from an empty build, make handoff, sign-off with --release
     - ``c6807b0``, ``916f5b6``
     - ``bfe_top``
     - release, SIGNOFF PASS at both levels with --release; hand-off: the Liberty check fails at two ring inputs (listed), the others pass; 14,372 repeaters, 39,144 cells, 141.06 mW
     - +81.2
     - 0
     - +9.3
     - 
     - 0
     - 8,496
     - Release 1.3
   * - ECO 1 layout A: the patch takes the original driver of each proven-equal net
     - uncommitted, on ``046e24d``
     - ``bfe_top_eco1``
     - final GDS; 1,116 cells added (525 repeaters, 130 setup buffers), 278 removed; global route overflow 35 in the north strip
     - +18.5
     - 
     - +10.1
     - 35
     - 0
     - 
     - Release 1.4
   * - ECO 1 layout B: the patch takes the copy nearest the changed register in its old cone
     - uncommitted, on ``046e24d``
     - ``bfe_top_eco1``
     - final GDS; 795 cells added, 109 removed; sign-off slack run: worst setup from the emission strip's reset tree to the counter
     - +22.3
     - 
     - +8.4
     - 
     - 0
     - 
     - Release 1.4
   * - ECO 1 layout C: the counter's own reset copy, every new register on one leaf with a branch of its own
     - uncommitted, on ``1244dc1``
     - ``bfe_top_eco1``
     - final GDS; 674 cells added, 39 of them clock buffers, the branch at 152 ps of slew on estimates
     - +13.2
     - 
     - +8.7
     - 
     - 0
     - 
     - Release 1.4
   * - ECO 1 layout D: new registers placed by the new logic that drives them, each group on its nearest leaf
     - ``9f4af7c``, ``d2b229f``
     - ``bfe_top_eco1``
     - final GDS; 673 cells added, 110 removed; whole sign-off on the dev build: every check passes but the record, which had no row yet
     - +69.2
     - 0
     - +8.6
     - 
     - 0
     - 8,569
     - Release 1.4
   * - ECO 1 layout E: as D, every new cell made stronger before buffering
     - uncommitted, on ``1244dc1``
     - ``bfe_top_eco1``
     - final GDS; 568 cells added; the router's setup +50.3 ps, under the target
     - +50.3
     - 
     - +8.4
     - 
     - 0
     - 
     - Release 1.4
   * - ECO 1 layout F: as D, only the new registers made stronger
     - uncommitted, on ``1244dc1``
     - ``bfe_top_eco1``
     - final GDS; 600 cells added; the router's setup +45.5 ps
     - +45.5
     - 
     - +8.4
     - 
     - 0
     - 
     - Release 1.4
   * - release 1.4: make signoff with --record from an empty build, make handoff, sign-off with --release
     - ``478130e``, ``f34d073``
     - ``bfe_top_eco1``
     - release, SIGNOFF PASS for the slice, release 1.3's top and the ECO top with --release (the tops run again after the slice's run, beside which they had failed levels and record); hand-off: the Liberty check fails at two ring inputs (listed), the others pass, the ECO top's LEF equals release 1.3's; 673 cells added, 39,707 cells, 140.63 mW
     - +69.2
     - 0
     - +8.6
     - 
     - 0
     - 8,569
     - Release 1.4
   * - release 1.4's slice on the merged testbench's workload: the power check alone, for the before figure
     - ``f34d073`` with ECO 1's patches applied to its RTL and testbench
     - ``bfe_slice``
     - sign-off power on release 1.4's routed slice; 30.155 mW, of which the bit-index banks and their gates 4.871 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.5
   * - read gating with a clock gate for each lane's word of the bank output register
     - uncommitted, on ``27035a4``
     - ``bfe_slice``
     - final GDS; sign-off slack and power on the dev build: 26.429 mW, 0.085 mW less than without the lane gates; the flow's worst path, in the crossbar, 86 ps slower in this placement, under the +130 ps target; not taken
     - +94.7
     - 
     - +9.0
     - 
     - 
     - 
     - Release 1.5
   * - read gating alone
     - uncommitted, on ``27035a4`` (the RTL of ``bc34206``)
     - ``bfe_slice``
     - final GDS; sign-off slack and power on the dev build: 26.514 mW
     - +181.3
     - 
     - +9.4
     - 
     - 
     - 
     - Release 1.5
   * - slice pins from release 1.4's LEF
     - ``b3cab77``
     - ``bfe_slice``
     - final GDS; whole sign-off on the dev build: every check passes but the record, which holds release 1.4's figures; abstract equal to release 1.4's; 26.431 mW
     - +198.1
     - 0
     - +9.3
     - 
     - 0
     - 2,818.7
     - Release 1.5
   * - top on the merged RTL with the pin placer
     - ``bc34206``
     - ``bfe_top``
     - final GDS; 717 of 731 pins away from release 1.4's places
     - +22.8
     - 0
     - 
     - 
     - 0
     - 
     - Release 1.5
   * - top with its pins from release 1.4's LEF
     - ``b3cab77``
     - ``bfe_top``
     - final GDS; sign-off slack, power, clocks on the dev build: handle credit register held 250 um from its logic by the handle queue's read end; flat insertion 559.5 ps, skew 66.6 ps; 124.92 mW
     - +52.6
     - 0
     - +6.6
     - 
     - 0
     - 8,463.5
     - Release 1.5
   * - top A: each strip end held unit by unit
     - uncommitted, on ``b3cab77``
     - ``bfe_top``
     - final GDS; sign-off slack and flat clock report: handle credit by its logic, but the register of ``rp_ready`` follows the counter, 300 um from its pin; insertion 529.5 ps, skew 53.4 ps
     - +26.9
     - 0
     - +3.1
     - 
     - 0
     - 
     - Release 1.5
   * - top A with the registers of data inputs kept out of strip ends
     - uncommitted, on ``b3cab77``
     - ``bfe_top``
     - final GDS; equal to A, since the register of ``rp_ready`` was in no strip end
     - +24.3 (flow)
     - 0
     - 
     - 
     - 0
     - 
     - Release 1.5
   * - top C: A, and the register of ``rp_ready`` held at its pin
     - uncommitted, on ``b3cab77``
     - ``bfe_top``
     - final GDS; sign-off slack and flat clock report: find-next path now worst; the whole core clock 60 ps later (insertion 598.3 ps, over the 590 ps limit); not taken
     - +57.6
     - 0
     - +2.3
     - 
     - 0
     - 
     - Release 1.5
   * - top D: A, and the register of ``rp_ready`` held by the replica port's registers
     - uncommitted, on ``b3cab77``
     - ``bfe_top``
     - final GDS; the routed balance's core clock from 469 to 604 ps, scan output 3 at +3.7 ps in the flow; not taken
     - +3.7 (flow)
     - 0
     - 
     - 
     - 0
     - 
     - Release 1.5
   * - release 1.5: make signoff with --record from an empty build, make handoff, sign-off with --release
     - ``598c353``, ``21cd648``
     - ``bfe_top``
     - release, SIGNOFF PASS for the slice (30 checks) and the top (31 checks) with --release; every own check passes; the routed DEF and netlists equal the dev build of ``b3cab77``; hand-off: the Liberty check fails at ``ring_in_valid`` alone (listed), both LEFs equal release 1.4's; 26.43 mW slice, 124.92 mW top; flat +32.7/+0.5 ps
     - +52.6
     - 0
     - +6.6
     - 
     - 0
     - 8,463.5
     - Release 1.5
   * - slice with the lost-step output ``in_lost``
     - ``4589486``
     - ``bfe_slice``
     - final GDS; sign-off timing on the dev build; abstract equal to release 1.4's apart from ``in_lost``
     - +144.7
     - 0
     - +9.0
     - 
     - 0
     - 2,834.4
     - Release 1.6
   * - top on the pacing RTL
     - ``572a9c3``
     - ``bfe_top``
     - final GDS; sign-off timing on the dev build: ``rp_ready`` to the replica queue's output gate through two hold buffers that only the drop counter's ``drop_taken`` needs
     - +40.5
     - 0
     - +8.5
     - 
     - 0
     - 
     - Release 1.6
   * - top with the input port's hold buffers moved behind its input buffer
     - uncommitted, on ``3f2c0be`` (committed as ``726ec00``)
     - ``bfe_top``
     - final GDS; sign-off timing on the dev build: ``rp_ready``'s two hold buffers moved onto one of its two loads; find-next loop now worst; the same DEF with the step inside or after the common post-tree script
     - +79.6
     - 0
     - +9.3
     - 
     - 0
     - 
     - Release 1.6
   * - release build of ``3f2c0be``
     - ``3f2c0be``
     - ``bfe_slice``
     - stopped: sign-off's design check failed, 13 bench runs against at most 12
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6
   * - release 1.6: make signoff with --record from an empty build, make handoff, sign-off with --release
     - ``726ec00``, ``9a3586d``
     - ``bfe_top``
     - release, SIGNOFF PASS for the slice (30 checks) and the top (31 checks) with --release; every own check passes; hand-off: the Liberty check fails at ``ring_in_valid`` alone (listed), the top's LEF equal to release 1.4's, the slice's apart from ``in_lost``; 26.53 mW slice, 125.79 mW top; flat +77.5/+7.2 ps
     - +79.6
     - 0
     - +9.3
     - 
     - 0
     - 8,369.5
     - Release 1.6
   * - top rebuilt after the port hold step's second reading
     - ``13be587``
     - ``bfe_top``
     - final GDS from the release build's placement: routed DEF, netlist and GDS equal to the release build of ``726ec00``
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6
   * - Interface figures: ring monitor on the sign-off list and seven more seeds, reset, rate and ring clock probe (scratch testbench copy, simulator only)
     - ``6731614``
     - ``bfe_top``
     - RTL simulation: request edge 2n + 3, responses at most 19 cycles, reset release 4/5/6/7, rate max(8, S, R), packets with ``ring_clk`` stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - Interface figures of the ring and the resets
