Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``1ead0af`` and its sign-off
runs. It is regenerated from each build, never edited by hand.

Placed cells are the standard cells of the routed layout without taps, end caps and fill,
as sign-off's placed_cells counts them.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - area at synthesis (um2)
     - placed cells
     - placed area (um2)
     - taps and end caps
     - excluded cells
     - SLVT, all cells (%)
     - SLVT, logic cells (%)
   * - ``dqe_slice``
     - 25286
     - 2752.1
     - 31810
     - 3492.8
     - 3677
     - 0
     - 9.2
     - 10.5
   * - ``dqe_top``
     - 34461
     - 5579.3
     - 51265
     - 8169.9
     - 5466
     - 0
     - 2.7
     - 3.0
   * - ``dqe_top_eco2``
     - 34363
     - 5573.2
     - 51265
     - 8169.9
     - 5466
     - 0
     - 2.7
     - 3.0

With ``dqe_top``, the engine (4 slices and the top) has 178,505 placed cells against the requirement of about 120,000.

With ``dqe_top_eco2``, the engine (4 slices and the top) has 178,505 placed cells against the requirement of about 120,000.

Growth of ``dqe_slice`` after synthesis
---------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 3356
     - +250.5
   * - hold buffers
     - 2213
     - +148.5
   * - gates remapped by repair
     - 1549
     - +135.7
   * - repeaters, timing repair
     - 2071
     - +131.7
   * - port buffers
     - 728
     - +48.8
   * - other added cells
     - 339
     - +38.7
   * - cells resized
     - 7340
     - +33.7
   * - tie cells
     - 754
     - +33.0
   * - clock buffers
     - 187
     - +29.0
   * - repeaters, slew and load repair
     - 175
     - +13.2
   * - cells removed
     - 1492
     - -122.1

Growth of ``dqe_top`` after synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 13614
     - +1012.3
   * - repeaters, timing repair
     - 9605
     - +782.5
   * - clock buffers
     - 1061
     - +267.3
   * - port buffers
     - 2659
     - +169.2
   * - hold buffers
     - 2200
     - +147.2
   * - gates remapped by repair
     - 1249
     - +114.0
   * - cells resized
     - 5460
     - +74.4
   * - other added cells
     - 521
     - +66.8
   * - repeaters, slew and load repair
     - 364
     - +31.7
   * - tie cells
     - 260
     - +11.4
   * - cells removed
     - 1115
     - -86.0

Growth of ``dqe_top_eco2`` after synthesis
------------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 13614
     - +1012.3
   * - repeaters, timing repair
     - 9605
     - +782.5
   * - clock buffers
     - 1061
     - +267.3
   * - port buffers
     - 2659
     - +169.2
   * - hold buffers
     - 2200
     - +147.2
   * - gates remapped by repair
     - 1249
     - +114.0
   * - other added cells
     - 684
     - +86.2
   * - cells resized
     - 12703
     - +66.8
   * - repeaters, slew and load repair
     - 364
     - +31.7
   * - tie cells
     - 281
     - +12.3
   * - cells removed
     - 1201
     - -92.7
