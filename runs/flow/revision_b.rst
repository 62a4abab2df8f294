Revision B
==========

The change
----------

In the release 1.3 workload the 42 register files drew about 209 mW of the
block's 250.64 mW at TT, because each edge of ``rclk`` and of ``wclk``
costs 1.345 pJ and both clocks ran in every cycle. Revision B (release 1.4)
gates both clocks of every register file with its port's enable
(``bf5a2de``), which adds 84 clock gates, 20 in each slice and 4 for the
top's two tag tables. ``c0e05d1`` took the limits and the testbench from the
lock, with 3 mW added to each register file for the drop, and the error
record change into the RTL.

The slice was then built from synthesis to its views at four threads, with
the flow of ``8738729`` and ``bf763c8`` as it was being written. The runs
below are these trials. Timing is the flow's own, with its extraction, at
SS unless a corner is named. The figures marked scratch come from timing
runs of the trial's stage databases with the flow's settings (scripts not
committed). Skew among flip-flops is taken as the clock check takes it, from
the insertion delay midway between early and late at each flip-flop. On
release 1.3's slice this gives exactly the figures of that build's ``make
clock-report`` (27.6 ps at SS and 23.3 ps at FF).

Clock tree with gated register files
------------------------------------

A register file clock pin takes 25 fF. An ICGx1 driving it would give an
edge of about 330 ps at SS, and the clock tree stage, which hangs each pin
under a buffer of its own below the nearest flip-flop leaf of its net, would
find no register below the gate and stop (Design review, B1). The gate
therefore drives the pin's BUFx8 buffer (``clkmacro``). ``flow/clock_tree.tcl``
takes the gate's clock input off before the tree is built, places the gate
beside the pin, and afterwards tries the gate's clock input on the nearest
flip-flop leaf and on up to three nets above it. It keeps the tap that
brings the pin nearest the mean arrival of the leaf's flip-flops, and pads
ahead of the gate while the pin is more than 5 ps early.

The first trial had no padding and took its leaves from ``register_leaves``,
which counted a clock gate as a register, so a net whose only registers are
clock gates was a leaf too. Sixteen of the 20 pins came more than 5 ps
early, the worst 25.6 ps by the stage's own count. The context state pins
were measured against such a net, so their -7.0 and -8.5 ps said little
about their flip-flops, and before repair the worst setup path of the stage
ended at their read address:

.. code-block:: text

   clock: u_context_state.u_macro/rclk on clkmacro5641 behind u_context_state.u_read_gate.u_icg from clknet_1_0_0_core_clk, -7.0 ps from the registers of clknet_3_0__f_core_clk
   clock: u_window3.u_macro/rclk on clkmacro5649 behind u_window3.u_read_gate.u_icg from clknet_3_0__f_core_clk, -25.6 ps from the registers of clknet_leaf_12_core_clk
   SS core_clk setup: WNS -53.7 ps, TNS -104.3 ps, 3 failing endpoints

The slice now takes flip-flop leaves only (``macro_clock_flop_leaves``) and
pads early gated pins (``clock_balance_tolerance``, 5 ps). From
``build/flow/dqe_slice/4_1_clock_tree.log`` of the trial:

.. code-block:: text

   clock: 20 register file clock pins off the tree, 20 of them gated
   clock: u_context_state.u_macro/rclk on clkmacro5653 behind u_context_state.u_read_gate.u_icg from clknet_3_0__f_core_clk, 1 pads, +1.4 ps from the registers of clknet_leaf_18_core_clk
   clock: u_window0.u_macro/rclk on clkmacro5667 behind u_window0.u_read_gate.u_icg from clknet_3_4_0_core_clk, 0 pads, -8.8 ps from the registers of clknet_leaf_65_core_clk
   clock: u_window6.u_macro/wclk on clkmacro5755 behind u_window6.u_write_gate.u_icg from clknet_3_2__f_core_clk, 0 pads, -8.5 ps from the registers of clknet_leaf_37_core_clk
   clock: u_window7.u_macro/wclk on clkmacro5768 behind u_window7.u_write_gate.u_icg from clknet_3_2__f_core_clk, 1 pads, +9.1 ps from the registers of clknet_leaf_37_core_clk

Sixteen pins took one pad. Four stayed 7.2 to 8.8 ps early with none,
because the smallest pad would have left them further off.

.. list-table:: Clock tree stage of the slice
   :header-rows: 1

   * - figure
     - release 1.3
     - trial
   * - clock buffers of the tree builder (leaf buffers)
     - 126 (115)
     - 145 (115)
   * - levels, path depth
     - 6, 5 to 6
     - 8, 6 to 8
   * - latency by the tree builder
     - 223.1 to 244.2 ps
     - 270.3 to 281.5 ps
   * - register file clock pins from their leaf's flip-flops
     - +0.8 to +15.1 ps, ungated
     - -8.8 to +9.1 ps, gated
   * - setup WNS after repair
     - +39.9 ps
     - +44.0 ps
   * - hold WNS after repair, SS and FF
     - +15.8, +9.8 ps
     - +23.2, +9.8 ps

The enables were timed to each gate's ENA pin at SS (scratch), at the
clock tree stage with estimated parasitics and on the routed layout of the
final stage. From the gate's clock input to the macro pin, gate, buffer and
wires take 81.9 to 101.9 ps at the tree stage and 81.6 to 104.6 ps routed,
against the plan's estimate of about 40 ps for the gate.

.. list-table:: Enable slack at the register file gates, SS (ps)
   :header-rows: 1

   * - gates
     - clock tree stage
     - routed
   * - context read (2)
     - 192.0, 192.3
     - 38.8, 39.3
   * - context write (2)
     - 614.2, 617.6
     - 495.1, 501.4
   * - window read (8)
     - 386.8 to 541.5
     - 228.2 to 428.3
   * - window write (8)
     - 176.9 to 224.0
     - 71.9 to 109.2

The context read gates lost 153 ps between the two stages. Their worst path
starts at a stage register of the context pipeline, whose clock arrived at
300.2 ps at the tree stage and at 367.8 ps routed, and its logic took 85 ps
more. The gate's own clock stayed at about 188 ps. The repair rounds on the
routed layout made the flip-flops later and left the gated branches as they
were (see Repair on the routed layout). On the routed layout the macro clock
pins arrive at 281.6 to 320.7 ps against flip-flops at 332.9 to 406.4 ps
(mean 355.0 ps, late arrivals), while in release 1.3 the pins lay at 248.1
to 279.8 ps among flip-flops at 242.3 to 271.1 ps. So the pins keep the
arrival of their leaf at the tree stage but not after repair.

.. list-table:: Paths at the context macros, routed, SS (ps, scratch)
   :header-rows: 1

   * - path
     - release 1.3
     - trial
   * - context state read to the fetch decision and write-back (the loop)
     - +80.6
     - +83.9
   * - context address read, worst
     - +356.0
     - +340.7
   * - read address into the context address macro
     - +72.3
     - +11.1
   * - read address into the context state macro
     - +61.4
     - +11.9

The loop kept its slack. The read address paths into the context macros
lost 50 to 60 ps, as the pins now come earlier against the registers that
launch the address. The macro clock pins had edges of 43.3 to 44.6 ps and
the gates' outputs 17.1 to 35.8 ps at SS. Sign-off's setup report lists
only the five worst paths, and in release 1.3 these were all credit arbiter
paths (worst +30.0 ps), so the loop's figure at sign-off needs its own
report.

In the top's trial the four tag table pins hung at -5.7 to +11.0 ps from
their leaf's flip-flops. Routed, their gates' enables had 286.9 ps or more
at SS and the paths from the tag table reads 367.9 ps or more (scratch).

Repair on the routed layout
---------------------------

The trial's routed stages were first run with the repair of release 1.3.
The rounds met their targets after three rounds at +10.6 ps, and the final
stage then found a failing path, from ``core_rst_n`` to a credit arbiter
register, and slow clock edges:

.. code-block:: text

   eco: setup, hold, slew and load met on the routed layout after 3 rounds
   SS core_clk: worst clock pin slew 121.0 ps at u_response_writer.beat_data[254]$_DFF_P_/CLK
   TT core_clk: worst clock pin slew 101.8 ps at u_response_writer.beat_data[251]$_DFF_P_/CLK
   SS core_clk setup: WNS -5.7 ps, TNS -5.7 ps, 1 failing endpoints

The rounds kept the port budgets as read at the start, while the final
stage, like sign-off, counts them from the register nearest the mean clock
arrival, which the rounds' trims had moved. The slow edges were those of one
leaf, slow from global route on (181.7 ps at SS at
``u_response_writer.beat_data[251]``), which the rounds did not mend.

``bf763c8`` reads the constraints again in every round and, in every round,
resizes the leaf of each register clock pin slower than 72 ps at SS
(``clock_slew_limit_slow``, which stands for sign-off's 60 ps at TT) or gives
the pin a buffer of its own. In the trial the first round found 21 such
pins, all below the leaf fed from ``clknet_leaf_0_core_clk``, and no size of
that leaf was fast enough, so each of the 21 got a buffer:

.. code-block:: text

   clock: 21 register clock pins slower than 72 ps at the slow corner
   clock: u_response_writer.beat_data[251]$_DFF_P_/CLK behind its own BUFx24_ASAP7_75t_R from clknet_leaf_0_core_clk, edge 12.8 ps instead of 121.9, -17.8 and -6.8 ps from the mean
   clock: u_slice_registers.request_wdata[6]$_DFF_P_/CLK behind its own BUFx6f_ASAP7_75t_R from clknet_leaf_0_core_clk, edge 16.6 ps instead of 24.5, +65.9 and +22.4 ps from the mean
   clock: window 364.0 to 390.0 ps late at the slow corner, 147.5 to 173.5 ps early at the fast one
   clock: 123 leaves still outside the window after the trims
   eco: setup, hold, slew and load met on the routed layout after 4 rounds

The list is taken once a round. As the first buffers took load off the
leaf, the edges of the pins left on it fell (24.5 ps for the last one), but
each still got a buffer, and the register port's write data flip-flops came
up to 65.9 ps after the mean behind theirs. The second round's trims then
aimed at a window 59 ps later than the first round's (304.6 to 330.6 ps) and
left 123 leaves outside it. Setup fell to -75.2 and -77.0 ps after the first
two rounds and was met again after the third.

.. list-table:: Final stage of the slice
   :header-rows: 1

   * - figure
     - repair of release 1.3
     - with ``bf763c8``
   * - setup WNS, TNS at SS
     - -5.7, -5.7 ps
     - +10.2, 0 ps
   * - hold WNS at SS, FF
     - +29.3, +13.6 ps
     - +29.3, +10.7 ps
   * - worst clock pin slew at SS, TT
     - 121.0, 101.8 ps
     - 59.9, 48.0 ps
   * - skew among flip-flops at SS, FF (scratch)
     -
     - 68.0, 39.1 ps
   * - standard cells
     - 3,482.3 um2, 35,307 cells
     - 3,545.4 um2, 36,227 cells
   * - routing violations
     - 0
     - 0

Sign-off's electrical and slack groups passed on the slice of the trial
with ``bf763c8`` (13 of 13 and 36 of 36 items). The skew is over the tree's
30 ps at both corners. The latest flip-flops at SS are the register port's
write data (``u_slice_registers.request_wdata``) at 377.5 ps, against a mean
of 328.6 ps. The own buffers mend the edge and can cost skew, as in run
record Clock pin slew at the slice reset registers, and here the trims then
pulled most of the tree after them.

The deeper slice tree
---------------------

The tree builder made the slice's tree deeper on the new placement, and
the cause was not found. Both trees have 115 leaf buffers, but the trial
has 30 buffers above them against 11. The seven flip-flop clock gates and
the spans of their sinks are placed much as in release 1.3 (a scratch query
of both detailed placements). The
committed ``flow/clock_tree.tcl``, run on release 1.3's detailed placement,
gives release 1.3's tree again (126 buffers, 6 levels, 223.1 to 244.2 ps and
the same 20 pin lines), so the tree builder is reacting to the new netlist or
its placement, not to the changed script.

.. list-table:: Insertion delay of the slice's flip-flops (ps)
   :header-rows: 1

   * - figure
     - release 1.3
     - trial
   * - clock tree stage, SS, mean (scratch)
     - 226.0
     - 276.5
   * - routed, SS, mean (scratch)
     - 236.1
     - 328.6
   * - routed, FF, mean (scratch)
     - 130.1
     - 176.8
   * - views, SS, TT, FF
     - 242.1, 173.1, 134.4
     - 341.9, 241.3, 184.3

About half of the rise at SS is in the tree as built and the rest came with
the repair rounds above. The top balances its tree to the slice's views, and
in the top's trial the registers' mean arrival was 591.0 ps against 518.3 ps
in release 1.3. The cause of the deeper tree was not found, and it did not
come back once the spares were in and the gates stayed on the tree (section
Gates on the tree), where the slice's views give 250.8 ps at SS.

Spare cells
-----------

The spare cell stage (``flow/spare_cells.tcl``, stage ``2_4_spare_cells``)
runs between the scan swap and global placement. It lays a grid of cluster
centres whose pitch is the 25 um reach times the square root of two, moves a
centre off blocked rows to the nearest free sites and drops it where none is
within reach, and places each cluster fixed: inverters, NAND2, NOR2, AOI21,
OAI21, buffers, XOR2 (the reduced list has no multiplexer) and SDFHx1 scan
flip-flops, inputs on TIELOx1 cells of at most eight pins, outputs open. The
flip-flops take core_clk and scan_en, so that the tree clocks them and the
stitch stage puts them on the chains. The share is 1% of the cells that the
level is expected to place. Sign-off's equiv, rtl, structure, gatesim and
placement groups took every kind, on a routed release 1.3 slice with the
clusters added and on trial layouts of both levels, so no kind was left out.

In the first trial with spares, four of the slice's clusters sat in the pin
strips below and above the macro rows, which hold the port registers. The
register port's write data flip-flops then spread along the south edge, and
their leaf (``clknet_leaf_40_core_clk``) arrived about 60 ps before the
latest flip-flops, with edges of 64 ps that no trim could pad without making
them slower. The skew among flip-flops came to 69.3 ps at SS. The slice now
keeps its clusters out of the pin strips (``spare_edge_strip``), and the
farthest standard cell lies 21.0 um from a cluster in the trial. In the top
it is 29.1 um, in the middle of the packet buffer band of channel 0, where
the stage finds no free rows.

Gates on the tree
-----------------

With the spares in, the taps of the gates up the tree lay up to 70 um from
the gates beside their pins, on nets that also drive the tree's buffers. The
routed slice of that trial had edges of 84 to 119 ps at six gates' clock
inputs, and the long branches slowed the nets that carry them (skew 33.1 ps
at SS):

.. code-block:: text

   clock: slew 118.7 ps at u_window4.u_write_gate.u_icg/CLK (clock gate pin), over the limit of 60.0 ps
   clock: slew 119.5 ps at u_window5.u_write_gate.u_icg/CLK (clock gate pin), over the limit of 60.0 ps
   clock dqe_slice SS: largest skew 33.1 ps against 30.0 ps, largest slew 119.5 ps against 60.0 ps; 2 s: FAIL, 7 faults

The gated pins now stay on the tree (``1acd2b5``). The clock tree stage
places each gate beside its pin and inserts the pin's buffer behind it
before the tree is built, and the tree builder balances the pin through gate
and buffer as it does any register behind a clock gate. It sized six of the
slice's gates up to ICGx2 and took faster Vt flavours for others. At the
tree stage of the trial the pins lay +17.2 to +21.7 ps from the flip-flops'
mean and the gates' clock inputs had edges of 31 to 39 ps, and the tree had
167 buffers in 7 levels (latency 222.7 to 251.3 ps by the tree builder,
macro pins included). The repair rounds then resize or pad each pin's buffer
towards the flip-flops' mean. On the routed slice the 20 pins lay at 235.6
to 241.6 ps against flip-flops at 221.7 to 252.8 ps (mean 240.3 ps, midway
between early and late at SS), and the slice's insertion delay in its views
came to 250.8 ps at SS against 242.1 ps in release 1.3.

The slow-pin buffers of ``bf763c8`` also took pins that were no longer slow
when their turn came. A pin now gets its own buffer only if its edge is
still slow by then, and a register file clock buffer whose edge passes 57 ps
at SS takes the next size in any round.

Slice trims at the flip-flops' limit
------------------------------------

The trims resize or pad a leaf only within an edge limit. With the tree's
60 ps at SS as that limit, a leaf whose flip-flops already had 60.8 ps
(``clknet_leaf_85_core_clk``) could not be padded, and it stayed 31 ps
before the latest flip-flops. Sign-off judges flip-flop clock edges at TT
against 60 ps, which is about 72 ps at SS, so the slice's trims now take
``clock_slew_limit_slow`` for flip-flop leaves, and register file pins keep
90% of the tree's limit, since the clock check judges them at SS itself.

.. list-table:: Routed slice, gates on the tree (``make clock-report`` and the final stage)
   :header-rows: 1

   * - figure
     - trims at 60 ps
     - trims at 72 ps (``713bad8``)
   * - skew among flip-flops at SS, TT, FF
     - 31.0, 24.5, 21.2 ps
     - 24.8, 20.1, 17.6 ps
   * - worst slew at register file pins, buffers and gates, SS, TT, FF
     - 48.9, 32.1, 25.1 ps
     - 44.6, 29.9, 25.3 ps
   * - setup WNS at SS
     - +29.2 ps
     - +29.5 ps
   * - hold WNS at SS, FF
     - +32.5, +14.1 ps
     - +28.1, +12.7 ps
   * - leaves outside the window after the last trim round
     - 1
     - 0

The top's trial with the gates on the tree met its clock check at every
corner (skew 26.8, 25.5 and 25.0 ps, slew 48.5, 31.9 and 23.2 ps at SS, TT
and FF) with setup +58.8 ps at SS.

Placement padding of the pbuf_out buffers
-----------------------------------------

In releases 1.2 and 1.3 detailed placement packed the 288 port buffers of
each east corner into a few rows, and the corners' drop rose to 1.346% on
VDD and 1.334% on VSS (run record Area recovery of the top, section Power of
the pbuf_out output buffers). The top's placement now pads every buffer that
drives a ``pbuf_out`` port by five sites on each side, found by query before
each placement step:

.. code-block:: text

   placement: 576 buffers driving pbuf_out* padded by 5 sites

.. list-table:: The cells that drive the pbuf_out ports, final DEF
   :header-rows: 1

   * - figure
     - release 1.3
     - top's trial
   * - cells
     - 573 BUFx2, 3 BUFx3
     - 568 BUFx2, 8 BUFx3
   * - south group, x and y
     - 431.1 to 437.7, 34.6 to 38.6 um
     - 427.4 to 437.4, 31.1 to 38.6 um
   * - north group, x and y
     - 432.5 to 437.7, 152.6 to 157.7 um
     - 426.8 to 437.4, 152.6 to 160.4 um
   * - most port buffers in one 4 um square, south and north
     - 185, 220
     - 75, 75

The drop at the east corners with the padding comes from sign-off's ir
check of the release build. The register files' power changes in the same
revision, so that check does not show the padding's part alone.

What failed on the way
----------------------

* The first trial's leaves and no padding: 16 of 20 gated pins more than
  5 ps early, and -53.7 ps at the context state macro's read address before
  repair.
* The repair of release 1.3 on the gated tree: -5.7 ps at the final stage
  and clock edges of 121.0 ps at SS.
* The slow-pin buffers of ``bf763c8``: the register port's write data 65.9 ps
  late, and a skew of 68.0 ps at SS that no round mends.
* Spare clusters in the slice's pin strips: the register port's leaf 60 ps
  early and a skew of 69.3 ps at SS.
* Gates tapped up the tree with the spares in: gate clock edges of 84 to
  119 ps on the routed slice.
* Trims within the tree's 60 ps at SS: a skew of 31.0 ps at SS, one leaf
  left 31 ps early.

Not checked:

* sign-off's clocks group on the trials before the release build;
* how early the first trial's context state pins really were, since its
  layout was overwritten;
* sign-off on the top's trial, of which only the tag table pins, their
  enables and the ``pbuf_out`` buffers were read.

Release build
-------------

The figures of the release build are in run record Release sign-off runs,
section Release 1.4.
