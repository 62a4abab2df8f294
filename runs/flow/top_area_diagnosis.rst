Repeaters and hold buffers of the top
=====================================

The top's netlist grows from 33,306 cells at synthesis to 91,640 cells in
the final layout of the release build, while the slice grows only from
25,107 to 34,939 (the ``cells`` line of each level's final stage, taps
included). Three classes of inserted cells make up most of the difference
at the top. They are named by the repair that put them in.

.. list-table:: Inserted cells in the final top of the release build
   :header-rows: 1

   * - class
     - cells
     - most used cells
     - stage that inserts most of them
   * - ``load_slew``
     - 23,934
     - BUFx2 (10,192, all flavours), BUFx3 (6,476), HB1xp67 (2,679)
     - global route (23,430)
   * - ``rebuffer``
     - 12,191
     - BUFx2 (4,602), BUFx3 (3,118), HB1xp67 (2,716)
     - timed global placement (17,188, of which detailed placement and
       global route take out 4,997)
   * - ``hold``
     - 12,844
     - HB1xp67 (11,720), HB2xp67 (711), HB3xp67 (297)
     - clock tree (4,769), global route (4,511), routed repair (3,575)

The counts were taken from the final database and from the DEF of each
stage. The samples below were timed on the final database with the release
build's extracted parasitics, setup at SS and hold at FF.

Repeaters of the slew repair
----------------------------

The ``load_slew`` and ``rebuffer`` cells sit on short nets. 78 % of the
``load_slew`` cells and 69 % of the ``rebuffer`` cells drive a single load,
and the nets they drive have a median routed length of 25 um (90 % under
57 um). Most of them are driven by another repeater, so that one net became a
chain. Of the ``load_slew`` cells, 8,582 are driven by a
``rebuffer`` cell, 6,834 by another ``load_slew`` cell and 4,610 by the QN
output of a scan flip-flop (SDFHx1), which is often the start of a scan
path. Only 14 % of either class drives a net whose pins span a slice, or is
driven by one, and 4 % of the ``load_slew`` cells drive a slice pin.

.. list-table:: Where the repeaters are
   :header-rows: 1

   * - class
     - single load
     - output net, median / 90 % routed
     - into a slice pin
     - output or input net across a slice
     - driven by a load_slew or rebuffer cell
   * - ``load_slew``
     - 78 %
     - 25.5 / 57.4 um
     - 912
     - 3,308 (13.8 %)
     - 15,416
   * - ``rebuffer``
     - 69 %
     - 24.5 / 53.0 um
     - 235
     - 1,800 (14.8 %)
     - 8,722

Twenty cells of each class were drawn at random, none next to another. For
each, the slew and setup slack at its input are given with the extracted
parasitics. The removal columns come from a second timing run, in which all
forty were taken out at once, their loads moved to their input nets, and
the wires estimated from the placement: the driver's output slew, the
slowest edge at any of its loads, and the driver's total load. No removal
comes near the kit's 320 ps slew limit or the 272 ps that the routed
repair keeps (0.85 of it). The worst case is 214 ps, where an INVxp67
takes over the net of a BUFx3. Every driver's load stays under its
Liberty limit, the closest at 41 % (9.5 of 23.0 fF at an HB1xp67). Two
samples hang on the scan enable tree, whose net is held constant, so their
edges are not timed (``const``).

.. csv-table:: load_slew samples (ps, um, fF)
   :header: cell, master, fanout, routed, input slew, setup slack, driver, driver master, driver slew, slew without, load slew without, load without
   :widths: auto

   load_slew57464, BUFx2_R, 1, 3.6, 37.7, 407.8, "load_slew57796/Y", BUFx3_L, 36.9, 24.7, 25.3, 4.75
   load_slew49308, BUFx2_R, 1, 16.9, 51.4, 416.7, "load_slew49307/Y", BUFx3_R, 49.6, 45.9, 47.9, 7.74
   load_slew45403, BUFx2_R, 1, 10.4, 37.4, 892.0, "xbar.buf[0].entry[11].desc_q[31]/QN", SDFHx1_R, 37.4, 61.3, 61.3, 3.00
   load_slew46304, BUFx2_R, 1, 23.2, 40.1, 869.5, "xbar.buf[3].entry[11].desc_q[125]/QN", SDFHx1_R, 40.1, 60.7, 60.7, 2.96
   load_slew35888, BUFx2_L, 1, 42.5, 70.1, 183.7, "load_slew57228/Y", BUFx2_R, 69.0, 76.7, 79.6, 9.31
   load_slew51425, BUFx5_R, 1, 49.4, 56.8, 185.8, "rebuffer18179/Y", BUFx3_R, 55.2, 72.5, 83.3, 12.87
   load_slew47447, HB1xp67_R, 2, 0.6, 49.6, 191.7, "_37892_/Y", INVx2_R, 49.5, 50.1, 50.5, 5.25
   load_slew47595, BUFx3_R, 1, 40.2, 72.2, 516.4, "load_slew47594/Y", BUFx3_R, 66.7, 59.4, 65.1, 10.34
   load_slew36442, BUFx2_SL, 2, 19.6, 28.4, 218.4, "pbuf1.data_out[265]/QN", SDFHx1_R, 28.4, 81.4, 81.5, 4.36
   load_slew44153, BUFx2_R, 1, 16.2, 36.0, 879.9, "xbar.out[3].desc_q[44]/QN", SDFHx1_R, 36.0, 75.8, 75.9, 3.98
   load_slew41749, BUFx2_SL, 1, 8.2, 51.5, 247.1, "load_slew56875/Y", BUFx3_R, 49.6, 36.5, 37.6, 6.04
   load_slew50712, BUFx3_R, 11, 17.4, 46.0, 370.9, "rebuffer18576/Y", BUFx2_R, 46.0, 105.3, 105.6, 13.32
   load_slew46957, BUFx2_R, 1, 19.0, 36.5, 813.4, "xbar.buf[0].entry[8].desc_q[84]/QN", SDFHx1_R, 36.5, 79.7, 79.8, 4.24
   load_slew54317, BUFx4_L, 4, 53.1, 66.8, 118.9, "load_slew53802/Y", BUFx3_SL, 57.8, 63.8, 84.9, 15.73
   load_slew45276, BUFx2_R, 1, 9.4, 37.8, 893.8, "xbar.buf[0].entry[7].desc_q[12]/QN", SDFHx1_R, 37.8, 59.9, 59.9, 2.91
   load_slew44805, BUFx2_R, 1, 11.3, 39.0, 828.8, "xbar.buf[1].entry[5].desc_q[90]/QN", SDFHx1_R, 39.0, 59.8, 59.9, 2.90
   load_slew36982, BUFx2_R, 1, 34.2, 31.0, 483.3, "u_slice0/out_desc[111]", dqe_slice, 31.0, 76.3, 76.3, 3.08
   load_slew44124, BUFx2_R, 2, 21.4, 32.6, 389.8, "xbar.out[2].desc_q[117]/QN", SDFHx2_R, 32.6, 56.0, 56.0, 4.00
   load_slew60325, BUFx2_R, 4, 13.9, 55.8, 491.9, "rebuffer26523/Y", BUFx3_L, 52.9, 35.8, 37.8, 7.37
   load_slew57561, BUFx3_L, 4, 35.7, 45.1, 117.3, "load_slew53574/Y", BUFx3_L, 43.8, 55.2, 62.1, 11.81

.. csv-table:: rebuffer samples (ps, um, fF)
   :header: cell, master, fanout, routed, input slew, setup slack, driver, driver master, driver slew, slew without, load slew without, load without
   :widths: auto

   rebuffer3509, BUFx2_R, 1, 1.0, 39.7, 703.2, "rebuffer16678/Y", HB1xp67_R, 39.7, 88.2, 88.3, 3.68
   rebuffer16692, HB1xp67_R, 1, 9.0, 55.1, 725.2, "load_slew37248/Y", BUFx16f_L, 26.5, 17.8, 94.6, 20.47
   rebuffer1051, BUFx5_R, 16, 8.6, const, const, "rebuffer811/Y", BUFx2_SL, const, const, const, 19.15
   rebuffer628, BUFx3_R, 15, 9.4, const, const, "load_slew34515/Y", BUFx3_R, const, const, const, 22.51
   rebuffer18685, BUFx3_L, 1, 35.6, 43.9, 152.2, "_33928_/Y", INVx1_R, 43.8, 143.4, 144.7, 9.20
   rebuffer17262, HB1xp67_R, 1, 0.7, 34.1, 395.4, "load_slew60743/Y", BUFx2_R, 34.0, 25.6, 25.7, 2.67
   rebuffer14129, BUFx3_L, 14, 20.4, 43.2, 89.3, "rebuffer14128/Y", BUFx6f_SL, 39.4, 53.5, 64.1, 25.90
   rebuffer61855, HB1xp67_SL, 1, 0.4, 22.0, 146.1, "rebuffer18621/Y", BUFx12f_SL, 21.5, 21.7, 22.5, 16.86
   rebuffer6151, BUFx2_R, 1, 22.3, 29.0, 650.9, "u_slice1/fch_addr[31]", dqe_slice, 29.0, 107.2, 107.2, 4.40
   rebuffer5254, HB1xp67_R, 4, 1.8, 35.4, 520.7, "load_slew37595/Y", BUFx2_R, 35.4, 46.2, 46.2, 5.53
   rebuffer4217, HB1xp67_L, 2, 2.8, 40.0, 667.0, "pbuf0.data_out[410]/QN", SDFHx1_R, 40.0, 80.7, 80.7, 4.28
   rebuffer4259, HB1xp67_R, 1, 0.2, 51.1, 618.6, "pbuf0.data_out[425]/QN", SDFHx1_R, 51.1, 54.3, 54.3, 2.48
   rebuffer4139, BUFx2_R, 1, 0.1, 46.3, 674.5, "rebuffer4140/Y", HB1xp67_R, 46.3, 85.8, 85.8, 3.62
   rebuffer17487, BUFx3_SL, 2, 54.7, 35.2, 263.0, "load_slew43875/Y", HB1xp67_L, 35.2, 178.2, 179.2, 9.51
   rebuffer3273, HB1xp67_R, 1, 0.8, 34.9, 891.5, "load_slew37172/Y", HB1xp67_R, 34.9, 38.1, 38.1, 1.47
   rebuffer6456, BUFx3_SL, 1, 48.2, 39.2, 347.2, "load_slew49781/Y", BUFx3_R, 39.2, 62.8, 65.6, 11.21
   rebuffer3206, HB1xp67_L, 1, 0.3, 32.6, 694.3, "pbuf0.data_out[86]/QN", SDFHx1_R, 32.6, 35.3, 35.3, 1.08
   rebuffer6902, BUFx2_L, 1, 39.4, 55.8, 517.1, "_35507_/Y", INVx1_L, 55.7, 123.4, 125.4, 9.73
   rebuffer13449, BUFx3_R, 9, 24.8, 28.7, 314.3, "_50000_/Y", INVxp67_R, 28.7, 214.1, 214.1, 9.42
   rebuffer2138, BUFx3_L, 1, 25.0, 51.4, 180.8, "load_slew54810/Y", BUFx2_R, 51.1, 63.0, 64.5, 7.57

The sampled cells have from 89 to 892 ps of setup slack at their inputs,
and input edges of 22 to 72 ps. In the final layout none of them is needed
for a limit, and none lies on a path near its setup limit.

Cause of the load_slew cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's slew repair also repairs for crosstalk, although no
crosstalk model is asked for. On wires into or over hardened blocks, and on
resets, it sharpens edges and cuts long nets against what switching
neighbours could throw onto them. At the top's global route it reports
21,769 such nets and 4,590 long wires, and inserts 27,423 buffers in 25,369
nets, although the slew, capacitance and fanout limits hold without them.
Nothing in the constraints or the flow asks for this repair. It is on by
default, and a setting of the router's own, kept in the database, turns it
off. The router's sign-off aim, which the flow does not use, would add
further repairs of this kind. The setting and the router's messages are
described in ``tools/README.rst`` (Noise repair).

The global route stage was run twice on the clock tree database of the
release build, once as committed and once with the noise repair turned off
before the stage's first repair. The later stages were then run on each
result.

.. list-table:: Global route of the top with and without the noise repair
   :header-rows: 1

   * - figure
     - release build
     - as committed
     - noise repair off
   * - buffers from the slew repair, nets repaired
     - 27,423 in 25,369
     - 27,423 in 25,369
     - 18 in 18
   * - hold buffers of the stage
     - 4,511
     - 4,508
     - 4,858
   * - cells after the stage
     - 87,683
     - 87,680
     - 65,643
   * - standard cell area after the stage
     - 10,868.8 um2
     - 10,868.6 um2
     - 8,765.8 um2
   * - SS core_clk setup WNS after the stage
     - -24.5 ps
     - 2.0 ps
     - 54.7 ps
   * - FF core_clk hold WNS after the stage
     - 10.1 ps
     - 10.1 ps
     - 11.2 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
     - 0
   * - gcell edges over the adjusted capacity after the
       incremental route (all with free tracks)
     - 5,030
     - 6,748
     - 2,694
   * - stage wall time on four threads
     - not recorded
     - 64 s
     - 32 s
   * - cells after the final stage
     - 91,640
     - 91,605
     - 69,067
   * - ``load_slew``, ``rebuffer``, ``hold`` cells in the final netlist
     - 23,934, 12,191, 12,844
     - 23,930, 12,191, 12,819
     - 161, 12,858, 13,041
   * - standard cell area in the final layout
     - 11,083.3 um2
     - 11,082.7 um2
     - 8,949.3 um2
   * - SS core_clk setup WNS, FF core_clk hold WNS, final
     - 24.9 ps, 12.1 ps
     - 25.4 ps, 12.3 ps
     - 53.1 ps, 14.4 ps
   * - detailed route violations
     - 0
     - 0
     - 0

With the noise repair off the ``load_slew`` class is gone, and setup,
hold, slew and load still close at global route and after the routed
repair, which met all four after two rounds in all three runs. The
``rebuffer`` and ``hold`` classes do not change, since they come from
other repairs.

The price is in the edges into the slices. At global route of the
committed flow the slowest edge at a slice input is 95 ps, and the router
warns of 40 inputs over its own aim of 71 ps. With the noise repair off the
slowest is 205 ps and 1,108 of the 1,808 slice inputs are over 71 ps, all
of them within the slice's own limits of about 320 ps.

Cause of the rebuffer cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rebuffer`` cells come from the repairs inside timed global
placement (``global_placement -timing_driven``), which reports an area
increase of 55.7 % there, and they stay in the netlist. Its
``-keep_resize_below_overflow 0`` leaves the netlist alone; it was not
tried.

Hold buffers
------------

Of the 12,844 hold buffers, 6,566 drive an SI pin of a scan flip-flop,
5,345 drive another hold buffer, 694 a D pin, 8 a slice pin and the rest
logic. Traced back from every SI pin of the 13,603 scan paths of the
stitched chains, 10,832 hold buffers (84 %) stand on scan paths, in chains
of one to four cells (median two) on 6,563 paths. The padded paths are all
on the core_clk chains 32 to 39; the ft_clk and reg_clk chains have eight
between them.

The padded scan paths are those whose two flip-flops hang below different
clock gates or band trees. Neighbours in a chain are chosen by place after
global placement, before the clock tree exists.

.. list-table:: Scan paths at FF (release build, extracted parasitics)
   :header-rows: 1

   * - paths
     - count
     - on different leaf buffers
     - below different gates or band trees
     - hold slack, median
   * - padded
     - 6,563
     - 6,537 (99.6 %)
     - 6,327 (96.4 %)
     - 34.2 ps with padding, 8.9 ps without
   * - not padded
     - 7,040
     - 3,635 (51.6 %)
     - 1,287 (18.3 %)
     - 27.5 ps

The clock arrival at the two flip-flops differs little. Between padded
neighbours the difference of the early arrivals is within -4.3 to 5.2 ps
for 80 % of the paths (18 ps at most). What costs hold is the derate. A
hold check takes the launch clock early (0.95) and the capture clock late
(1.05), and the common part of the two clock paths is credited back. Below
different gates the paths part at the band tree, so 130 to 260 ps of the
clock paths is not shared, and the derates take 13 to 26 ps from the check
in 19 of the 20 samples below. The twentieth pair shares its leaf and
loses 0.2 ps. Over the 20 padded samples, the late capture minus the early launch
less the credit comes to 18.8 ps (median, up to 40.3 ps), against 2.1 ps
(mean, at most 9.2 ps) over 20 unpadded paths drawn alike.

Without its padding a padded path would still meet hold at FF with a median
slack of 8.9 ps (the slack less the delay of the hold cells on the path).
688 of the 6,563 would fail hold, 104 by more than 10 ps. 2,922 meet
hold but not the flow's 10 ps hold margin, which comes on top of the
constraints' 8 ps hold uncertainty. A further 2,953 would meet the margin
as well in the final layout; they were padded at an earlier stage, on
estimated wires.

.. csv-table:: Padded scan paths at FF (ps, um); leaves are the clkbuf_leaf buffers, with the gated net after the index
   :header: launch flip-flop, capture flip-flop, launch leaf, capture leaf, early arrival difference, common path credit, hold skew after credit, distance, hold cells, hold cell delay, hold slack, slack without padding
   :widths: auto

   "regs.wdata_q[45]", "regs.wdata_q[55]", 0__14842_, 0__14842_, -0.1, 44.5, 0.1, 1.03, 1, 14.6, 22.8, 8.2
   "xbar.buf[2].entry[3].desc_q[29]", "xbar.buf[2].entry[7].desc_q[34]", 5__14880_, 9__14876_, -4.2, 24.2, 12.2, 3.46, 2, 28.6, 38.7, 10.1
   "xbar.buf[3].entry[0].desc_q[76]", "xbar.buf[3].entry[5].desc_q[68]", 2__14871_, 1__14866_, 16.8, 20.7, 40.3, 7.29, 3, 48.7, 35.9, -12.8
   "xbar.buf[3].entry[2].desc_q[43]", "xbar.buf[3].entry[6].desc_q[75]", 8__14869_, 6__14865_, 7.9, 20.7, 30.5, 5.99, 3, 41.0, 36.6, -4.3
   "xbar.buf[2].entry[11].desc_q[89]", "xbar.buf[2].entry[10].desc_q[98]", 7__14872_, 10__14873_, 0.1, 28.7, 13.7, 4.97, 1, 16.9, 27.7, 10.8
   "xbar.buf[2].entry[11].desc_q[6]", "xbar.buf[2].entry[1].queue_q[1]", 2__14872_, 2__14882_, -2.0, 24.2, 15.5, 8.26, 1, 15.5, 37.9, 22.5
   "xbar.buf[1].entry[4].desc_q[27]", "xbar.buf[1].entry[1].desc_q[78]", 4__14903_, 2__14906_, 8.1, 16.9, 34.0, 6.64, 3, 54.3, 48.1, -6.2
   "xbar.buf[1].entry[11].desc_q[53]", "xbar.buf[1].entry[2].desc_q[53]", 3__14896_, 4__14905_, 0.1, 30.1, 13.2, 1.13, 1, 15.7, 23.2, 7.6
   "xbar.buf[3].entry[9].desc_q[101]", "xbar.buf[3].entry[8].desc_q[62]", 3__14862_, 5__14863_, 4.5, 24.1, 23.8, 0.86, 3, 40.8, 38.5, -2.3
   "xbar.out[1].desc_q[49]", "xbar.buf[1].entry[8].desc_q[125]", 1__14853_, 4__14899_, 0.6, 16.9, 25.5, 10.58, 1, 19.2, 38.7, 19.4
   "xbar.buf[1].entry[7].desc_q[20]", "xbar.buf[1].entry[0].desc_q[31]", 6__14900_, 4__14907_, 7.7, 16.9, 34.0, 10.37, 3, 39.0, 43.9, 4.9
   "xbar.buf[3].entry[9].desc_q[16]", "xbar.buf[3].entry[3].desc_q[110]", 3__14862_, 2__14868_, 3.5, 24.1, 22.4, 4.43, 2, 28.9, 32.4, 3.5
   "xbar.buf[0].entry[6].desc_q[23]", "xbar.buf[0].entry[3].desc_q[84]", 4__14889_, 5__14892_, -0.2, 25.0, 17.2, 2.75, 2, 27.8, 32.7, 4.9
   "xbar.buf[2].entry[7].desc_q[89]", "xbar.buf[2].entry[2].desc_q[83]", 8__14876_, 8__14881_, -0.1, 20.7, 19.8, 4.21, 2, 31.4, 39.3, 7.9
   "xbar.buf[2].entry[10].desc_q[54]", "xbar.buf[2].entry[6].desc_q[49]", 0__14873_, 0__14877_, 1.1, 24.2, 19.6, 6.21, 2, 29.1, 35.9, 6.8
   "axi.beat_data[206]", "axi.r_data_q[7]", 8__14846_, 21_clock_south_out, 0.5, 24.7, 18.8, 10.58, 2, 29.4, 36.7, 7.3
   "axi.first_error_q[204]", "axi.first_error_q[172]", 47_clock_south_out, 50_clock_south_out, -1.0, 24.7, 15.8, 9.50, 1, 17.0, 28.5, 11.5
   "xbar.buf[3].entry[11].desc_q[104]", "xbar.buf[3].entry[10].desc_q[42]", 2__14860_, 1__14861_, 1.6, 29.0, 15.0, 1.19, 1, 16.9, 23.6, 6.7
   "arbiter.slice[1].entry[0].entry_q[20]", "arbiter.slice[1].entry[3].entry_q[41]", 2__14839_, 2__14837_, 0.5, 30.7, 14.1, 2.27, 1, 16.3, 24.6, 8.3
   "arbiter.slice[0].entry[1].entry_q[17]", "arbiter.slice[1].entry[3].entry_q[36]", 3__14836_, 2__14837_, 3.6, 24.7, 23.3, 5.35, 2, 28.8, 31.5, 2.7

At SS the same padding is worth 55 ps (median), and only 6 padded paths
would fail hold there without it.

The levers are in the stitching and in the margin. Neighbours kept below
the same clock gate or band tree would keep the credit, and the hold
margin at FF on top of the uncertainty decides about 2,900 paths by
itself. Neither was tried here.

Runs and inputs
---------------

Every run read the release build (databases of the top's clock tree
and final stages, the final parasitics, the scan chain list and the
slice's views) and ran on cores 11 to 14 with four threads. The stages
were run directly, as ``tools/pnr.mk`` runs them:

.. code-block:: text

   LEVEL=dqe_top $(PNR) -log build/flow/dqe_top/5_1_global_route.log flow/global_route.tcl
   LEVEL=dqe_top $(PNR) -log build/flow/dqe_top/5_2_detail_route.log flow/detail_route.tcl
   LEVEL=dqe_top $(PNR) -log build/flow/dqe_top/5_3_eco.log flow/eco.tcl
   LEVEL=dqe_top $(PNR) -log build/flow/dqe_top/6_1_final.log flow/final.tcl

The run without the noise repair used ``FLOW_VARIANT=quiet`` with an empty
settings file, and a copy of ``flow/global_route.tcl`` that turns the noise
repair off after ``open_stage``. The setting is kept in the database, so the
later stages of the variant ran as committed and kept it. The committed
global route was run a second time alone on the cores for its wall time;
both runs gave the same results.

The samples came from one-off timing runs on the final database, which
are not part of the flow. They read the SS or FF libraries as
``read_libraries`` does, the constraints with the clock tree built, and
the final parasitics, and for the removal estimate the placement
estimates instead.

Not checked
-----------

* Sign-off of a layout without the noise repair. The slower edges into the
  slices (up to 205 ps at global route) are inside every limit the timer
  knows, but sign-off's own view of crosstalk was not run.
* The removal estimates take the wires from the placement, not from a new
  route.
* The committed global route gives a setup WNS of 2.0 ps, against -24.5 ps
  in the release build's log from the same database. The rerun also moves
  213 cells off the most sagging supply rails, which the release build's
  log does not show. The cause was not found; the final stages of both
  end within 1 ps of each other.
* The ``rebuffer`` class and the hold levers were diagnosed only.
