Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``4519626`` and its sign-off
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
     - 2.12
     - 0.30
     - ``clock_trim9251`` (13.662, 38.070)
     - 2.12 (0.30%)
     - 41.1
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 2.28
     - 0.33
     - ``u_context_address.u_macro`` (42.466, 19.344)
     - 2.21 (0.32%)
     - 41.1
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 7.46
     - 1.07
     - ``clkmacro23937`` (217.998, 35.910)
     - 7.46 (1.07%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 5.73
     - 0.82
     - ``_61678_`` (103.842, 107.460)
     - 5.73 (0.82%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VDD
     - 7.46
     - 1.07
     - ``clkmacro23937`` (217.998, 35.910)
     - 7.46 (1.07%)
     - 195.0
     - 1.5
     - PASS
   * - ``dqe_top_eco2``
     - VSS
     - 5.73
     - 0.82
     - ``_61678_`` (103.842, 107.460)
     - 5.73 (0.82%)
     - 195.0
     - 1.5
     - PASS
   * - slice and ``dqe_top`` added
     - VDD
     -
     - 1.37
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top`` added
     - VSS
     -
     - 1.15
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VDD
     -
     - 1.37
     -
     -
     -
     - 2.5
     - PASS
   * - slice and ``dqe_top_eco2`` added
     - VSS
     -
     - 1.15
     -
     -
     -
     - 2.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice is worse.
