Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``4519626`` and its sign-off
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
     - 25339
     - 2761.5
     - 32072
     - 3541.5
     - 3677
     - 0
     - 18.1
     - 20.6
   * - ``dqe_top``
     - 42768
     - 7277.3
     - 62894
     - 10571.0
     - 5466
     - 0
     - 10.2
     - 11.2
   * - ``dqe_top_eco2``
     - 42948
     - 7292.6
     - 62894
     - 10571.0
     - 5466
     - 0
     - 10.2
     - 11.2

With ``dqe_top``, the engine (4 slices and the top) has 191,182 placed cells against the requirement of about 120,000.

With ``dqe_top_eco2``, the engine (4 slices and the top) has 191,182 placed cells against the requirement of about 120,000.

Growth of ``dqe_slice`` after synthesis
---------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 3365
     - +254.7
   * - hold buffers
     - 2609
     - +168.2
   * - repeaters, timing repair
     - 1959
     - +135.7
   * - cells resized
     - 10058
     - +50.6
   * - port buffers
     - 729
     - +47.9
   * - other added cells
     - 446
     - +46.2
   * - gates remapped by repair
     - 505
     - +44.7
   * - tie cells
     - 754
     - +33.0
   * - clock buffers
     - 166
     - +29.7
   * - repeaters, slew and load repair
     - 278
     - +22.4
   * - cells removed
     - 713
     - -53.0

Growth of ``dqe_top`` after synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1355.2
   * - repeaters, timing repair
     - 10521
     - +859.3
   * - clock buffers
     - 1687
     - +418.5
   * - hold buffers
     - 3311
     - +216.0
   * - port buffers
     - 2842
     - +183.3
   * - gates remapped by repair
     - 1252
     - +115.7
   * - cells resized
     - 8981
     - +91.7
   * - other added cells
     - 658
     - +77.9
   * - repeaters, slew and load repair
     - 756
     - +61.4
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1201
     - -98.3

Growth of ``dqe_top_eco2`` after synthesis
------------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 18239
     - +1355.2
   * - repeaters, timing repair
     - 10521
     - +859.3
   * - clock buffers
     - 1687
     - +418.5
   * - hold buffers
     - 3311
     - +216.0
   * - port buffers
     - 2842
     - +183.3
   * - gates remapped by repair
     - 1252
     - +115.7
   * - cells resized
     - 16189
     - +100.6
   * - other added cells
     - 836
     - +89.0
   * - repeaters, slew and load repair
     - 756
     - +61.4
   * - tie cells
     - 300
     - +13.1
   * - cells removed
     - 1559
     - -133.5
