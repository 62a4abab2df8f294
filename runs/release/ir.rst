Static IR drop
==============

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``ab3406a`` and its sign-off
runs. It is regenerated from each build, never edited by hand.

The drop is that of the project's own static analysis of each level at TT (``make drop-slice``
and ``make drop-top``), which stands in for sign-off's ir check while that check stops on the
locked macro power. It draws the power of sign-off's instance tables. The slice is fed over its
pins, the top at the feed points of its configuration, and each slice draws its own current map
where the top's grid lands on its pins. Each register file draws its power at a single node.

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
     - 5.75
     - 0.82
     - ``clkmacro6012`` (48.114, 31.050)
     - 5.75 (0.82%)
     - 55.3
     - 1
     - PASS
   * - ``dqe_slice``
     - VSS
     - 6.18
     - 0.88
     - ``clkmacro6020`` (80.514, 37.260)
     - 6.18 (0.88%)
     - 55.3
     - 1
     - PASS
   * - ``dqe_top``
     - VDD
     - 9.32
     - 1.33
     - ``drop_tap.u_slice1.VDD.106`` (157.260, 53.840)
     - 7.46 (1.07%)
     - 256.2
     - 1.5
     - PASS
   * - ``dqe_top``
     - VSS
     - 9.50
     - 1.36
     - ``drop_tap.u_slice0.VSS.149`` (64.812, 59.280)
     - 7.91 (1.13%)
     - 256.2
     - 1.5
     - PASS

The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and
``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a
register file or a slice pin is worse.
