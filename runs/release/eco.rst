Metal revision B1
=================

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``1ead0af`` and its sign-off
runs. It is regenerated from each build, never edited by hand.

The patch of ``dqe_top_eco2`` on the spare cells of the routed top, as its ECO stage wrote it
(``build/flow/dqe_top_eco2/eco_patch.csv``), with each spare's distance along x and y from the register it
feeds.

.. list-table::
   :header-rows: 1

   * - gate
     - cell
     - spare
     - place (um)
     - inputs
     - output
     - feeds
     - distance (um)
   * - overrun
     - SDFHx1
     - ``spare_6_sdfh_2``
     - 186.651, 19.845
     - ``D=eco2_overrun_next``
     - ``scan_chain_35_32``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 19.7
   * - bit32
     - NOR2xp67
     - ``spare_6_nor2_2``
     - 186.246, 19.305
     - ``A=_19294_ B=_03327_``
     - ``eco2_bit32``
     - ``u_register_port.u_core.result_rdata\[32\]$_DFF_P_``
     - 20.0
   * - bit33_low
     - INVx2
     - ``spare_6_inv_2``
     - 186.192, 20.115
     - ``A=_19416_``
     - ``eco2_bit33_low``
     - ``u_register_port.u_core.result_rdata\[33\]$_DFF_P_``
     - 25.3
   * - bit33
     - NAND2xp5
     - ``spare_6_nand2_2``
     - 186.192, 19.035
     - ``A=eco2_bit33_low B=_19300_``
     - ``eco2_bit33``
     - ``u_register_port.u_core.result_rdata\[33\]$_DFF_P_``
     - 24.2
   * - overrun_read
     - NOR2xp67
     - ``spare_6_nor2_1``
     - 187.056, 19.305
     - ``A=_19243_ B=scan_chain_35_32``
     - ``eco2_overrun_read``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 20.7
   * - bit9_low
     - AOI21xp5
     - ``spare_6_aoi21_1``
     - 186.651, 20.115
     - ``A1=eco2_overrun_read A2=net5615 B=_19296_``
     - ``eco2_bit9_low``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 19.4
   * - bit9
     - INVx2
     - ``spare_6_inv_1``
     - 186.408, 20.115
     - ``A=eco2_bit9_low``
     - ``eco2_bit9``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 19.2
   * - seen_error
     - NAND2xp5
     - ``spare_6_nand2_1``
     - 186.408, 19.035
     - ``A=_17131_ B=_19246_``
     - ``eco2_seen_error``
     - ``spare_6_sdfh_2``
     - 1.1
   * - clear_or_reset
     - NAND2xp5
     - ``spare_7_nand2_1``
     - 206.118, 19.035
     - ``A=net9806 B=_33331_``
     - ``eco2_clear_or_reset``
     - ``spare_6_sdfh_2``
     - 20.3
   * - overrun_next
     - AOI21xp5
     - ``spare_6_aoi21_2``
     - 186.921, 19.035
     - ``A1=scan_chain_35_32 A2=eco2_seen_error B=eco2_clear_or_reset``
     - ``eco2_overrun_next``
     - ``spare_6_sdfh_2``
     - 1.1

The 26 nets routed again: ``_03327_``, ``_17131_``, ``_19243_``, ``_19246_``, ``_19294_``, ``_19296_``, ``_19300_``, ``_19411_``, ``_19416_``, ``_33331_``, ``eco2_bit32``, ``eco2_bit33``, ``eco2_bit33_low``, ``eco2_bit9``, ``eco2_bit9_low``, ``eco2_clear_or_reset``, ``eco2_overrun_next``, ``eco2_overrun_read``, ``eco2_seen_error``, ``net5615``, ``net9806``, ``scan_chain_35_32``, ``spare_6_tie_1``, ``spare_6_tie_2``, ``spare_6_tie_3``, ``spare_7_tie_3``.

Layers whose wiring differs from the start (``scripts/layer_diff.py`` on the final DEFs of
``dqe_top`` and ``dqe_top_eco2``):

.. code-block:: text

   M1 26 nets
   M2 26 nets
   M3 24 nets
   M4 15 nets
   M5 12 nets
   M6 6 nets
   V1 26 nets
   V2 24 nets
   V3 15 nets
   V4 12 nets
   V5 6 nets

The frozen check of the level's sign-off run against the routed top of release 1.4:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 26
