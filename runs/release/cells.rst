Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``f3c83e1`` and its sign-off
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
     - 25107
     - 2733.1
     - 31262
     - 3471.4
     - 3677
     - 0
     - 12.4
     - 14.1
   * - ``dqe_top``
     - 33306
     - 5569.3
     - 48547
     - 8100.9
     - 5466
     - 0
     - 3.9
     - 4.4

The engine (4 slices and the top) has 173,595 placed cells against the requirement of about 120,000.

Growth of ``dqe_slice`` after synthesis
---------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 3356
     - +255.8
   * - hold buffers
     - 2368
     - +152.6
   * - repeaters, timing repair
     - 1932
     - +136.7
   * - gates remapped by repair
     - 1045
     - +90.8
   * - cells resized
     - 8213
     - +57.5
   * - port buffers
     - 729
     - +48.4
   * - tie cells
     - 654
     - +28.6
   * - clock buffers
     - 146
     - +26.9
   * - repeaters, slew and load repair
     - 277
     - +21.5
   * - other added cells
     - 33
     - +3.2
   * - cells removed
     - 1029
     - -83.6

Growth of ``dqe_top`` after synthesis
-------------------------------------

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - area (um2)
   * - scan flops (flip-flops swapped)
     - 13614
     - +1010.4
   * - repeaters, timing repair
     - 8335
     - +738.0
   * - clock buffers
     - 1156
     - +284.0
   * - gates remapped by repair
     - 2476
     - +237.3
   * - port buffers
     - 2908
     - +187.2
   * - hold buffers
     - 1803
     - +122.7
   * - cells resized
     - 5071
     - +81.1
   * - repeaters, slew and load repair
     - 396
     - +33.4
   * - tie cells
     - 136
     - +5.9
   * - other added cells
     - 18
     - +5.7
   * - cells removed
     - 1987
     - -174.0
