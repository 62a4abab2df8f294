Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``1ead0af`` and its sign-off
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
     - 2.51
     - 0.36
     - ``clkbuf_leaf_87_core_clk`` (65.502, 17.550)
     - 2.51 (0.36%)
     - 40.8
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 2.28
     - 0.33
     - ``u_context_address.u_macro`` (42.466, 19.344)
     - 1.65 (0.23%)
     - 40.8
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 7.87
     - 1.12
     - ``input13092`` (2.403, 38.610)
     - 7.87 (1.12%)
     - 192.0
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 5.99
     - 0.85
     - ``_49760_`` (103.842, 96.660)
     - 5.99 (0.85%)
     - 192.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VDD
     - 7.87
     - 1.12
     - ``input13092`` (2.403, 38.610)
     - 7.87 (1.12%)
     - 192.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VSS
     - 5.99
     - 0.85
     - ``_49760_`` (103.842, 96.660)
     - 5.99 (0.85%)
     - 192.0
     - 1.5
     - PASS
   * - slice and ``dqe_top`` added
     - VDD
     -
     - 1.48
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top`` added
     - VSS
     -
     - 1.18
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VDD
     -
     - 1.48
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VSS
     -
     - 1.18
     -
     -
     -
     - 2.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice is worse.
