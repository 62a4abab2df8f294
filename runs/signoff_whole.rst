Whole sign-off runs
===================

First complete make signoff
---------------------------

``make signoff`` was run on a clean checkout of commit ``cdaa7a0`` with an
empty build folder. Before its sign-off step began, the checkout was moved to
``568c409``, which only adds the top's feed points to its sign-off
configuration, so the build's inputs are those of ``cdaa7a0``. The build
rebuilt every level from the RTL: synthesis, the slice to GDS and views, and
the top to GDS, in 6 minutes on four threads. Its final DEFs are byte for
byte those of the working build. The whole run took 1 h 08 min 48 s of wall
time, most of it in the two sign-off runs (slice 17 minutes, top 45 minutes
beside other work).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed
   * - ``dqe_slice``
     - SIGNOFF FAIL, 26 passed
     - record: ``runs/signoff.csv`` had no row for the slice yet
   * - ``dqe_top``
     - SIGNOFF FAIL, 26 passed
     - ir (22.3% on VDD, 20.9% on VSS, limit 1.5%), levels (the slice's run
       said FAIL), record (no row)

Every other check passed at both levels, in func and shift, at SS, TT and
FF: bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and the
top's goals. The project's own checks were not yet part of ``make signoff``
then. They were added in ``14dee99`` and run with ``make signoff-scripts``
on the working build, which is identical: all passed but ``clock-report``
(the top's core_clk skew) and ``check-ir`` (no reports yet).

Static IR drop of the top
-------------------------

The top's drop was far over its share. Its grid had M8 and M9 straps of
1.6 um at 21.6 um a net, fed on every second M9 strap. Sign-off reads M8 and
M9 at 0.401 ohm a square, and with the slices counted at their own runs'
85.1 mW each the top draws 382 mW. The runs below were made on copies of
the top, each with ``signoff run ... --only power,ir`` and the slices'
power given as ``macro_mw`` (a run with ``--only`` counts the slices at
0 W).

.. list-table::
   :header-rows: 1

   * - top grid
     - feed points a net
     - VDD
     - VSS
     - setup at SS
   * - M8, M9 at 21.6 um a net (first run)
     - 40
     - 22.3%
     - 20.9%
     - met
   * - M8, M9 at 10.8 um a net, every strap fed every 21.6 um
     - 320
     - 8.1%
     - 11.8%
     - met
   * - M8, M9 at 10.8 um a net, every strap fed every 43.2 um (kept)
     - 160
     - 8.9%
     - 13.1%
     - met
   * - as kept, M6 0.576 um and M7 0.864 um wide
     - 160
     - 6.3%
     - 10.0%
     - -194.9 ps
   * - as kept, M6 and M7 0.864 um wide
     - 160
     - 6.8%
     - 9.7%
     - -55.7 ps
   * - as kept, slices at 0 W
     - 160
     - 3.8%
     - 3.6%
     - met

The denser M8 and M9 grid was kept. Twice as many feed points changed little,
and wider M6 and M7 straps broke the top's timing for a quarter less drop.
In every run with the slices' power the worst drop is reported at the centre
of a slice (``u_slice0 (51.903, 95.844)``, ``u_slice3 (391.409, 95.844)``),
and the largest currents in the grid flow through the M6 to M7 vias of the
one M6 strap at that height across the whole die. This indicates that the
analysis draws each slice's 121 mA at a single node rather than over the
slice's M5 supply pins, so the figure would be mostly that convergence. This
was inferred from the reports and not confirmed in the analysis itself. The top's own
cells read 0.4% (VDD) and 0.6% (VSS) on average in the kept grid, but up to
3.4% and 4.6% in the channels beside the slices. With the slices at 0 W the
worst drop is 3.8% at the tag tables, which are drawn at single nodes too.

The register files count at 7.8 mW each: their Liberty's clock energy gives
about 4.8 mW at 900 MHz, and the limits add 3 mW to each instance. The
requirement takes 3 mW a macro, so the slices' power in these runs is about
twice what it asks for. No own analysis with the slices' current spread over
their pins was made, so the drop that the requirement defines is not known.
Both items stand in ``signoff/pending``.
