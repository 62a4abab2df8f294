Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``f3c83e1`` and its sign-off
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
     - 4.52
     - 0.65
     - ``clkmacro6012`` (48.114, 31.050)
     - 4.52 (0.65%)
     - 55.3
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 4.98
     - 0.71
     - ``clkmacro6020`` (80.514, 37.260)
     - 4.98 (0.71%)
     - 55.3
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 9.42
     - 1.35
     - ``output15906`` (435.591, 38.070)
     - 9.42 (1.35%)
     - 251.0
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 9.34
     - 1.33
     - ``output16265`` (437.805, 153.360)
     - 9.34 (1.33%)
     - 251.0
     - 1.5
     - PASS
   * - both added
     - VDD
     -
     - 1.99
     -
     -
     -
     - 2.5
     - PASS
   * - both added
     - VSS
     -
     - 2.04
     -
     -
     -
     - 2.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice is worse.
