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

The sign-off runs on the final build, with the placement, macros, grid,
routing, antenna, LVS, slack, clocks, electrical and DRC checks, are recorded
in ``flow/signoff_runs.rst``, and an earlier run of the slice in
``signoff.rst``. Both final runs end PARTIAL because the other groups were
left out. No whole sign-off run of either level (testbench, equivalence,
power and static IR drop and the rest) is on record, so neither level has a
sign-off verdict yet.
