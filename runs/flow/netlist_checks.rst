Cell list, Vt and drop checks of the built levels
=================================================

Four checks of ``scripts/checks.mk`` judge the built levels where the
sign-off command does not: no excluded cell in any netlist or layout, the
SLVT share of each level, the static drop of the slice and the top added per
rail, and the top's drop analysis fed at the grid's feed points. They read
what ``make signoff-build`` and the sign-off runs write and start no build
themselves, so a missing input fails the check.

.. list-table::
   :header-rows: 1

   * - target
     - judges
     - limit
   * - ``check-cells-all``
     - every netlist and the placed and final DEF of each level against
       ``build/cells/excluded.txt``
     - no instance
   * - ``check-vt``
     - cells per Vt in each level's final netlist
     - SLVT at most 32% of a level's cells
   * - ``check-ir``
     - the slice's drop plus the top's, from each level's ``report.json``
     - 2.5% per rail
   * - ``check-feeds``
     - ``[power]`` sources of ``signoff/dqe_top.toml`` against
       ``build/flow/dqe_top/feed_points.txt``
     - the same points

Each has a ``-bad`` target that runs it on the broken inputs under
``tests/cases/vt``, ``tests/cases/ir`` and ``tests/cases/feeds`` and passes
only if the check fails there with the expected message.

Cell list
---------

The placed netlists are not written by the sign-off build, so the placed DEF
of each level (``3_3_detail_place.def``) stands for them. The final DEF is
read too, because it also holds the fill cells and whatever was added after
the final netlist was written. A DEF is read only if the number of
components found equals its ``COMPONENTS`` count. On the final build:

.. code-block:: text

   check-cells-all: dqe_slice: PASS, 0 excluded instances in 5 files (instances: synth.v 25349, 3_3_detail_place.def 32144, final.v 34482, final.def 160694, dqe_slice.v 34482)
   check-cells-all: dqe_top: PASS, 0 excluded instances in 4 files (instances: synth.v 34446, 3_3_detail_place.def 57511, final.v 88714, final.def 745052)

``check-cells-all-bad`` reads the existing bad netlist, a DEF that holds a
majority cell and a DEF cut one component short:

.. code-block:: text

   check_cells: excluded cell AOI31xp67_ASAP7_75t_R in instance u_aoi (and-or-invert on Y with 3 nmos and 2 pmos in series)
   check_cells: excluded cell FAx1_ASAP7_75t_R in instance u_adder (majority on CON; full adder)
   check_cells: excluded cell MAJx2_ASAP7_75t_SL in instance \u_majority (majority on Y)
   read 2 of 3 components
   check-cells-all: bad: FAIL, 3 excluded instances in 3 files (instances: bad_netlist.v 4, excluded_cells.def 5, short_components.def unread)

Vt
--

The Vt of a cell is read from its name (``_R``, ``_L`` and ``_SL``). A name
that is neither an ASAP7 cell of these three nor a macro of the level fails
the check. Macros (the register files, and at the top the four slices) are
not counted. Fill cells are not in the final netlist. Taps and tie cells are
counted in the share of all standard cells and left out of the share of
logic cells, and the larger share is judged.

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
     - taps and tie cells
     - SLVT of all cells
     - SLVT of logic cells
   * - slice
     - 25,951
     - 6,279
     - 2,242
     - 4,333
     - 6.50%
     - 7.44%
   * - top
     - 64,784
     - 10,651
     - 13,273
     - 5,623
     - 14.96%
     - 15.98%

``check-vt-bad`` reads a netlist whose share is 30% with its two taps and
37.5% without them, and one with a cell of another library:

.. code-block:: text

   check_vt: over_limit: RVT 5, LVT 2, SLVT 3 of 10 standard cells (2 physical-only), SLVT 30.00% of all and 37.50% of logic cells, limit 32%: FAIL
   check_vt: unrecognised cell sky130_fd_sc_hd__inv_2 (1 instances)
   check_vt: unknown_cell: FAIL

Static drop
-----------

``check-ir`` takes each rail's drop from the items ``drop/VDD`` and
``drop/VSS`` of the ir check, compares the worse of the two with the
report's ``ir_drop_pct`` figure, and fails on a missing report, rail or
figure, on an unparsed item, on two reports of the same level, and on a
report whose built inputs (layout, netlist) have changed since its run.

The figures below come from runs of the power and ir groups alone, since no
whole sign-off run of the final build was at hand:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --only power,ir -j 2 --out build/checks/signoff_slice
   signoff run signoff/dqe_top.toml --only power,ir -j 2 --out build/checks/signoff_top

.. list-table::
   :header-rows: 1

   * - rail
     - slice
     - top
     - sum
     - limit
   * - VDD
     - 0.625% (4.37 mV)
     - 9.616% (67.3 mV)
     - 10.241%
     - 2.5%
   * - VSS
     - 0.702% (4.91 mV)
     - 5.733% (40.1 mV)
     - 6.435%
     - 2.5%

The slice keeps within its own 1.0%. The top misses its 1.5% by far, and
``check-ir`` fails on both rails:

.. code-block:: text

   fail drop/VDD: 9.6163 % (at most 1.5), 67.3 mV at u_axi_read_manager.u_tag_table0.u_macro (212.242, 21.36)
   fail drop/VSS: 5.7334 % (at most 1.5), 40.1 mV at u_axi_read_manager.u_tag_table1.u_macro (229.522, 20.976)

The worst drops lie in the south band, around the two tag table macros
(x = 200 to 240 um) and in the channel between slices 1 and 2 above them.
On VDD, 38,077 of the top's 88,714 cells (fill left out) see more than
1.5% (10.5 mV), and a tenth see more than 33 mV. The top's grid or its
feed pitch must change before this check can pass.

Note that the top's run gave the four slices no current at all (0 W each in
its ``power/instances.tsv``), although they draw 85.1 mW each in the slice's
own run and that current flows through the top's grid. Naming the slice's
report as the macro's ``report`` did not change this, perhaps because that
run was a partial one. A second run of the top on a copy of its configuration
in ``build/checks``, with ``macro_mw`` of ``dqe_slice`` set to the slice's
85.094 mW, gave the top's drop with the slices counted:

.. list-table::
   :header-rows: 1

   * - rail
     - slice
     - top, slices at 85.1 mW
     - sum
     - limit
   * - VDD
     - 0.625% (4.37 mV)
     - 22.301% (156 mV)
     - 22.926%
     - 2.5%
   * - VSS
     - 0.702% (4.91 mV)
     - 20.913% (146 mV)
     - 21.615%
     - 2.5%

.. code-block:: text

   fail drop/VDD: 22.301 % (at most 1.5), 156 mV at u_slice3 (387.567, 95.844)
   fail drop/VSS: 20.913 % (at most 1.5), 146 mV at u_slice3 (391.409, 95.844)

The top's total was 381.6 mW in that run, against 41.2 mW without the
slices, so the top's grid carries about nine times the current that its own
sign-off run puts on it.

``check-ir-bad`` reads report fragments whose VSS drops add to 2.6%, and a
top report without a VSS item:

.. code-block:: text

   check_ir: VDD: 0.900% + 1.400% = 2.300% (16.10 mV), limit 2.5%: PASS
   check_ir: VSS: 1.000% + 1.600% = 2.600% (18.20 mV), limit 2.5%: FAIL
   check_ir: dqe_top: tests/cases/ir/top_no_vss.json has no ir_drop_pct of VSS (ir check fail)

Feed points
-----------

The 80 feed points that the top's grid stage writes (40 on each net) are all
in ``signoff/dqe_top.toml``, and no other point is:

.. code-block:: text

   check_feeds: PASS, signoff/dqe_top.toml feeds the 80 points of build/flow/dqe_top/feed_points.txt (VDD 40, VSS 40)

``check-feeds-bad`` moves one VDD point off its strap and leaves one VSS
point out:

.. code-block:: text

   check_feeds: VDD M9 61.560 23.751 written by the grid stage, missing from the sources
   check_feeds: VSS M9 50.760 66.951 written by the grid stage, missing from the sources
   check_feeds: VDD M9 61.650 23.751 in the sources, not written by the grid stage
   check_feeds: FAIL, 3 differences between tests/cases/feeds/bad_sources.toml (7 sources) and tests/cases/feeds/feed_points.txt (VDD 4, VSS 4)

Not checked
-----------

The placed netlists themselves are not read, only the placed DEFs, and the
slice's ``3_3_detail_place.v`` in the final build is older than its placement.
``check-ir`` needs both levels' ``build/signoff/NAME/report.json`` of a whole
sign-off run, which did not exist at the time of this record. Whether the
top's whole run counts the slices' power once the slice's own run has passed
was not tried. The drop
figures are estimates, since every register file counts at its Liberty power
(about 5.0 mW) plus the 3 mW of ``macro_mw``.

Final build
-----------

On the final build, with the top's denser M8 and M9 grid and the whole
sign-off runs of both levels, the whole top run counted each slice at the
85.1 mW of its own run. ``make signoff-scripts`` then gave:

.. code-block:: text

   check_ir: VDD: 0.625% + 8.947% = 9.572% (66.97 mV), limit 2.5%: FAIL
   check_ir: VSS: 0.702% + 13.105% = 13.807% (96.61 mV), limit 2.5%: FAIL

``check-cells-all``, ``check-vt`` (slice 6.5%, top 15.1% SLVT) and
``check-feeds`` (320 points) pass. The drop is discussed in the run record
Whole sign-off runs.
