Runs
====

Each row is a run that decided something, with its record. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's
uncertainty, setup WNS and TNS of core_clk unless a clock is named, hold WNS
at SS and FF. Overflow is that of global routing; DRC counts are the
router's violations until a sign-off run gives the kit deck's. Area is the
standard-cell area, or the cell count where that is what the run gave.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - slice
     - synthesis
     - +4 (estimate)
     - 0
     -
     -
     -
     - 25,427 cells, 2,767 um2
     - synth/first_synthesis.rst
   * - first synthesis
     - top
     - synthesis
     - -42 (estimate)
     -
     -
     -
     -
     - 34,440 cells, 5,576 um2
     - synth/first_synthesis.rst
   * - first placement
     - slice
     - detailed placement
     - +63.8
     - 0
     - -10.2 (ideal clocks)
     -
     -
     - 60.1% utilization
     - flow/placement_timing.rst
   * - first placement
     - top
     - detailed placement
     - +21.3, ft_clk +32.4
     - 0
     - -6.4 (ideal clocks)
     -
     -
     - 34.9% utilization
     - flow/placement_timing.rst
   * - flow checks seen failing
     - slice
     - detailed placement
     -
     -
     -
     -
     -
     -
     - flow/flow_checks.rst
   * - first global route
     - top
     - global route
     -
     -
     -
     - 24,482
     -
     -
     - flow/top_global_route.rst
   * - first routing on M2 to M5
     - slice
     - detailed route
     -
     -
     -
     -
     - not closed
     -
     - flow/slice_route.rst, flow/slice_outline.rst
   * - final build
     - slice
     - GDS and views
     - +42.2
     - 0
     - +31.2, +14.2
     - none, 2,607 tracks over the adjusted capacity
     - 0 (router)
     - 34,472 cells, 3,431.2 um2
     - flow/clock_and_route.rst
   * - final build
     - top
     - GDS
     - +11.2, ft_clk +8.7
     - 0
     - +27.6, +13.0
     - none, 2,076 tracks over the adjusted capacity
     - 0 (router)
     - 88,708 cells, 10,789.9 um2
     - flow/clock_and_route.rst
   * - sign-off, layout, deck and timing groups
     - slice
     - all judged checks pass
     - +51.7
     - 0
     - +29.7, +14.0
     -
     - 0 (deck, 36 of 132 windows)
     -
     - flow/signoff_runs.rst
   * - sign-off, layout, deck and timing groups
     - top
     - all judged checks pass
     - +18.3, ft_clk +11.2
     - 0
     - +25.4, +12.4
     -
     - 0 (deck, 171 of 855 windows)
     -
     - flow/signoff_runs.rst
   * - mutants, first draw
     - top
     - function
     -
     -
     -
     -
     -
     - 23 of 30 caught
     - verification record in doc/verification.rst
   * - mutants, after the new tests
     - top, slice
     - function
     -
     -
     -
     -
     -
     - 29 of 30, 27 of 30 caught
     - verification record in doc/verification.rst

   * - whole sign-off, first make signoff from a clean checkout
     - slice, top
     - SIGNOFF FAIL at both: record (no rows yet); the top also ir, levels
     - +51.7; top +11.2
     - 0
     - +14.0; top +12.4 (FF)
     -
     - 0 (deck)
     -
     - signoff_whole.rst
   * - complete make signoff from a clean checkout of 96b4159
     - slice, top
     - slice PASS, top OPEN on ir; own checks fail on check-ir and the top's
       clock report
     - +51.7; top +26.2
     - 0
     - +14.0; top +12.7 (FF)
     -
     - 0 (deck)
     -
     - signoff_whole.rst
   * - whole sign-off, final
     - slice
     - SIGNOFF PASS
     - +51.7
     - 0
     - +29.7, +14.0
     -
     - 0 (deck, 36 of 132 windows)
     - 25,339 cells at synthesis
     - signoff_whole.rst
   * - whole sign-off, final
     - top
     - SIGNOFF OPEN on ir (8.9% VDD, 13.1% VSS)
     - +26.2
     - 0
     - +28.8, +12.7
     -
     - 0 (deck)
     - 34,440 cells at synthesis
     - signoff_whole.rst
   * - own checks of make signoff
     - slice, top
     - all pass but check-ir and the top's clock report
     - flat +7.9
     - 0
     - flat +28.9, +13.3
     -
     -
     -
     - flow/flat_timing.rst, flow/scan_shift.rst, flow/netlist_checks.rst
   * - power and drop with the register files at their Liberty power
     - slice
     - power 55.1 mW; drop 0.48% VDD, 0.70% VSS (copy of the limits without
       macro_mw, since the locked 0 mW stops both checks)
     -
     -
     -
     -
     -
     -
     - flow/top_ir_evidence.rst
   * - fetch turn of a waiting queue, RTL change
     - slice, top
     - function checks (design, bench, coverage, mutants) pass at both levels
     -
     -
     -
     -
     -
     - slice 28 of 30, top 29 of 30 mutants caught
     - rtl/fetch_fairness.rst
   * - own static drop analysis, standing in for sign-off's power and ir
     - slice and top
     - slice 0.53% VDD, 0.87% VSS (limit 1.0%); top 2.93% VDD, 2.38% VSS at
       the tag tables, 1.90% and 1.84% at the slices' landings (limit 1.5%)
     -
     -
     -
     -
     -
     -
     - flow/own_drop.rst
   * - mutants, tests tried on the three survivors
     - top, slice
     - function
     -
     -
     -
     -
     -
     - top 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20 caught
     - verification/mutants.rst
   * - core reset through a register stage, build A (top alone, on the
       slice views of the final build) and build B (both levels, slice reset
       budget 600 ps)
     - top; slice and top
     - final, scan shift and flat timing
     - top +15.5 (A), +25.0 (B); slice +29.9 (B); flat +19.6, +19.5; reset
       into the slices, flat, +523.1 (A), +428.5 (B)
     - 0
     - top +12.5 (A), +11.8 (B); slice +17.1 (B) (FF)
     -
     - 0 (router)
     -
     - flow/reset_pipeline.rst
   * - static drop of the top: slice pins in pieces, bump plan, tag table
       straps, no north halo
     - top
     - routed; drop 1.29% VDD, 1.36% VSS with the slices at 55.1 mW
       (power and ir alone)
     - +28.2 (flow)
     - 0
     - +12.3 (FF, flow)
     -
     - 0 (router)
     -
     - flow/top_ir_drop.rst
   * - top clock tree from the floorplan, trimmed on the routes, two builds
       of 67aaa7a
     - top
     - final stage, clock report and flat timing; core_clk skew 21.9 ps at
       SS, 20.2 ps at FF
     - +6.1; flat +3.6
     - 0
     - +30.0, +12.0 (FF); flat +12.0
     -
     - 0
     - 90,015 cells
     - flow/top_clock_tree.rst
   * - slice with OAI22 padding, after its repair round's route stalled
     - slice
     - final
     - +14.2
     - 0
     - +21.7, +12.5 (FF)
     -
     - 0
     - 30,734 cells
     - signoff_closure.rst
   * - closure build, whole sign-off with ``--record``
     - slice
     - sign-off
     - +33.9
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,439 um2
     - signoff_closure.rst
   * - closure build, whole sign-off with ``--record``
     - top
     - sign-off
     - +40.9
     - 0
     - +10.3 (FF)
     -
     - 0 (deck)
     - 11,186 um2
     - signoff_closure.rst
   * - two builds of the closure inputs
     - slice and top
     - final
     - flat +14.2
     - 0
     - flat +11.1 (FF)
     -
     - 0
     - same DEF and netlist
     - flow/repeat_builds.rst
   * - CI, steps side by side
     - both
     - CI suite
     -
     -
     -
     -
     -
     - 12.6 min
     - ci/ci_time.rst
   * - top grid, second M8 straps and end-column bumps
     - top
     - final, own drop analysis
     - +28.0
     - 0
     - +11.5 (FF)
     -
     - 0
     - drop 1.347% VDD, 1.354% VSS
     - flow/top_drop_ends.rst
   * - slice tree trims, gates moved up and leaves padded
     - slice
     - final
     - +10.6
     - 0
     - +12.5 (FF)
     -
     - 0
     - skew 27.6 ps SS, 23.3 ps FF
     - flow/slice_clock_tree.rst
   * - first clean build of the session, ``f0dd73d``, whole sign-off
     - slice
     - sign-off, FAIL (electrical)
     - +30.0
     - 0
     - +7.7 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - first clean build of the session, ``f0dd73d``, whole sign-off
     - top
     - sign-off, FAIL (clocks)
     - +50.6
     - 0
     - +12.3 (FF)
     -
     - 0 (deck)
     - 10,995 um2
     - signoff_release.rst
   * - top tree, own buffer for a far flip-flop, on the top of ``f0dd73d``
     - top
     - final
     - +22.0
     - 0
     - +12.6 (FF)
     -
     - 0
     - clock pin slew 38.7 ps TT
     - flow/top_clock_slew.rst
   * - release build, ``ab3406a``, whole sign-off with ``--record``
     - slice
     - sign-off, OPEN (power, ir)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release build, ``ab3406a``, whole sign-off with ``--record``
     - top
     - sign-off, OPEN (power, ir, levels)
     - +42.2
     - 0
     - +11.5 (FF)
     -
     - 0 (deck)
     - 11,083 um2
     - signoff_release.rst
   * - CI, clean clone of ``f0dd73d``
     - both
     - CI suite
     -
     -
     -
     -
     -
     - 10.8 min
     - ci/ci_time.rst
   * - release 1.0, ``ff9d1ce``, release bars
     - slice
     - sign-off, FAIL (power, ir)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.0, ``ff9d1ce``, release bars
     - top
     - sign-off, FAIL (power, ir, levels)
     - +42.2
     - 0
     - +11.5 (FF)
     -
     - 0 (deck)
     - 11,083 um2
     - signoff_release.rst
   * - release 1.1 build, clean make signoff of ``40ba1ac``, corrected limits
     - slice
     - sign-off, PASS (27 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.1 build, clean make signoff of ``40ba1ac``, corrected limits
     - top
     - sign-off, PASS (28 passed)
     - +42.2
     - 0
     - +11.5 (FF)
     -
     - 0 (deck)
     - 11,083 um2
     - signoff_release.rst
   * - release 1.1, ``dc48a98``, release bars
     - slice
     - sign-off, PASS (28 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.1, ``dc48a98``, release bars
     - top
     - sign-off, PASS (29 passed)
     - +42.2
     - 0
     - +11.5 (FF)
     -
     - 0 (deck)
     - 11,083 um2
     - signoff_release.rst
   * - area recovery, global route trials from the release build's scan flop swap
     - top
     - global route
     - +25.1 (taken), +40.2
     - 0
     - +10.0, +10.1 (FF)
     - 1,751 and 1,286 tracks
     -
     - 53,605 and 53,656 cells
     - flow/top_area_recovery.rst
   * - release 1.2 build, clean make signoff of ``f3c83e1``
     - slice
     - sign-off, PASS (27 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.2 build, clean make signoff of ``f3c83e1``
     - top
     - sign-off, PASS (28 passed)
     - +58.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 8,101 um2, 48,547 cells
     - signoff_release.rst
   * - release 1.2, ``6f8f67e``, release bars
     - slice
     - sign-off, PASS (28 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.2, ``6f8f67e``, release bars
     - top
     - sign-off, PASS (29 passed)
     - +58.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 8,101 um2, 48,547 cells
     - signoff_release.rst
   * - ECO without repair, trial
     - ECO level
     - ECO stage
     - -519.3
     - -10,417
     - +12.5 (FF)
     -
     - 0 (router)
     - 51 cells added, 11 removed
     - flow/eco_error_record.rst
   * - ECO with repair, trial
     - ECO level
     - sign-off, FAIL on the testbench of release 1.2 (26 passed)
     - +50.8
     - 0
     - +11.4 (FF)
     -
     - 0 (deck)
     - 66 cells added, 11 removed
     - flow/eco_error_record.rst
   * - release 1.3 build, clean make signoff of ``4061006``
     - slice
     - sign-off, PASS (27 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.3 build, clean make signoff of ``4061006``
     - top
     - sign-off, PASS (28 passed)
     - +58.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 8,101 um2, 48,547 cells
     - signoff_release.rst
   * - release 1.3 build, clean make signoff of ``4061006``
     - ECO level
     - sign-off, PASS (29 passed)
     - +50.8
     - 0
     - +11.4 (FF)
     -
     - 0 (deck)
     - 8,105 um2, 48,602 cells
     - signoff_release.rst
   * - release 1.3, ``ddfce9f``, release bars
     - slice
     - sign-off, PASS (29 passed)
     - +30.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 3,471 um2
     - signoff_release.rst
   * - release 1.3, ``ddfce9f``, release bars
     - top
     - sign-off, PASS (30 passed)
     - +58.0
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 8,101 um2, 48,547 cells
     - signoff_release.rst
   * - release 1.3, ``ddfce9f``, release bars
     - ECO level
     - sign-off, PASS (31 passed)
     - +50.8
     - 0
     - +11.4 (FF)
     -
     - 0 (deck)
     - 8,105 um2, 48,602 cells
     - signoff_release.rst
   * - revision B slice trial, first gated tree, leaves of clock gates alone
     - slice
     - clock tree
     - +33.9 (-53.7 before repair)
     - 0
     - +22.0, +10.2
     -
     -
     - 3,362.0 um2, 16 of 20 gated pins over 5 ps early
     - flow/revision_b.rst
   * - revision B slice trial, gated tree on flip-flop leaves, padded
     - slice
     - clock tree
     - +44.0
     - 0
     - +23.2, +9.8
     -
     -
     - 3,375.4 um2, gated pins -8.8 to +9.1 ps
     - flow/revision_b.rst
   * - revision B slice trial, routed with the repair of release 1.3
     - slice
     - final
     - -5.7
     - -5.7
     - +29.3, +13.6
     - none, 2,346 tracks over the adjusted capacity
     - 0 (router)
     - 3,482.3 um2, clock pin slew 121.0 ps
     - flow/revision_b.rst
   * - revision B slice trial, repair with budgets re-read and slow clock pins mended each round
     - slice
     - views, sign-off electrical and slack pass
     - +10.2
     - 0
     - +29.3, +10.7
     - none, 2,346 tracks over the adjusted capacity
     - 0 (router)
     - 3,545.4 um2, skew 68.0 ps (scratch)
     - flow/revision_b.rst
   * - revision B slice trial, spares in the pin strips, gates tapped up the tree
     - slice
     - final, clock report
     - +13.6
     - 0
     - +22.6, +13.9
     -
     - 0 (router)
     - skew 69.3 ps, gate clock edges up to 109.0 ps at SS
     - flow/revision_b.rst
   * - revision B slice trial, gates on the tree, trims within 60 ps
     - slice
     - final, clock report
     - +29.2
     - 0
     - +32.5, +14.1
     -
     - 0 (router)
     - skew 31.0 ps at SS
     - flow/revision_b.rst
   * - revision B slice trial, trims within 72 ps (``713bad8``)
     - slice
     - final, clock report
     - +29.5
     - 0
     - +28.1, +12.7
     -
     - 0 (router)
     - skew 24.8 ps at SS, the release build's final DEF
     - flow/revision_b.rst
   * - release 1.4 build, clean make signoff of ``713bad8``
     - slice
     - sign-off, PASS (27 passed)
     - +48.4
     - 0
     - +12.6 (FF)
     -
     - 0 (deck)
     - 3,493 um2, 31,810 cells, 40.81 mW
     - signoff_release.rst
   * - release 1.4 build, clean make signoff of ``713bad8``
     - top
     - sign-off, PASS (28 passed)
     - +74.6
     - 0
     - +12.9 (FF)
     -
     - 0 (deck)
     - 8,170 um2, 51,265 cells, block 191.68 mW
     - signoff_release.rst
   * - metal revision B1, first patch trial (``812d119``)
     - ``dqe_top_eco2``
     - ECO route
     - -23.5
     - -23.5
     - +32.4, +13.3
     -
     - 0 (router)
     - bit 33's NAND2 from cluster 7, 35 um from its hold buffer
     - flow/revision_b1.rst
   * - metal revision B1, read paths first (``e850a36``)
     - ``dqe_top_eco2``
     - ECO route, clock arrivals
     - +64.5
     - 0
     - +32.4, +13.3
     -
     - 0 (router)
     - 26 nets rerouted, arrivals within +0.24 ps
     - flow/revision_b1.rst
   * - metal revision B1, whole sign-off of the trial (``1b56fa5``)
     - ``dqe_top_eco2``
     - sign-off, 30 passed, record failing (no row yet)
     - +76.3
     - 0
     - +12.9 (FF)
     -
     - 0 (deck)
     - frozen: 0 cells added, removed, resized or moved, 26 nets rerouted
     - flow/revision_b1.rst
   * - release 1.5 build, clean make signoff of ``1ead0af``
     - slice, top
     - sign-off, PASS (27, 28 passed)
     - +48.4, +74.6
     - 0
     - +12.6, +12.9 (FF)
     -
     - 0 (deck)
     - final DEFs equal to release 1.4's
     - signoff_release.rst
   * - release 1.5 build, clean make signoff of ``1ead0af``
     - ``dqe_top_eco2``
     - sign-off, PASS (29 passed)
     - +76.3
     - 0
     - +12.9 (FF)
     -
     - 0 (deck)
     - 10 spares used, 26 nets rerouted, block 191.68 mW
     - signoff_release.rst
   * - revision C, slice flow, first build (``1d8aa21``)
     - slice
     - flow ECO stage, stopped after 8 rounds
     - +27.4
     - 0
     - +13.0 (FF)
     -
     - 0 (router)
     - 3 slew misses on two buffer nets with 200 um detours
     - flow/revision_c.rst
   * - revision C, slice flow, slow nets routed again (``cef60fb``)
     - slice
     - final
     - +49.6
     - 0
     - +13.0 (FF)
     -
     - 0 (router)
     - 25,349 cells at synthesis
     - flow/revision_c.rst
   * - revision C, top flow (``b1c9e9d`` to ``1dee5e3``, same final DEF)
     - top
     - final
     - +32.9
     - 0
     - +12.6 (FF)
     -
     - 0 (router)
     - 42,948 cells at synthesis, revision 2 of the record in the RTL
     - flow/revision_c.rst
   * - first release 1.6 build, clean make signoff of ``82fdf2b``
     - slice
     - sign-off, PASS (28 passed)
     - +56.9
     - 0
     - +12.8 (FF)
     -
     - 0 (deck)
     - slice 41.09 mW, 32,072 placed cells
     - signoff_release.rst
   * - first release 1.6 build, clean make signoff of ``82fdf2b``
     - top
     - sign-off, FAIL (28 passed, levels failed)
     - +43.5
     - 0
     - +12.3 (FF)
     -
     - 0 (deck)
     - slices drawn at 0 mW, so power and drop not the block's
     - signoff_release.rst
   * - first release 1.6 build, ``dqe_top_eco2``
     - ``dqe_top_eco2``
     - sign-off, FAIL (frozen in error: start is the final layout)
     - +43.5
     - 0
     - +12.3 (FF)
     -
     - 0 (deck)
     - a copy of the top's layout
     - signoff_release.rst
   * - revision C, top flow with revision 1 of the record (``ea87cb1``)
     - top
     - final
     - +25.1
     - 0
     - +12.6 (FF)
     -
     - 0 (router)
     - 42,768 cells at synthesis
     - flow/revision_c.rst
   * - metal revision C1, first patch trial
     - ``dqe_top_eco2``
     - frozen and equiv only, frozen failed (M7, V6 of ``net9291``)
     - +29.2
     - 0
     - +12.6 (FF)
     -
     - 0 (router)
     - 10 spares, 31 nets rerouted
     - flow/revision_c.rst
   * - metal revision C1, second patch trial (``4519626``)
     - ``dqe_top_eco2``
     - frozen and equiv passed, then 11 more checks alone
     - +29.2
     - 0
     - +12.6 (FF)
     -
     - 0 (router)
     - 10 spares, 29 nets rerouted
     - flow/revision_c.rst
   * - release 1.6 build, clean make signoff of ``4519626``
     - slice
     - sign-off, PASS (28 passed)
     - +56.9
     - 0
     - +12.8 (FF)
     -
     - 0 (deck)
     - slice 41.09 mW, 32,072 placed cells
     - signoff_release.rst
   * - release 1.6 build, clean make signoff of ``4519626``
     - top
     - sign-off, PASS (29 passed)
     - +33.4
     - 0
     - +12.5 (FF)
     -
     - 0 (deck)
     - 194.74 mW, 62,894 placed cells
     - signoff_release.rst
   * - release 1.6 build, clean make signoff of ``4519626``
     - ``dqe_top_eco2``
     - sign-off, PASS (30 passed)
     - +33.4
     - 0
     - +12.5 (FF)
     -
     - 0 (deck)
     - 194.74 mW, 29 nets rerouted
     - signoff_release.rst
   * - release 1.7 build, clean make signoff of ``6fe3905``
     - ``dqe_top_eco2``
     - sign-off, PASS (30 passed)
     - +41.2
     - 0
     - +12.1 (FF)
     -
     - 0 (deck)
     - 194.00 mW, 28 nets rerouted
     - signoff_release.rst
   * - release 1.8 RTL, slice layout trial
     - slice
     - global route, failed
     - +49.9 (placed)
     - 0
     -
     - 39% of the die over capacity, up to 227%
     -
     - 3,269.9 um2, 31,041 cells at synthesis
     - flow/release_1_8_port_rule.rst
   * - release 1.8 RTL, clean checkout of ``f75189a`` and seven trials of the
       flow's settings
     - slice
     - global route, failed; routed in three trials
     - -257.8 to -214.8 after repair in the routed trials
     - -75,038.6 to -32,172.2
     -
     - 39% of the die over capacity, up to 227%; 31% to 34% in the routed
       trials
     -
     - 3,159.6 um2, 29,313 cells at synthesis of high effort
     - flow/release_1_8_port_rule.rst
   * - smaller credit arbiter, six trials of effort and pins to global
       route
     - slice
     - global route; routed in two trials
     - -90.7 after repair in the trial of maximum effort
     - -17,159.3
     -
     - 23% to 41% of the die over capacity, up to 138% to 277%
     -
     - 27,710 to 29,510 cells at synthesis
     - flow/release_1_8_port_rule.rst
   * - revision E, smaller arbiter at high effort, trial build
     - slice
     - final
     - +25.2
     - 0
     - +28.4 SS, +11.2 FF
     - 25% of the die over capacity, up to 133%, no edge short
     - 0 (router)
     - 27,981 cells at synthesis
     - flow/release_1_8_port_rule.rst
   * - revision E, trial build
     - top
     - final
     - +27.3
     - 0
     - +32.2 SS, +12.7 FF
     -
     - 0 (router)
     -
     - flow/release_1_8_port_rule.rst
   * - metal revision E1, trial build
     - ``dqe_top_eco2``
     - final
     - +27.3
     - 0
     - +12.7 FF
     -
     - 0 (router)
     - 10 spares, 30 nets routed again
     - flow/release_1_8_port_rule.rst
   * - release build of release 1.8, ``make signoff`` at ``8c65dae``
     - all three
     - whole sign-off; PASS at the slice and the top, FAIL at
       ``dqe_top_eco2`` on its goal of nets rerouted (30 against 28); PASS
       in its second run on the goal of 30
     - +35.5 slice, +43.2 top, +42.7 ``dqe_top_eco2``
     - 0
     - +9.5 slice, +12.3 top levels, at FF
     -
     - 0 (deck)
     - 27,971 and 42,768 cells at synthesis
     - signoff_release.rst

The sign-off runs on earlier builds with the layout, deck and timing groups
alone are in ``flow/signoff_runs.rst`` and ``signoff.rst``. ``signoff.csv``
holds the figures that the whole runs with ``--record`` wrote, against
which the record check compares later runs; its rows for the three levels
are those of the release build of 1.8 (``8c65dae``), ``dqe_top_eco2``'s
from its second run, on the goal of 30 nets, and those of
``dqe_top_eco1`` come from release 1.3's build (``4061006``).
``signoff/pending`` is empty.

``release/`` holds excerpts of the timing, IR drop and cell reports of the
build that it names, written by ``make release-excerpts`` from those of
``make reports``.

Release 1.0 is commit ``ff9d1ce``, on the layouts of the release build (a
clean ``make signoff`` of ``ab3406a``). Its release bars failed at both
levels on power and ir, which stopped on the macro power of 0 mW that the
locked limits of that time set, and on the top's levels check (run record
Release sign-off runs). Release 1.1 is commit ``dc48a98``, on the same
layouts rebuilt by a clean ``make signoff`` of ``40ba1ac`` under the
corrected limits, with SIGNOFF PASS at both levels in the whole runs and
in the release bars. Release 1.2 is commit ``6f8f67e``, a clean ``make
signoff`` of ``f3c83e1`` with the top's area recovered, with SIGNOFF PASS
at both levels in the whole runs and in the release bars (run record Area
recovery of the top).

RTL freeze
----------

The RTL was frozen at commit ``f33790d``. It has changed three times since,
each for a reason stated in its commit. In ``f6cae09`` a waiting fetch keeps
its turn, after the directed run ``fetch_wait`` failed on the frozen RTL (run
record Fetch turn of a waiting queue). In ``4a06d0e`` the core reset passes a
register stage in the top near each slice, since the unregistered reset was
the top's tightest path. In ``ddda9f9`` the AXI read manager takes its reset
from the pin again, so that ``m_axi_arvalid`` is low from the first edge of a
reset (run record Core reset through a register stage). The closure build
and its whole sign-off runs are on this RTL. A further RTL change needs a
reason from a report, a review or a failing test, stated in its commit.

The die outline (440.208 x 180.630 um, 79,514.77 um2) and the slice outline
(100.224 x 111.240 um) are derived in the Design specification, section
Outlines.
