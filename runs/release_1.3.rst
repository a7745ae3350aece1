Release 1.3
===========

Release 1.3 is commit ``916f5b6``. It rebuilds the top with fewer repeaters and on the slice's hand-off views, whose
clock insertion carries the derates. The RTL, the testbench, the constraints, the outlines and the slice's layout
are those of release 1.2: the slice's routed DEF of the release build equals release 1.2's byte for byte, and so do
the five slice views that the top reads. The top's flow is that of ``c6807b0``. The release was built from an
empty build folder: ``make signoff`` with ``--record`` at ``c6807b0``, then ``make handoff``, the damaged hand-off
cases and the sign-off command with ``--release`` at each level, the slice first, at ``916f5b6``, which adds only the
record. Every run used four threads a step.

Repeaters: cause
----------------

``make buffer-breakdown`` on release 1.2 classes each of the top's 21,157 repeaters by the net that it carries, and
sets each class against the fewest repeaters that the wire reach allows (specification, Wire reach): the span of
each net over the reach of the strongest buffer on the layer pair that carries most of it, or its pin load over
that buffer's largest load. That minimum is 2,950, so about 18,200 repeaters came from the flow. Every class lies
far above its minimum, the scan enable too, whose load alone asks for 115:

.. list-table:: The top's largest repeater classes in release 1.2 (``make buffer-breakdown`` on the release build)
   :header-rows: 1

   * - Class
     - Repeaters
     - Nets
     - A net
     - Span um
     - Minimum
   * - register to logic
     - 6,293
     - 2,562
     - 2.5
     - 62.6
     - 904
   * - slice output to register
     - 4,934
     - 1,240
     - 4.0
     - 124.2
     - 958
   * - register to register
     - 1,802
     - 679
     - 2.7
     - 85.6
     - 337
   * - register to slice input
     - 1,119
     - 360
     - 3.1
     - 91.9
     - 195
   * - scan enable
     - 1,100
     - 1
     - 1,100
     - 460.9
     - 115
   * - all 38 classes
     - 21,157
     - 7,251
     - 2.9
     -
     - 2,950

The minimum is a lower bound, since it leaves out wire capacitance and the drivers' own strength. The runs found
five causes in the flow, each measured on the top's placement:

- **Single-drive scan flops.** Of the 7,304 nets over the 60 ps limit before repair, 2,985 were driven by a
  ``SDFHx1``, whose output reaches 60 ps at 2.9 fF at ``SS``, a short net's load. The scan swap keeps synthesis'
  drive, and the kit bars the larger scan flops from repair, so each such net got repeaters. ``INVx1`` drove 1,415,
  the slices' pins 1,186 and ``NOR2x1`` 666.
- **The wire estimate.** The repair priced every signal wire at the platform's average of 32.3 ohm/um, which
  holds M2's resistance, where M4 has 20.3. With M4's figures the same repair placed 16,591 repeaters against
  18,625.
- **Small repeaters.** The repair spaces repeaters well inside the limit, 30 to 50 um apart with edges of 25 to
  40 ps, along spans that one strong buffer carries about 90 um on M4 and M5. Up to ten stood on one 185 um span
  from a slice to a transport register.
  ``-max_wire_length`` and ``-spare_tight_limits`` left the count as it was; the buffers that it may use did not.
- **Rebuffering in the setup repair.** The flow's setup repair is not to buffer, but with buffer removal among its
  moves it also rebuffers. On release 1.2 its rows of that kind happened to be taken back; on placements with
  fewer repeaters it kept 6,120 new buffers after the tree, and 9,135 at placement and 5,710 after the tree on the
  derated views.
- **The repair after global routing.** It buffered 1,382 nets that met the limit, for what routing might add.
  Without it, the routed repair on extracted wires found one net over the limit.

Repeaters: fix
--------------

``c6807b0`` puts every fix that these runs justify into the top's flow:

- A scan flop whose output misses the limit after legalization takes its strongest twin, ``SDFHx4`` (2,861
  flops), unless it drives an output port (see Flat hold below) or is one of the slice reset copies, each of which
  stands at its slice pin in a region cut to its size.
- Cells are sized for setup before any net is buffered, with the kit's bars set first: without them the sizing
  had taken 340 scan flops to other drives.
- The signal wire estimate takes M4 at every stage.
- Repeaters at placement come from ``BUFx6f`` up.
- The setup repair no longer removes buffers, so it neither adds nor rebuffers.
- The repair after global routing is left out.

Tried and not taken, each on the top's placement or a whole top build (runs table):

- Signal wires estimated on M6 and M7 placed fewer repeaters at placement (13,702), but the router did not put the
  nets there, and the repair after global routing added 3,403.
- The router's own layer range M4 to M7 on the 2,838 nets over 60 um moved their wire up, but the repair after
  global routing added 1,848 repeaters, and the routed repair's detailed route still had 30,882 violations after
  22 passes, so the run was stopped.
- A planned ``scan_en`` tree of 256 or 512 leaf buffers at the centres of clusters of scan enable pins, and planned
  repeaters at 60 or 72 um on 1,177 to 1,413 point-to-point nets: the repair buffered both again to its own aim,
  and the planned repeaters' inputs came out at 78 to 99 ps on the placement, since the first segment is driven by
  a weak register or slice pin.
- Without the scan flop swap (H) the top's flow reached only +12.4 ps of setup, with 41,496 cells.
- Repeaters from ``BUFx12`` up (G, the flow of ``e936c52``) placed 11,406 where those from ``BUFx6f`` up placed
  12,073, and the routed top had 12,711 slew repeaters. But a chain of eleven of them on the scan input of a
  transport register left flat setup at +54.8 ps, and the core clock's skew rose to 70.8 ps. From ``BUFx8`` up (V2)
  the insertion reached 624.9 ps.

Repeaters: after
----------------

The release's ``make buffer-breakdown`` counts 14,372 repeaters at the top (13,645 for slew and load, 727 at ports)
and 2,885 hold buffers. The minimum that the reach allows is 2,799 (2,950 in release 1.2), and the excess fell from
18,207 to 11,573:

.. list-table:: The top's repeater classes, release 1.2 against release 1.3 (``make buffer-breakdown`` on each
   release build)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
     - A net, 1.3
     - Minimum, 1.3
   * - register to logic
     - 6,293
     - 3,783
     - 1.9
     - 808
   * - slice output to register
     - 4,934
     - 3,558
     - 2.9
     - 955
   * - register to register
     - 1,802
     - 973
     - 2.9
     - 275
   * - register to slice input
     - 1,119
     - 820
     - 2.7
     - 188
   * - scan enable
     - 1,100
     - 812
     - 812
     - 115
   * - register to scan input
     - 760
     - 671
     - 1.1
     - 21
   * - logic to logic
     - 863
     - 595
     - 3.9
     - 25
   * - register to memory input
     - 680
     - 536
     - 2.5
     - 158
   * - slice output to slice input
     - 676
     - 529
     - 4.9
     - 118
   * - register to output port
     - 746
     - 435
     - 1.1
     - 1
   * - all classes
     - 21,157
     - 14,372
     - 2.4
     - 2,799

No class is set by physics alone. The slice-to-register transports and the scan enable come nearest, at about four and
seven times their minimum. The reach sets 2,799 repeaters; the other 11,573 are set by the flow, by the repair's spacing
and the drivers that it leaves.

::

   repeaters: 14372 (slew/load 13645, rebuffer 0, port 727), by the source of the net they carry and the sinks behind them
   slice output -> register data input    3558    1239     2.9     1.0    124.1    408    538    293      955    2603
   total                                 14372   6080     2.4                                           2799   11573
   hold buffers: 2885, by the class of their binding path


The slice's views
-----------------

The top's flow and sign-off now read the slice's hand-off views. ``make abstract-slice`` writes the LEF alone, and
the hand-off takes its reference registers on its own SPEF, which equals sign-off's parasitics, so the slice's views
no longer wait for the slice's sign-off run. They came out equal byte for byte to release 1.2's hand-off views.

With these views the first full build (D) reached the slices' pins 28 ps later than release 1.2 (280.0 against
252.0 ps) and the core clock's skew rose to 64.6 ps; the release reaches them at 254.7 ps with 57.2 ps of skew.

Flat hold
---------

The release 1.2 record gives only the figure of its rebuilt top (-1.1 ps at ``FF_aged``). Built again on the derated
views (D), flat timing failed hold by 4.9 ps at ``FF_aged``, at output ports such as ``rp_bitstring[202]``::

   280.6  u_replica_queue.rp_bitstring[202]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)   launch, early
    33.4  .../QN        5.5  _22549_/Y (INVx1)       14.7  output507/Y (BUFx3)   0.7  port     334.9 arrival
   341.0  u_ingress.input_entropy[0]$_DFF_P_/CLK   reference, late; +8.0 uncertainty, -9.2 pessimism  339.8
                                                                                   slack -4.9

An output port's hold counts from the register nearest the mean arrival, and its clock shares only the trunk with
the port register's, so the early and late derates on the rest of the two clock paths cost the port about 50 ps,
which the path from the port register must cover. Which register is nearest the mean depends on the session: flat
timing took one 8.7 ps later than the top's own sign-off at ``FF_aged`` (``u_ingress.in_bitstring[167]``, 332.3
ps), since the slices' registers, now clocked later, pull the flat mean later. The flow's own session took a third,
which shares 27.4 ps of clock path with the port register, read 18.4 ps of slack there and left the port alone. In
release 1.2 the path from the port register took 64.5 ps (a ``SDFHx1``, a ``BUFx5`` and 2.5 ps of wire) and flat
timing kept 7.2 ps; in D it took 54.3 ps, since the swap had given the register the strongest drive.

A register that drives an output port therefore keeps its drive (D3), and the kit's bars are set before the
sizing, which had otherwise taken the same registers to ``SDFHx4`` (D4). D4 passed flat timing with +68.7 ps of
setup and +4.7 ps of hold. Padding the port registers' clocks later was tried as well, but no step fits under the
latest register. The release's figures are below.

Results
-------

.. list-table:: Release 1.2 against release 1.3, top and flat (release builds)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - Repeaters at the top
     - 21,157
     - 14,372
     - at most 14,000: missed
   * - Cells at the top, flat
     - 46,072; 127,848
     - 39,144; 120,920
     - at most 39,000: missed
   * - Hold buffers at the top
     - 3,005
     - 2,885
     - at most 3,500: met
   * - Slice views read by the top's flow and sign-off
     - raw
     - the hand-off views
     - met
   * - Sign-off
     - SIGNOFF PASS both levels
     - SIGNOFF PASS both levels with ``--release``
     - SIGNOFF PASS with ``--release``
   * - Worst setup, top and flat
     - +72.6, +62.7 ps
     - +81.2, +74.5 ps
     - at least +65 and +58: met
   * - Worst hold, top and flat
     - +9.1, +7.2 ps
     - +9.3, +3.8 ps
     - positive: met
   * - ``core_clk`` skew and insertion, flat, ``SS_aged``
     - 57.3, 554.8 ps
     - 57.2, 537.5 ps
     - at most 70 and 590: met
   * - Static IR drop, top
     - 1.403% VDD, 1.200% VSS
     - 1.404% VDD, 1.201% VSS
     - within 1.5%: met
   * - Power, top with its slices
     - 140.15 mW
     - 141.06 mW
     - not above release 1.2: missed
   * - Routing
     - zero overflow, DRC clean
     - DRC, LVS and routing clean (sign-off)
     - unchanged: met
   * - Cell area at the top
     - 8,336 um2
     - 8,496 um2
     -

The slice's figures are release 1.2's (+151.5 and +9.2 ps, 30.3 mW). ``make signoff`` took 35m03s. ``make handoff``
(failing on the listed Liberty check) gave: the comparison with sign-off within 0.11 ps in the slice and 0.90 ps at
the top, with sign-off's parasitics and with the hand-off SPEF, which equals sign-off's parasitics at every corner;
the clock insertion check at every slew within 0.08 and 0.13 ps (160 entries in 20 tables a level); the LEF check
passing at both levels; the Liberty check passing in the slice (9,820 slacks) and failing at the top on 14 of 14,490
slacks, all at ``ring_in_data[31]`` (hold, -12.65 ps) and ``ring_in_valid`` (-5.73 ps). The top's output ports,
which release 1.2 read up to 5.28 ps pessimistic, now read 4.96 ps at most, within the 5 ps. The five damaged cases
each failed their check, as they must. The sign-off command with ``--release`` then gave SIGNOFF PASS for the slice
(30 checks, 6m13s) and the top (31 checks, 21m07s), each with release=true, nothing left unrun and the record check
27 of 27.


What failed or went unchecked
-----------------------------

- Three targets are missed and listed in ``signoff/pending``: repeaters (14,372), cells (39,144) and power
  (141.06 mW). The repeater spacing is the router's own, and the scan flops' strongest twins cost about 0.8 mW.
- The release needed four builds. The first, at ``e936c52`` (repeaters from ``BUFx12`` up), failed the top's
  sign-off, because ``make signoff`` built only the two slice views that the top's flow reads; ``17e32d7`` makes
  it build all five. The second, at ``b601faa``, passed sign-off at both levels but failed ``check-top``: a slice
  reset copy swapped to ``SDFHx4`` was legalized under the channel's soft blockage. Swapping ahead of
  legalization (``b1e6a53``) gave a worse top and was stopped; ``c6807b0`` keeps the reset copies' drive.
- Flat hold at ``FF_aged`` keeps 3.8 ps. Its margin rests on the registers near the mean arrival that each
  session chooses, which differ between flat timing, the top's sign-off and the flow.
- The power of the candidate with the three-drive twin where it suffices (S) was not measured, and the router's
  power recovery before global routing resized no cell.
- The flow's experiments were run on uncommitted trees, named in the runs table by the commit they started from.

