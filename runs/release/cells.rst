Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``8c65dae`` and its sign-off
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
     - 27971
     - 3043.9
     - 34136
     - 3817.2
     - 3677
     - 0
     - 9.3
     - 10.5
   * - ``dqe_top``
     - 42768
     - 7277.3
     - 62150
     - 10572.1
     - 5466
     - 0
     - 8.7
     - 9.5
   * - ``dqe_top_eco2``
     - 42948
     - 7292.6
     - 62150
     - 10572.1
     - 5466
     - 0
     - 8.7
     - 9.5

With ``dqe_top``, the engine (4 slices and the top) has 198,694 placed cells against the requirement of about 120,000.

With ``dqe_top_eco2``, the engine (4 slices and the top) has 198,694 placed cells against the requirement of about 120,000.

Growth of ``dqe_slice`` after synthesis
---------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 3616
     - +272.0
   * - gates remapped by repair
     - 1981
     - +175.4
   * - repeaters, timing repair
     - 2030
     - +151.4
   * - hold buffers
     - 1757
     - +118.7
   * - port buffers
     - 729
     - +48.4
   * - other added cells
     - 353
     - +40.2
   * - cells resized
     - 7645
     - +39.7
   * - tie cells
     - 768
     - +33.6
   * - clock buffers
     - 137
     - +29.5
   * - repeaters, slew and load repair
     - 258
     - +21.4
   * - cells removed
     - 1848
     - -157.0

Growth of ``dqe_top`` after synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1347.0
   * - repeaters, timing repair
     - 9566
     - +805.9
   * - clock buffers
     - 1774
     - +455.6
   * - hold buffers
     - 3291
     - +217.6
   * - port buffers
     - 2911
     - +193.9
   * - gates remapped by repair
     - 1559
     - +137.9
   * - cells resized
     - 8138
     - +99.4
   * - other added cells
     - 649
     - +76.8
   * - repeaters, slew and load repair
     - 717
     - +62.5
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1385
     - -114.9

Growth of ``dqe_top_eco2`` after synthesis
------------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1347.0
   * - repeaters, timing repair
     - 9566
     - +805.9
   * - clock buffers
     - 1774
     - +455.6
   * - hold buffers
     - 3291
     - +217.6
   * - port buffers
     - 2911
     - +193.9
   * - gates remapped by repair
     - 1559
     - +137.9
   * - cells resized
     - 15796
     - +108.2
   * - other added cells
     - 827
     - +87.8
   * - repeaters, slew and load repair
     - 717
     - +62.5
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1743
     - -150.0
