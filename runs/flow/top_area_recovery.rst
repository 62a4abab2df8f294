Area recovery of the top
========================

The run record Repeaters and hold buffers of the top found three classes of
inserted cells in the top of release 1.1. The ``load_slew`` repeaters come
from the router's repair against crosstalk, which no limit asks for. The
``rebuffer`` repeaters come from the repairs inside timed global placement.
Most ``hold`` buffers pad the shift paths between neighbours in a scan
chain that hang below different clock gates. Two changes address the first
and the last at their cause:

* the router's noise repair is off in every stage (``tools/pnr_stage.tcl``,
  sourced after each stage's database is read), so that ``repair_design``
  repairs only the slew, load and fanout limits;
* the top's scan chains keep the flip-flops of one clock gate together
  (``scan_by_clock_gate`` in ``flow/dqe_top/settings.tcl``). Each chain
  keeps its stripe of the die and its flip-flops, so the chain count and
  the ports stay, and the lengths move by two at most with the placement.

The hold margin stays at 10 ps on top of the 8 ps of uncertainty in the
constraints. The uncertainty is the specification's and sign-off counts it
too. The margin covers what the flow does not see, estimated wires before
routing and a slice's hold reading 4 to 6 ps worse in flat timing than
alone, and release 1.0 met hold at sign-off only 2.1 ps (slice) and 1.5 ps
(top) above it at FF.

Trials at global route
----------------------

Each trial ran the top's stages from the scan flop swap of the release
build (``2_3_scan_swap.odb``, the same for every flow below) through global
route, on four threads, with the release build's slice views.

.. list-table:: The top after global route
   :header-rows: 1

   * - figure
     - release build
     - noise repair off, chains by clock gate (taken)
     - the same, and no repair in timed global placement
   * - timed global placement, area added
     - +55.7%
     - +24.4%
     - 0
   * - cells after global placement
     - 59,211
     - 52,416
     - 47,261
   * - hold buffers, clock tree stage
     - 4,769
     - 985
     - 993
   * - buffers of the slew repair at global route, nets
     - 27,423 in 25,369
     - 190 in 188
     - 264 in 262
   * - hold buffers, global route
     - 4,511
     - 429
     - 654
   * - cells after global route
     - 87,683
     - 53,605
     - 53,656
   * - SS core_clk setup WNS
     - -24.5 ps
     - +25.1 ps
     - +40.2 ps
   * - FF core_clk hold WNS
     - +10.1 ps
     - +10.0 ps
     - +10.1 ps
   * - gcell edges over the adjusted capacity, all with free tracks
     - 5,030 (5,071 tracks)
     - 1,727 (1,751 tracks)
     - 1,267 (1,286 tracks)

The first change alone, tried from the clock tree stage of the release build
(run record Repeaters and hold buffers of the top), left 65,643 cells after
global route, and global route still inserted 4,858 hold buffers. With both
changes the hold buffers of the clock tree and global route stages fell
from 9,280 to 1,414. Without the repair
in timed global placement the top reached global route with 15 ps more
setup slack and as many cells, so that change was not taken: the target was
met without it, and the paths did not show a cause for it.

The taken flow went on to the final stage. The routed repair met setup,
hold, slew and load after two rounds, with 389 hold buffers against 3,575,
and detailed route ended with no violation.

.. list-table:: The top's final stage, flow timing
   :header-rows: 1

   * - figure
     - release build
     - taken flow
   * - cells, taps included
     - 91,640
     - 54,013
   * - ``load_slew``, ``rebuffer``, ``hold`` cells
     - 23,934, 12,191, 12,844
     - 396, 8,335, 1,803
   * - SS core_clk setup WNS, FF core_clk hold WNS
     - +24.9 ps, +12.1 ps
     - +44.3 ps, +12.5 ps

``signoff run signoff/dqe_top.toml --only slack,electrical,clocks`` on that
layout, with the slice of release 1.1, passed all three checks, with setup
+58.0 ps and hold +12.1 ps.

The slice
---------

The noise repair does nothing in the slice: its layout with the repair off
and its chains in their old order has the final DEF of release 1.1
(``619c256b7408ab24b161b9f6a592c80e``). Its chains ordered by clock gate
took its hold buffers at the clock tree and global route stages from 1,610
to 942, but its global route overflow from 4,047 to 5,851 tracks, and its
detailed route still had 7 violations after more than 60 passes, when it
was stopped. The slice keeps the plain order (``scan_by_clock_gate 0``).

Timing repeaters
----------------

The ``rebuffer`` class stays the largest. In the taken flow's final top its
8,335 cells lie 3,545 in the north band (the consumer crossbar), 2,615 in
the south band (the AXI read manager and the register port) and 2,175 in
the channels between the slices, where the buses between the bands and the
slices' pins run. They come from timed global placement and from setup
repair, and the top then meets setup with 44 ps to spare in the flow. The
trial without repair in timed global placement reached the same cell count
at global route. No placement or floorplan change was made for them.

Release builds
--------------

Release 1.1 is the clean ``make signoff`` of ``40ba1ac``, release 1.2 that
of ``f3c83e1`` (run record Release sign-off runs). Both end SIGNOFF PASS at
both levels. The top's own power is sign-off's ``power_mw`` of the top less
four times the slice's and less the two tag tables of the top's instance
table.

.. list-table:: The top, release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells (sign-off's ``placed_cells``)
     - 86,174
     - 48,547
   * - standard cell area
     - 11,083.3 um2
     - 8,100.9 um2
   * - repeaters of the slew and load repair, cells and area
     - 24,576, 2,257.3 um2
     - 396, 33.4 um2
   * - repeaters of the timing repair
     - 12,191, 1,012.2 um2
     - 8,335, 738.0 um2
   * - hold buffers
     - 12,844, 772.7 um2
     - 1,803, 122.7 um2
   * - clock buffers
     - 1,067, 264.1 um2
     - 1,156, 284.0 um2
   * - port buffers
     - 1,896, 139.6 um2
     - 2,908, 187.2 um2
   * - gates remapped by repair, cells resized
     - 1,003 and 6,009, 127.3 um2
     - 2,476 and 5,071, 318.4 um2
   * - scan flip-flops
     - 13,614, 1,004.4 um2
     - 13,614, 1,010.4 um2
   * - SLVT share of all cells
     - 11.37%
     - 3.92%
   * - power of the block in the workload at TT
     - 256.24 mW
     - 250.64 mW
   * - the top's own power (without slices and tag tables)
     - 25.24 mW
     - 19.64 mW
   * - wire length, vias
     - 1,284,784 um, 987,718
     - 1,143,795 um, 700,777
   * - setup WNS at SS, hold WNS at FF (sign-off)
     - +42.2 ps, +11.5 ps
     - +58.0 ps, +12.1 ps
   * - clock skew, clock pin slew at TT (sign-off)
     - 27.6 ps, 38.0 ps
     - 24.0 ps, 36.6 ps
   * - static drop of the top, VDD and VSS (limit 1.5%)
     - 1.022%, 1.061%
     - 1.346%, 1.334%
   * - both levels added (limit 2.5%)
     - 1.669%, 1.772%
     - 1.992%, 2.045%
   * - the engine's placed cells
     - 211,222
     - 173,595

The categories are those of ``make reports`` (``cells_growth.csv``), which
sorts the cells added after synthesis by the repair that named them. The
slice is the same in both releases (31,262 placed cells).

The top's drop rose at its east edge. Its worst nodes are now output
buffers of ``pbuf_out`` there (``output15906`` at 435.59, 38.07 um on VDD,
``output16265`` at 437.81, 153.36 um on VSS), where a repeater of the slew
repair was worst before. The top's output buffers draw 1.196 mW in the
workload against 0.116 mW in release 1.1, and number 1,838 against 1,409
(sign-off's instance tables, cells named ``output*``). Why each draws so
much more was not traced. The drop stays within the top's 1.5% and the
2.5% of both levels.
