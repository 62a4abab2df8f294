Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``6fe3905`` and its sign-off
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
     - 25587
     - 2777.8
     - 32410
     - 3549.2
     - 3677
     - 0
     - 5.2
     - 5.9
   * - ``dqe_top``
     - 42768
     - 7277.3
     - 62201
     - 10675.7
     - 5466
     - 0
     - 8.8
     - 9.7
   * - ``dqe_top_eco2``
     - 42948
     - 7292.6
     - 62201
     - 10675.7
     - 5466
     - 0
     - 8.8
     - 9.7

With ``dqe_top``, the engine (4 slices and the top) has 191,841 placed cells against the requirement of about 120,000.

With ``dqe_top_eco2``, the engine (4 slices and the top) has 191,841 placed cells against the requirement of about 120,000.

Growth of ``dqe_slice`` after synthesis
---------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 3358
     - +252.0
   * - hold buffers
     - 2464
     - +157.0
   * - repeaters, timing repair
     - 2111
     - +139.8
   * - gates remapped by repair
     - 1333
     - +115.7
   * - port buffers
     - 729
     - +47.9
   * - cells resized
     - 6646
     - +42.4
   * - other added cells
     - 347
     - +40.1
   * - tie cells
     - 754
     - +33.0
   * - clock buffers
     - 148
     - +28.6
   * - repeaters, slew and load repair
     - 231
     - +19.3
   * - cells removed
     - 1294
     - -104.3

Growth of ``dqe_top`` after synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1358.4
   * - repeaters, timing repair
     - 10012
     - +929.8
   * - clock buffers
     - 1648
     - +425.9
   * - port buffers
     - 2912
     - +190.1
   * - hold buffers
     - 2823
     - +186.3
   * - gates remapped by repair
     - 1680
     - +159.2
   * - cells resized
     - 8001
     - +104.7
   * - repeaters, slew and load repair
     - 991
     - +81.8
   * - other added cells
     - 652
     - +77.7
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1585
     - -128.7

Growth of ``dqe_top_eco2`` after synthesis
------------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1358.4
   * - repeaters, timing repair
     - 10012
     - +929.8
   * - clock buffers
     - 1648
     - +425.9
   * - port buffers
     - 2912
     - +190.1
   * - hold buffers
     - 2823
     - +186.3
   * - gates remapped by repair
     - 1680
     - +159.2
   * - cells resized
     - 15446
     - +118.1
   * - other added cells
     - 830
     - +88.9
   * - repeaters, slew and load repair
     - 991
     - +81.8
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1943
     - -168.4
