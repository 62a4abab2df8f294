Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``8c65dae`` and its sign-off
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
     - 2.83
     - 0.40
     - ``clkbuf_leaf_39_core_clk`` (13.716, 4.590)
     - 2.83 (0.40%)
     - 41.3
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 2.97
     - 0.42
     - ``clkbuf_leaf_6_core_clk`` (80.784, 82.620)
     - 2.97 (0.42%)
     - 41.3
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 6.18
     - 0.88
     - ``input14089`` (2.376, 38.070)
     - 6.18 (0.88%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 6.29
     - 0.90
     - ``_61668_`` (103.842, 108.540)
     - 6.29 (0.90%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VDD
     - 6.18
     - 0.88
     - ``input14089`` (2.376, 38.070)
     - 6.18 (0.88%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VSS
     - 6.29
     - 0.90
     - ``_61668_`` (103.842, 108.540)
     - 6.29 (0.90%)
     - 195.0
     - 1.5
     - PASS
   * - slice and ``dqe_top`` added
     - VDD
     -
     - 1.29
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top`` added
     - VSS
     -
     - 1.32
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VDD
     -
     - 1.29
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VSS
     -
     - 1.32
     -
     -
     -
     - 2.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice is worse.
