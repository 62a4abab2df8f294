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
(sign-off's instance tables, cells named ``output*``). The next section
traces why. The drop stays within the top's 1.5% and the 2.5% of both
levels.

Power of the pbuf_out output buffers
------------------------------------

The builds compared are the release build of release 1.1 (clean make
signoff of 40ba1ac) and the release build of release 1.2 (clean make
signoff of f3c83e1). Each of the 576 ``pbuf_out`` bits was followed from
its port back to its register in ``u_pbuf_stage1`` through the final
netlist. Cell places and wire lengths come from the final DEF, the net
capacitance from sign-off's TT parasitics and each cell's power from
sign-off's instance table (``power/instances.tsv``). A timing run of each
final layout at TT, with sign-off's parasitics, port loads and activity,
gave the driven load and the slews. Its instance power matched sign-off's
table within 0.09% for every cell on these paths. The scripts were scratch
scripts and are not committed.

Sign-off's power check used the whole run of ``test=workload`` with seed 1,
from time zero to its end at 22,322.291 ns, with ft_clk at 1.176 ns. The
bench that counts the toggles was given no start or end time. Its activity
for the 576 ports is the same in both builds, 4.25e8 transitions per second
in the mean with a duty of 0.50, so the workload does not explain the rise.

Cause
~~~~~

The rise is in the name of the cells that drive the ports, not in the
cells' power. Global placement puts a port buffer (``output*``, BUFx4) at
every data port. The ``pbuf_out`` pins lie on the east edge beside slice 3,
where there are no rows, so detailed placement moves these buffers to the
east ends of the south and north bands, 288 at each and 30 to 75 um from
their pins. Repair then sizes them down to BUFx2 and BUFx3. In release 1.1
the router's noise repair cut the long port nets at global route. It put a
slew repeater (``load_slew``, mostly BUFx5 to BUFx12f) at 523 of the ports
and a timing repeater at 51, and the top's port buffers fell from 1,779 to
1,409. The 166 port buffers left on these paths drove stubs of 10 um (2.8
fF with the next input) in the mean, so the class drew almost nothing. With
the noise repair off in release 1.2, every ``pbuf_out`` port buffer drives
its port net itself.

The port net is much the same in both releases, with 61 um of wire and 16.5
fF including the 5 fF port load in release 1.1, and 64 um and 17.2 fF in
release 1.2. At the same activity its switching power is 1.79 uW a bit. The
cells that drive the ports draw 1.509 mW in release 1.1 and 1.170 mW in
release 1.2, and the paths from the register to the port draw 4.55 mW and
3.14 mW, registers left out.

What did change is the make-up of each path. Release 1.2 has 2.9 cells
after the register where release 1.1 had 6.4, and smaller cells drive
longer wires. The output slew at the ports at TT is 85 ps in the mean (131
ps at most) against 26 ps (53 ps), within the kit's 320 ps. The inverter
after the register now drives 88 um of wire instead of 8 um, so its
switching power rose from 0.12 to 0.98 mW. The registers' own nets grew
from 6 to 12 um in the mean, which adds 0.08 mW. No cell on these paths
moved to a faster Vt, and their SLVT cells fell from 1,887 to 85.

Bit 215, whose port buffer is the worst node of VDD, from the register to
the port. Each line gives the cell, its place, the wire and load it drives,
its output slew at TT and its internal and switching power:

.. code-block:: text

   release 1.1
      SDFHx1_R    register        (327.78,  88.29)    0.1 um   0.56 fF   17.2 ps  1.509  0.057 uW
      BUFx2_R     load_slew36399  (329.13,  88.29)   14.2 um   3.21 fF   18.7 ps  0.212  0.332 uW
      INVx1_L     _34120_         (335.50,  80.19)   15.8 um   3.87 fF   33.6 ps  0.044  0.400 uW
      BUFx2_SL    rebuffer18673   (335.45,  64.53)   43.9 um   8.59 fF   34.5 ps  0.277  0.887 uW
      BUFx2_L     load_slew39843  (350.14,  36.72)   36.8 um   7.93 fF   36.6 ps  0.232  0.819 uW
      BUFx4_SL    rebuffer18672   (370.22,  36.72)   48.6 um   9.90 fF   25.7 ps  0.558  1.023 uW
      BUFx3_R     load_slew40437  (407.92,  37.26)   21.7 um   3.47 fF   15.8 ps  0.305  0.359 uW
      HB1xp67_SL  output22396     (427.03,  34.56)    1.0 um   1.55 fF   19.0 ps  0.109  0.160 uW
      BUFx10_SL   load_slew41143  (426.28,  34.29)   68.5 um  19.51 fF   20.7 ps  1.207  2.016 uW
   release 1.2
      SDFHx1_R    register        (327.78,  88.29)   32.9 um   6.82 fF   73.8 ps  1.513  0.705 uW
      HB1xp67_L   rebuffer4870    (329.78,  57.24)   15.7 um   5.99 fF   74.4 ps  0.113  0.619 uW
      INVx6_L     _34120_         (329.72,  41.58)  121.4 um  21.48 fF   53.2 ps  0.322  2.219 uW
      BUFx2_L     output15906     (435.46,  38.07)   54.9 um  15.51 fF   70.5 ps  0.260  1.602 uW

.. list-table:: Cells on the 576 pbuf_out paths, sign-off's instance table
   :header-rows: 1

   * - cell class
     - release
     - cells
     - internal
     - switching
     - leakage
     - total
   * - register
     - 1.1
     - 576
     - 0.872 mW
     - 0.113 mW
     - 0.2 uW
     - 0.985 mW
   * -
     - 1.2
     - 576
     - 0.872 mW
     - 0.196 mW
     - 0.2 uW
     - 1.069 mW
   * - inverter after the register
     - 1.1
     - 576
     - 0.027 mW
     - 0.117 mW
     - 0.4 uW
     - 0.144 mW
   * -
     - 1.2
     - 527
     - 0.063 mW
     - 0.982 mW
     - 0.4 uW
     - 1.046 mW
   * - timing repeaters (``rebuffer``)
     - 1.1
     - 1,000
     - 0.432 mW
     - 0.941 mW
     - 8.6 uW
     - 1.382 mW
   * -
     - 1.2
     - 578
     - 0.129 mW
     - 0.784 mW
     - 0.3 uW
     - 0.913 mW
   * - slew and load repeaters (``load_slew``)
     - 1.1
     - 1,949
     - 0.921 mW
     - 2.011 mW
     - 14.1 uW
     - 2.946 mW
   * -
     - 1.2
     - 6
     - 0.003 mW
     - 0.012 mW
     - 0.0 uW
     - 0.015 mW
   * - port buffers (``output``)
     - 1.1
     - 166
     - 0.031 mW
     - 0.048 mW
     - 0.4 uW
     - 0.079 mW
   * -
     - 1.2
     - 576
     - 0.140 mW
     - 1.030 mW
     - 0.2 uW
     - 1.170 mW
   * - all
     - 1.1
     - 4,267
     - 2.284 mW
     - 3.229 mW
     - 23.6 uW
     - 5.536 mW
   * -
     - 1.2
     - 2,263
     - 1.208 mW
     - 3.003 mW
     - 1.0 uW
     - 4.212 mW

In release 1.2, 49 of the inverters after the register were replaced by
timing repeaters (INVx2 and INVx5). The ``output*`` cells of other ports
drew 0.036 mW (1,243 cells) in release 1.1 and 0.026 mW (1,262 cells) in
release 1.2, which with the table gives sign-off's 0.116 mW and 1.196 mW.

.. list-table:: The cell that drives each pbuf_out port
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - class
     - 523 ``load_slew``, 51 ``rebuffer``, 2 ``output``
     - 576 ``output``
   * - cells
     - BUFx6f 145, BUFx12f 137, BUFx5 101, BUFx10 63, BUFx4f 39, others 91
     - BUFx2 573, BUFx3 3
   * - Vt (RVT, LVT, SLVT)
     - 35, 214, 327
     - 367, 206, 3
   * - place, x and y of the south and north groups
     - 421.5 to 437.6 um, 29.4 to 38.6 and 152.6 to 162.0 um
     - 431.1 to 437.7 um, 34.6 to 38.6 and 152.6 to 157.7 um
   * - distance to the pin, mean
     - 53.5 um
     - 48.7 um
   * - port net wire, mean (most)
     - 61.1 um (109.6 um)
     - 64.0 um (109.7 um)
   * - load with the port's 5 fF, mean (most)
     - 16.47 fF (23.35 fF)
     - 17.16 fF (24.88 fF)
   * - input slew, output slew at TT, mean
     - 30.2 ps, 26.1 ps
     - 104.9 ps, 84.5 ps
   * - internal, switching, leakage
     - 0.513 mW, 0.988 mW, 8.3 uW
     - 0.140 mW, 1.030 mW, 0.2 uW

Drop at the east corners
~~~~~~~~~~~~~~~~~~~~~~~~

The drop rose because the port current of each corner is now drawn from a
much smaller area, although the corners draw less in all. The 288 port
buffers of a corner, BUFx2 but for three, fill about 7 um by 4 um of rows, where release
1.1's larger port cells spread over about 16 um by 9 um. The power grid is
the same in both layouts (the SPECIALNETS sections of the final DEFs are
identical). Sign-off's ir check reported:

.. code-block:: text

   release 1.1  drop/VDD  1.0223 % (at most 1.5), 7.16 mV at rebuffer62032 (434.97, 38.61)
   release 1.1  drop/VSS  1.0613 % (at most 1.5), 7.43 mV at clkbuf_leaf_12_ft_clk (108.378, 108)
   release 1.2  drop/VDD  1.346 % (at most 1.5), 9.42 mV at output15906 (435.591, 38.07)
   release 1.2  drop/VSS  1.334 % (at most 1.5), 9.34 mV at output16265 (437.805, 153.36)

.. list-table:: The east corners (cells at x of 415 um and more)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - south-east corner (y 25 to 46 um), power
     - 0.835 mW
     - 0.584 mW
   * - south-east corner, most power in a 4 um square
     - 0.172 mW
     - 0.407 mW
   * - south-east corner, worst VDD and VSS drop
     - 1.022%, 0.659%
     - 1.346%, 0.955%
   * - north-east corner (y 145 to 165 um), power
     - 0.807 mW
     - 0.587 mW
   * - north-east corner, most power in a 4 um square
     - 0.186 mW
     - 0.471 mW
   * - north-east corner, worst VDD and VSS drop
     - 0.540%, 1.001%
     - 0.774%, 1.334%

The drop stays within the limits, and the base flow is frozen for this
release, so nothing was changed. For a later release, placement padding
on the ``pbuf_out`` port buffers before detailed placement would spread
each corner's 0.58 mW over about the area that release 1.1's port cells
took. This is expected to bring the most power in a 4 um square back to
about 0.2 mW and the corners' drop toward release 1.1's 1.02% and 1.00%,
at the cost of a few microns more wire on some port nets. Upsizing the
buffers would not help, because their power is mostly the port net's
switching.

Not checked:

* the padding itself, or any other layout change, in a layout or in
  sign-off's ir check;
* slews and loads at SS and FF, since only TT, sign-off's power corner,
  was timed;
* glitch power, which sign-off's activity from a run without cell delays
  leaves out;
* why 59 port buffers of release 1.1 were gone between global placement
  and the end of detailed placement, which did not happen in release 1.2.
