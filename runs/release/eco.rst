Metal revision C1
=================

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``8c65dae`` and its sign-off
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
     - 34.0
   * - bit32
     - NOR2xp67
     - ``spare_6_nor2_2``
     - 186.246, 19.305
     - ``A=_24375_ B=_03327_``
     - ``eco2_bit32``
     - ``u_register_port.u_core.result_rdata\[32\]$_DFF_P_``
     - 32.5
   * - bit33_slices
     - INVx2
     - ``spare_6_inv_3``
     - 186.138, 20.115
     - ``A=_24499_``
     - ``eco2_bit33_slices``
     - ``u_register_port.u_core.result_rdata\[33\]$_DFF_P_``
     - 47.6
   * - bit33_terms
     - OAI21xp5
     - ``spare_6_oai21_2``
     - 186.381, 20.115
     - ``A1=_24317_ A2=_21805_ B=eco2_bit33_slices``
     - ``eco2_bit33_terms``
     - ``u_register_port.u_core.result_rdata\[33\]$_DFF_P_``
     - 47.8
   * - overrun_read
     - NOR2xp67
     - ``spare_6_nor2_1``
     - 187.056, 19.305
     - ``A=_24317_ B=scan_chain_35_32``
     - ``eco2_overrun_read``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 33.8
   * - bit9_low
     - AOI21xp5
     - ``spare_5_aoi21_1``
     - 152.631, 20.115
     - ``A1=eco2_overrun_read A2=_21794_ B=_24378_``
     - ``eco2_bit9_low``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 6.3
   * - bit9
     - INVx2
     - ``spare_5_inv_3``
     - 152.118, 20.115
     - ``A=eco2_bit9_low``
     - ``eco2_bit9``
     - ``u_register_port.u_core.result_rdata\[9\]$_DFF_P_``
     - 6.8
   * - seen_error
     - NAND2xp5
     - ``spare_6_nand2_1``
     - 185.976, 19.305
     - ``A=_21821_ B=_24321_``
     - ``eco2_seen_error``
     - ``spare_6_sdfh_2``
     - 1.2
   * - clear_or_reset
     - NAND2xp5
     - ``spare_15_nand2_1``
     - 153.414, 37.125
     - ``A=net10190 B=_41769_``
     - ``eco2_clear_or_reset``
     - ``spare_6_sdfh_2``
     - 50.5
   * - overrun_next
     - AOI21xp5
     - ``spare_6_aoi21_1``
     - 186.651, 20.115
     - ``A1=scan_chain_35_32 A2=eco2_seen_error B=eco2_clear_or_reset``
     - ``eco2_overrun_next``
     - ``spare_6_sdfh_2``
     - 0.3

The 30 nets routed again: ``_03327_``, ``_21794_``, ``_21805_``, ``_21821_``, ``_24317_``, ``_24321_``, ``_24375_``, ``_24378_``, ``_24496_``, ``_24499_``, ``_41769_``, ``eco2_bit32``, ``eco2_bit33_slices``, ``eco2_bit33_terms``, ``eco2_bit9``, ``eco2_bit9_low``, ``eco2_clear_or_reset``, ``eco2_overrun_next``, ``eco2_overrun_read``, ``eco2_seen_error``, ``net10190``, ``scan_chain_35_32``, ``spare_15_tie_3``, ``spare_15_tie_4``, ``spare_5_tie_2``, ``spare_5_tie_4``, ``spare_6_tie_1``, ``spare_6_tie_2``, ``spare_6_tie_3``, ``spare_6_tie_4``.

Layers whose wiring differs from the start (``scripts/layer_diff.py`` on the final DEFs of
``dqe_top`` and ``dqe_top_eco2``):

.. code-block:: text

   M1 30 nets
   M2 30 nets
   M3 28 nets
   M4 16 nets
   M5 11 nets
   M6 4 nets
   V1 30 nets
   V2 28 nets
   V3 16 nets
   V4 11 nets
   V5 4 nets

The frozen check of the level's sign-off run against the routed top:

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
     - 30
