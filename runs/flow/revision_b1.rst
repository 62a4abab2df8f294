Metal revision B1
=================

The change
----------

Revision 2 of the error record sets LAST_ERROR_QUEUE bit 9 (OVERRUN) when a
block completes with an error while bit 8 is set and no clearing write falls
in the same cycle, and makes ID bits 35:32 read 2 (Interface specification,
section OVERRUN). It is made in metal only on the routed top of release 1.4
(``a8961c80...`` final DEF), whose spare clusters hold 503 cells, as level
``dqe_top_eco2``. ``eco/rtl.patch`` changes a copy of the RTL, and the patched
copy is synthesized with the top's settings to serve sign-off's equiv check.
The slice does not change.

The patch
---------

The top's synthesis keeps every register's state on QN, so the netlist has
``error_seen`` through its inverter ``_19246_``, ``error_block`` through
``_17131_``, the record's clear as ``_33331_`` (low in the cycle of a write to
index 3 or 4, the input of ``error_seen``'s next-state gate), and the
registered core reset as ``net9806``. The read-back of the global registers
has ``_19243_`` (low on a read in the decode state), ``net5615`` (index 4),
``_19300_`` (low on a read of ID) and ``_19294_`` with ``last_addr[26]`` for
the address term of bit 32. The old next state of each changed register is
kept, and the patch adds only the difference:

- bit 9 of the result takes ``overrun AND global read AND index 4`` into the
  C input of its AO221, in place of ``_19296_``;
- bit 32 loses the ID term: the AO221 of ``result_rdata[32]`` takes the
  address term alone, a NOR2 of ``_19294_`` and ``last_addr[26]``'s QN,
  and the old OAI21 ``_40139_`` keeps its inputs with no load;
- bit 33 gains the ID term ahead of its hold buffer;
- the overrun register is a spare SDFHx1 on the tree and on chain 35, with
  D = (overrun OR (error_block AND error_seen)) AND reset AND NOT clear.

``flow/dqe_top_eco2/patch.tcl`` names each net with the pin that drives it in
the start layout, and the stage stops if one differs. Spares are taken in
table order, the read paths first, from the nearest free spare of the kind to
the mean place of the cells each gate connects. From ``eco_patch.csv`` of the
trial at ``1c07e00``:

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - centre (um)
     - feeds
     - distance (um)
   * - overrun
     - the OVERRUN register (QN = not overrun)
     - ``spare_6_sdfh_2``
     - 186.651, 19.845
     - ``result_rdata[9]``
     - 19.7
   * - bit32
     - NOR2: bit 32 address term
     - ``spare_6_nor2_2``
     - 186.246, 19.305
     - ``result_rdata[32]``
     - 20.0
   * - bit33_low
     - INV: old bit 33 inverted
     - ``spare_6_inv_2``
     - 186.192, 20.115
     - ``result_rdata[33]``
     - 25.3
   * - bit33
     - NAND2: old bit 33 or ID read
     - ``spare_6_nand2_2``
     - 186.192, 19.035
     - ``result_rdata[33]``
     - 24.2
   * - overrun_read
     - NOR2: overrun and global read
     - ``spare_6_nor2_1``
     - 187.056, 19.305
     - ``result_rdata[9]``
     - 20.7
   * - bit9_low
     - AOI21: not (overrun read at index 4 or old C term)
     - ``spare_6_aoi21_1``
     - 186.651, 20.115
     - ``result_rdata[9]``
     - 19.4
   * - bit9
     - INV: new C term of bit 9
     - ``spare_6_inv_1``
     - 186.408, 20.115
     - ``result_rdata[9]``
     - 19.2
   * - seen_error
     - NAND2: not (error_block and error_seen)
     - ``spare_6_nand2_1``
     - 186.408, 19.035
     - overrun register
     - 1.1
   * - clear_or_reset
     - NAND2: reset low or clear
     - ``spare_7_nand2_1``
     - 206.118, 19.035
     - overrun register
     - 20.3
   * - overrun_next
     - AOI21: next state of the overrun register
     - ``spare_6_aoi21_2``
     - 186.921, 19.035
     - overrun register
     - 1.1

Distances are along x and y between cell centres. Cluster 6 gave nine cells
and cluster 7 the third NAND2. Every input of the used gates is driven, the
flip-flop keeps its clock, scan input and scan enable, and the tie cells keep
their other spares.

The route
---------

The 26 nets whose pins changed (9 new, 4 tie nets that lost a spare input,
``_19411_`` left without a load, and 12 nets that gained a pin, of which
``_19296_`` and ``_19416_`` also lost one) lose their
wires in the patch session (``flow/eco_metal.tcl``). ``flow/eco_route.tcl``
then reads the patched DEF, sets each other signal net's wire aside, puts its
shapes in as special wiring, routes the 26 nets on M2 to M6, and puts the
held wires back. The stage fails if any held net's shapes differ from the
start, or if the router's check of the whole restored layout finds a
violation.

Layers whose wiring differs from release 1.4 (``scripts/layer_diff.py`` on
the two final DEFs of the release build, whose ECO level equals the trial of
``e850a36``; the first trial, before the clock wires were held wider, changed
10 nets on M5 and 3 on M6):

.. code-block:: text

   M1 26 nets
   M2 26 nets
   M3 24 nets
   M4 15 nets
   M5 12 nets
   M6 6 nets
   V1 26 nets
   V2 24 nets
   V3 15 nets
   V4 12 nets
   V5 6 nets

M5 and M6 change where nets that gained a pin, ``net9806`` among them, had
wires there before. M7 to M9 and V6 to V8 keep their wiring, and
the frozen check holds them.

Before and after
----------------

Timing of the flow with its own extraction, on the trial at ``e850a36``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 top
     - ``dqe_top_eco2``
   * - core_clk setup WNS at SS (ps)
     - +70.3
     - +64.5 (``result_rdata[33]`` through ``spare_6_nand2_2``)
   * - core_clk hold WNS at FF (ps)
     - +13.3
     - +13.3
   * - router violations in the whole layout
     - 0
     - 0
   * - largest clock arrival change (ps), SS / TT / FF
     -
     - +0.24 / +0.16 / +0.12
   * - cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 26

Slack of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack at the D pin of each register whose logic the patch changed, on
the routed top of release 1.4 and on ``dqe_top_eco2`` of the release build,
with the flow's settings and each level's extracted parasitics
(``scripts/eco_paths.tcl``, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - register
     - setup, release 1.4 (ps)
     - setup, ``dqe_top_eco2`` (ps)
     - hold, release 1.4 (ps)
     - hold, ``dqe_top_eco2`` (ps)
   * - ``result_rdata[9]``
     - +238.7
     - +85.0
     - +75.8
     - +77.8
   * - ``result_rdata[32]``
     - +243.5
     - +242.0
     - +55.2
     - +68.7
   * - ``result_rdata[33]``
     - +163.6
     - +64.5
     - +38.4
     - +74.6
   * - ``error_seen``
     - +538.1
     - +388.7
     - +55.5
     - +72.2
   * - overrun register (``spare_6_sdfh_2``)
     - tied
     - +277.2
     - tied
     - +41.2

Bit 9 and bit 33 lose most, through the three and two gates that the patch
puts 20 to 25 um away at cluster 6, and ``error_seen`` through the longer
wire of ``_33331_`` to cluster 7. Hold gains where the new wires add delay.
No path needed a spare buffer.

Whole sign-off run of the trial
-------------------------------

The whole sign-off run of ``dqe_top_eco2`` on the trial build of
``1b56fa5`` (sign-off's own folder outside the build, 12 jobs) passed 30
checks and failed only the record check, since ``runs/signoff.csv`` had no
row for the level before the release build recorded one. Among them equiv
and rtl proved the patched layout against the patched synthesis and RTL,
frozen found no cell added, removed, resized or moved and 26 nets rerouted,
gatesim ran the patched bench on the final netlist, and drc and lvs passed
on the merged GDS. Setup was +76.3 ps at SS and hold +12.9 ps at FF, as at
the top of release 1.4, and the power 191.68 mW.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  rtl          6 of 6 items passed, 286 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dqe_top_eco2: run once with --record, and commit it
   SIGNOFF FAIL dqe_top_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The project's own checks on the same build passed at the ECO level: flat
timing with the four slices (setup +29.5 ps at SS, hold +12.7 ps at FF, as
with the top), the clock report (skew 17.3 ps at SS and 20.7 ps at FF, worst
slew at register file pins, buffers and gates 54.6, 43.3 and 39.3 ps at SS,
TT and FF), scan shift through all 43 chains with the used spare flip-flop
(27,294 flip-flops), the cell list and the spare list (10 used, 613 free,
ties included).

What failed on the way
----------------------

- With the spares taken in the order of the logic, the third NAND2 went to
  bit 33 from cluster 7, 35 um from its hold buffer, and ``result_rdata[33]``
  missed setup by 23.5 ps at SS. The read paths now take their spares first.
- With each held net's wire kept beside its special copy, the router's final
  check counted 698,640 cut shorts between the two copies. The wire is now
  set aside while the route runs.
- Clock wires held at their own width let new wires run beside them, and the
  arrivals moved by up to +1.14 ps at SS (259 pins over 0.5 ps). Held one
  pitch wider on the clock layers, they move by at most +0.24 ps. The route
  session then reports markers where the wider clock wires meet their
  neighbours, which is why only the check of the restored layout is judged.
- The tie nets of the spares are held against repair, and the first trial
  stopped on them. The patch lifts the hold on each tie net and spare for
  the moment of the change.

What was not checked
--------------------

The patch's nets are chosen by reading the netlist, not by a tool; sign-off's
equiv and rtl checks prove the result. The distance of each gate is to the
register at the end of its logic, not to the cells it drives.
