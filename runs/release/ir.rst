Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``6fe3905`` and its sign-off
runs. It is regenerated from each build, never edited by hand.

The drop is that of sign-off's ir check of each level, at the power of its power check. The
slice is fed over its pins, the top at the feed points of its configuration, and each register
file and each slice draws its power at a single node.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - worst (mV)
     - worst (%)
     - place (um)
     - standard cells (mV)
     - power (mW)
     - limit (%)
     - verdict
   * - ``dqe_slice``
     - VDD
     - 2.30
     - 0.33
     - ``clkbuf_leaf_61_core_clk`` (36.234, 29.430)
     - 2.30 (0.33%)
     - 40.8
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 2.28
     - 0.33
     - ``u_context_address.u_macro`` (42.466, 19.344)
     - 2.08 (0.30%)
     - 40.8
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 7.09
     - 1.01
     - ``rebuffer12020`` (112.617, 124.470)
     - 7.09 (1.01%)
     - 194.0
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 6.43
     - 0.92
     - ``_61704_`` (103.842, 118.260)
     - 6.43 (0.92%)
     - 194.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VDD
     - 7.09
     - 1.01
     - ``rebuffer12020`` (112.617, 124.470)
     - 7.09 (1.01%)
     - 194.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VSS
     - 6.43
     - 0.92
     - ``_61704_`` (103.842, 118.260)
     - 6.43 (0.92%)
     - 194.0
     - 1.5
     - PASS
   * - slice and ``dqe_top`` added
     - VDD
     -
     - 1.34
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top`` added
     - VSS
     -
     - 1.24
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VDD
     -
     - 1.34
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VSS
     -
     - 1.24
     -
     -
     -
     - 2.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice is worse.
