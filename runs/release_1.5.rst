Release 1.5
===========

Release 1.5 is commit ``21cd648``. It is a full build of both levels from the RTL, in which the drop counter
of ECO 1 is part of the RTL and a slice reads a bit-index bank only for a set bit of the quarter. The release was
built from an empty build folder: ``make signoff`` with ``--record`` at ``598c353``, then ``make handoff``, the
damaged cases, ``make buffer-breakdown`` and the sign-off command with ``--release`` for ``bfe_slice`` and, after
it, ``bfe_top``. The release build rebuilt the dev build of ``b3cab77`` byte for byte (routed DEF and netlist of both levels).

Reason
------

In release 1.4 a lookup enabled all eight bit-index banks of a slice in every step, and each bank's clock gate
passed every edge of a lookup. The kit's view charges the macro's clock energy on each edge that reaches its clock
pin (specification, Memories), so the eight banks drew their clock energy for every step of every packet, whatever
bits the masked quarter held. Release 1.4's slice power report (``power/instances.tsv`` of the release run of
``f34d073``, power in W) gives the banks and their gates:

.. code-block:: text

   instance                                     cell               internal_w   switching_w  leakage_w    total_w
   u_bit_bank[0].g_macro[0].u_clock_gate.u_icg  ICGx4_ASAP7_75t_L  7.559e-07    2.255e-07    4.283e-09    9.857e-07
   u_bit_bank[0].g_macro[0].u_macro             fakeram7_256x34    4.810e-04    1.600e-06    1.289e-04    6.115e-04
   u_bit_bank[7].g_macro[0].u_clock_gate.u_icg  ICGx4_ASAP7_75t_L  7.402e-07    2.275e-07    4.283e-09    9.719e-07
   u_bit_bank[7].g_macro[0].u_macro             fakeram7_256x34    4.810e-04    4.084e-06    1.289e-04    6.140e-04

Every bank draws the same 0.481 mW of internal power, one clock edge in 2.8 cycles, and the sixteen rows add up to
4.908 mW of the slice's 30.29 mW. Without the 21.6 mW that sign-off adds for IR analysis, the banks' internal
power is 3.85 mW of 8.69 mW. In the workload a packet's masked quarter holds 5.8 to 6.0 set bits in each slice
(``make bank-reads``), so most of the 64 reads of a packet serve no lane, and that share is the reason for the
change after the RTL freeze.

The change
----------

The drop counter, its steering through the record transport and node 0's range check are in ``rtl/`` as release
1.4 specified them (specification, Drop counter), and ``tb/`` is release 1.3's testbench with ECO 1's patch, which
is what the locked testbench holds. The ECO's patches, configuration, layout stage and make rules left the main
line. Release 1.4 stays buildable from its commit.

``u_step`` ANDs the issue with the step's bits of the quarter, so a lookup enables bank *l* in step *t* only when
bit ``LANES`` * *t* + *l* is set; a ring command's enable replaces them as before (specification, Issue queue and
steps). The select is the one that already fed the lane's request bits, and the bank's clock gate takes the enable
in the same cycle with room to spare: the slice's worst setup path is in the crossbar, at +198.1 ps, and no
path to a bank gate is among the worst. The step walk, the rate, the latency, grants, replays and the ports are
unchanged, and a bank that is not read keeps its word, which only a lane without a request takes (specification,
Lane select and compare).

A clock gate for each lane's word of the bank output register was tried as well. It saved a further 0.085 mW a
slice (26.429 against 26.514 mW on the same workload), but the build that had it missed the slice's setup target
(+94.7 ps, on a crossbar path that placed 86 ps slower), so it was left out. No other change was made for power.

The full build needed two changes to the flow. The pin placer orders the pins within an edge by the netlist, and
with the new RTL it moved 717 of the top's 731 pins and most of the slice's. Both levels now place each pin from a
table made from release 1.4's LEF (``flow/LEVEL/pin_places.tcl``, written by ``scripts/pin_places.py``), and ``make
handoff`` compares each LEF with release 1.4's (added after the release run and run on the release build at
``08d19d2``: both equal). The top's drive swap of scan flops reads the transition limit from
the constraints, and its list of drive keepers names the port registers and the reset copies apart.

Review and checks
-----------------

The read gating was reviewed before its RTL was committed, on the requirements, the specification's change and
the Interface document alone (``doc/design_review.rst``, Review of the bit-index read gating). The review found the
design right in every case it worked, and seven faults in the documents and the checks: the credit tied to a read
that an empty last step never makes, the gating being invisible at the ports, statements that the change made
false, the scope of the four-state claim, the old power figures, and the ring read's capture edge. All were mended
in the documents, and the second is covered by an own check.

``make bank-reads`` runs the RTL workload with a monitor bound into each slice. It counts each bank's clock edges
and enables in lookup cycles against the set bits of the quarters that the slice accepted, checks each issued
step's enables, and counts ring accesses apart. On the release RTL:

.. code-block:: text

   bank-reads slice 0: packets 1040, lookups 6013, expected 6013, unread at reset 0, ring accesses 32, lookups per packet 5.78, mismatches 0
   bank-reads slice 1: packets 1040, lookups 6129, expected 6129, unread at reset 0, ring accesses 32, lookups per packet 5.89, mismatches 0
   bank-reads slice 2: packets 1040, lookups 6094, expected 6094, unread at reset 0, ring accesses 32, lookups per packet 5.86, mismatches 0
   bank-reads slice 3: packets 1040, lookups 6213, expected 6213, unread at reset 0, ring accesses 32, lookups per packet 5.97, mismatches 0
   bank-reads: PASS

``make bank-reads-damaged`` runs it on a copy that reads every bank in every step, which fails (66,560 lookups
against 6,013 expected in slice 0), and the slice's sign-off plants the same copy as the fault
``bank_read_every_step``. Sign-off's mutants do not include the gating's AND in this draw; a mutant that undid it
would change no port and would survive the bench, and ``make bank-reads`` is the check that catches it.

Power before and after
----------------------

The before figure is release 1.4's routed slice on the merged testbench's workload, from a scratch run of the
power check (``signoff run --only power``) on a copy of ``f34d073`` with ECO 1's patches applied to its RTL and
testbench and the counter's source added to the slice's bench files, reading release 1.4's release build, so that
both figures come from one workload. The after figure is the release run's.

.. list-table:: Slice power on the merged workload (mW)
   :header-rows: 1

   * - Part
     - Release 1.4's slice
     - Release 1.5
     - Change
   * - Bit-index banks and their clock gates
     - 4.871 (internal 3.818, switching 0.023, leakage 1.031)
     - 1.385 (internal 0.353, switching 0.001, leakage 1.031)
     - -71.6%
   * - Slice
     - 30.155
     - 26.431
     - -3.72 mW, -12.3%
   * - Top with its slices
     - 140.63 (ECO top)
     - 124.92
     - -15.71 mW against the ECO top, on the merged workload for both

The release run's report gives for the banks:

.. code-block:: text

   instance                                     cell               internal_w   switching_w  leakage_w    total_w
   u_bit_bank[0].g_macro[0].u_clock_gate.u_icg  ICGx4_ASAP7_75t_L  4.326e-07    2.009e-08    4.405e-09    4.571e-07
   u_bit_bank[0].g_macro[0].u_macro             fakeram7_256x34    4.319e-05    1.028e-07    1.289e-04    1.722e-04
   u_bit_bank[7].g_macro[0].u_clock_gate.u_icg  ICGx4_ASAP7_75t_L  4.446e-07    2.131e-08    4.405e-09    4.703e-07
   u_bit_bank[7].g_macro[0].u_macro             fakeram7_256x34    4.509e-05    6.874e-08    1.289e-04    1.741e-04

Each bank's internal power falls with its share of lookups that carry its bit, about one in eleven in this
workload. The leakage of the macros and the 1.5 mW that sign-off adds for each bank's IR draw do not change.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``f34d073``)
     - Release 1.5
   * - Worst setup: slice, top, flat (ps)
     - +151.5, +69.2, +68.4
     - +198.1, +52.6, +32.7
   * - Worst hold: slice, top, flat (ps)
     - +9.2, +8.6, +3.8
     - +9.3, +6.6, +0.5
   * - ``core_clk`` insertion and skew, flat, ``SS_aged`` (ps)
     - 537.5, 57.2
     - 559.5, 66.6
   * - Slice pins reached; longest path inside a slice (ps)
     - 254.7; 280.7
     - 312.0; 247.4
   * - Power: slice, top with its slices (mW)
     - 30.29, 140.63
     - 26.43, 124.92
   * - Cells: slice, top, flat
     - 20,444; 39,707; 121,483
     - 20,203; 39,380; 120,192
   * - Static IR drop: slice; top VDD, VSS
     - 0.137%; 1.404%, 1.200%
     - 0.164%; 1.228%, 1.053%
   * - Scan chain lengths at the top
     - 5,181, 5,149, 5,145, 5,150, 986
     - 5,154, 5,158, 5,154, 5,159, 986
   * - Sign-off checks, ``--release``
     - slice 30, top 31, ECO top 31
     - slice 30, top 31

The top's setup target
----------------------

The top's worst setup slack is +52.6 ps against the release's +70 ps, and the flat one +32.7 ps against +65 ps;
both are listed in ``signoff/pending`` (``top_setup``, ``flat_setup``). The top's worst path runs from
``u_ingress.handle_credit[1]`` to ``handle_credit[3]``: the credit's registers stand at (315, 233) um, 250 um east
of the issue logic that reads them, and the path of 880 ps holds fourteen buffers. They are among the
registers at the read end of the handle queue, which the flow holds in one region at the mean point of those
registers after a first placement by wire length, and that end mixes emission's registers in the east strip with
the ingress's handle credit. The flat figure is the scan output of chain 3, which leaves slice 3 after its clock pin;
the pin is reached 57 ps later than in release 1.4, since the new slice's tree is 33 ps shorter inside and the top's
trunk pads the slices' ends to balance their registers with its own. Next come the find-next loop from the union
registers (+66.5 ps at the top) and the union itself (+74.4 ps).

Three layouts were tried on ``b3cab77``, each a change to the regions of ``flow/bfe_top/transports.tcl``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - A
     - every strip end held unit by unit
     - the handle credit stands by its logic; the register of ``rp_ready`` then follows the counter, 300 um from its
       pin, and limits setup at +26.9 ps (sign-off); insertion 529.5 ps, skew 53.4 ps
   * - C
     - A, and the register of ``rp_ready`` held at its pin
     - sign-off setup +57.6 ps on the find-next loop, hold +2.3 ps; the whole core clock 60 ps later, insertion
       598.3 ps, over the 590 ps limit
   * - D
     - A, and that register held by the replica port's registers
     - the routed balance's core clock from 469 to 604 ps; the flow's setup +3.7 ps at a scan output

A further variant of A that kept the registers of data inputs out of the strip ends changed nothing, since the
register of ``rp_ready`` was in none. Each layout moved the core clock's latest register, which the trunk and the
routed balance follow, by more than it gained on the paths, so the release goes on from the layout of ``b3cab77``,
the best of the four on the release's targets.

Sign-off excerpts
-----------------

From the ``--release`` runs on the release build of ``598c353`` (``build/signoff/NAME/report.json``):

.. code-block:: text

   bfe_slice setup/func/SS_aged 0.19813 ns (at least 0), u_crossbar.g_stage[4].bank_valid[6]$_SDFFE_PP0P_/QN to u_crossbar.first[4]$_DFF_P_/D
   bfe_slice hold/func/FF_aged 0.009258 ns (at least 0), u_step.ring_data[31]$_DFFE_PP_/QN to u_bit_bank[7].g_macro[0].u_macro/wd_in[31]
   bfe_slice goal power_mw 26.431 (at most 27.5)
   bfe_slice goal setup_slack_ns 0.19813 (at least 0.13)
   PASS  faults       6 of 6 items passed, 202 s
   SIGNOFF PASS bfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bfe_top setup/func/SS_aged 0.052574 ns (at least 0), u_ingress.handle_credit[1]$_DFF_P_/QN to u_ingress.handle_credit[3]$_DFF_P_/D
   bfe_top hold/func/FF_aged 0.006584 ns (at least 0), pr_entropy[16] to u_ingress.input_entropy[16]$_DFF_P_/D
   bfe_top goal power_mw 124.92 (at most 130)
   bfe_top ir drop/VDD 1.2277 % (at most 1.5), 8.59 mV at u_slice1 (254.877, 203.832)
   PASS  faults       7 of 7 items passed, 65 s
   SIGNOFF PASS bfe_top: 31 passed; not applicable: frozen, antenna, rebuilt

What failed or went unchecked
-----------------------------

- The top's and the flat setup targets are missed (above).
- The core clock reaches the slice pins at 312.0 ps, over the 260 ps that the specification's split of the
  insertion limit gives the top; the total stays within 560 ps.
- Flat hold at ``FF_aged`` keeps 0.5 ps, at the replica port's output ports ``rp_bitstring``, against 3.8 ps in
  release 1.4.
- ``make handoff`` exits 2 on the top's Liberty check alone: hold at ``ring_in_valid`` reads 5.77 ps pessimistic at
  ``SS`` and ``SS_aged`` (4 of 14,490 slacks, limit 5 ps), listed as in earlier releases; ``ring_in_data[31]`` no
  longer fails. Every other hand-off check passes, and each damaged case fails as it must.
- The before figure of the power comparison comes from a scratch run on a copy of ``f34d073`` with ECO 1's patches
  applied, outside the repository's make rules; the copy and the steps are described above.
- No sign-off mutant in this draw touches the read gating, so the bench was not seen to miss a mutant that undoes
  it; ``make bank-reads`` and its damaged case stand for that.
- The surviving mutants are those of release 1.4: slice 22 and 108, and at the top slice 2's ``in_flight`` stuck at
  1 and slice 3's ``ring_reset`` stuck at 0 (103 and 107 in this draw).
- ``LANES`` = 4, where a bank spans two macros, was neither built nor run with the gating.
