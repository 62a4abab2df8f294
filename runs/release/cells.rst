Cells
=====

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``40ba1ac`` and its sign-off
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
     - 86174
     - 11083.3
     - 5466
     - 0
     - 11.4
     - 12.1

The engine (4 slices and the top) has 211,222 placed cells against the requirement of about 120,000.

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
   * - repeaters, slew and load repair
     - 24576
     - +2257.3
   * - repeaters, timing repair
     - 12191
     - +1012.2
   * - scan flops (flip-flops swapped)
     - 13614
     - +1004.4
   * - hold buffers
     - 12844
     - +772.7
   * - clock buffers
     - 1067
     - +264.1
   * - port buffers
     - 1896
     - +139.6
   * - gates remapped by repair
     - 1003
     - +85.0
   * - cells resized
     - 6009
     - +42.4
   * - tie cells
     - 136
     - +5.9
   * - other added cells
     - 17
     - +5.8
   * - cells removed
     - 862
     - -75.4
