Floorplan, power grid and pin plan
==================================

The engine is built in two levels. The slice (``dqe_slice``) is placed,
routed and hardened once, and the top (``dqe_top``) places four copies of its
abstract in one row between a south band and a north band. This document
gives the outline of each level with its derivation, the placement of the
macros, the pins, the power grid, the clock trees and the routing, and the
views that the slice hands to the top. The flow scripts are in ``flow/``,
with the figures of each level in ``flow/dqe_slice/settings.tcl`` and
``flow/dqe_top/settings.tcl``. Coordinates are in micrometres from the lower
left corner of the die.

Slice
-----

Outline
~~~~~~~

The starting utilization is the area of the standard cells of the
synthesized netlist (before the scan flops are swapped in and before any
repair), the tap cells and the macros, over the core area. This is the
figure that the floorplan command's ``-utilization`` and the sign-off
report use. The plan asks for 52%.

The synthesis used here gives 2,760.4 um² of standard cells, the taps take
107.2 um² and the ten macros 2,715.3 um², 5,582.9 um² in all, so the core
must be about 10,736 um². The width follows from the top, which must stay
near 2.5:1 with the four slices in one row (see Top). The outline is
100.224 x 111.240 um (1,856 sites by 412 rows), with a margin of 1.08 um
between the die and the core. The core is 98.064 x 109.080 um (10,697 um²),
which puts that netlist at 52.2%. The floorplan stage stops if the starting
utilization leaves 49% to 55%, since the outline must then be redone. The
slice of release 1.8, whose credit arbiter is larger, starts at 54.8% in the
same outline, inside that range and over the 52% of the plan.

An earlier reading of the plan took the cells' share of the rows that the
macros and their keep-outs leave free. It gave a core of 8,828 um², on which
the placed cells filled about 69% of the area that the placer could use and
the routing on M2 to M5 could not close (run record Routing the slice on M2
to M5).

Macros
~~~~~~

The register files have all their signal pins on the west edge in M4, and
their M4 supply pins run east-west across their full width. Every macro is
therefore kept in R0 or MY, never turned by 90 degrees, so that the M5 straps
cross the supply pins. The macros of a pair face each other: the west one is
mirrored (MY), which puts its pins on its east edge, across a pin channel of
8.92 um from the pins of the east one (R0).

The macros stand in two rows, 4.32 um inside the south and north edges of
the core. The band of 31.2 um between the rows holds the logic and its
horizontal wires, and the strips outside the rows hold the port registers
and the wires to the pins. Each row has three pairs: the window pairs against
the west and east edges of the core and, in the south row, the context pair
in the middle. Window macro i holds word i of a block, so beat 0 fills the
south row (macros 0 to 3) and beat 1 the north row (macros 4 to 7), and each
pair holds the two words of one descriptor.

.. list-table:: Macros of the slice
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left
   * - ``u_window0``, ``u_window1``
     - fakeregfile_128x64
     - MY, R0
     - (3.726, 5.424), (21.006, 5.424)
   * - ``u_window2``, ``u_window3``
     - fakeregfile_128x64
     - MY, R0
     - (70.686, 5.424), (87.966, 5.424)
   * - ``u_window4``, ``u_window5``
     - fakeregfile_128x64
     - MY, R0
     - (3.726, 72.240), (21.006, 72.240)
   * - ``u_window6``, ``u_window7``
     - fakeregfile_128x64
     - MY, R0
     - (70.686, 72.240), (87.966, 72.240)
   * - ``u_context_address``, ``u_context_state``
     - fakeregfile_64x64
     - MY, R0
     - (38.286, 5.424), (55.566, 5.424)

The macros are found by their master and the name of their wrapper instance,
never by a list of names. Each stands on the M4 track grid (0.048 um) so
that its pins lie on tracks, and on the strap grid of the next section. A
keep-out of 1.0 um around every macro is cut out of the rows. In each window
channel 1.62 um of rows stay open along the pins of each macro, for the tie
cells of the write masks and the buffers of the pins, and the middle of the
channel is a soft blockage: the placer leaves it to the wires, and the
legalizer may still put repair and hold buffers there.

.. figure:: images/dqe_slice.png

   The routed slice, with its standard cells and without wires or fill,
   drawn by ``make layout-images``.

Pins
~~~~

The slice's pins are on M5 on its south and north edges, spread over the
stretches below (fractions of the width of 100.224 um). The top's logic for
each group lies below or above the stretch.

.. list-table:: Pins of the slice
   :header-rows: 1

   * - edge
     - ports
     - pins
     - stretch
   * - south
     - ``rsp_``
     - 266
     - 0.03 to 0.42
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - 0.42 to 0.50
   * - south
     - ``fch_``
     - 67
     - 0.50 to 0.62
   * - south
     - ``sreg_``
     - 144
     - 0.62 to 0.97
   * - north
     - ``deq_``
     - 88
     - 0.03 to 0.35
   * - north
     - ``out_``
     - 147
     - 0.35 to 0.97

After global placement every data port of either level gets a BUFx4 next to
its pin, so that the net inside ends on one known cell and the pin's budget
does not hang on a long wire. The scan ports are buffered when the chains
are stitched: ``scan_out`` by a BUFx4 and ``scan_in`` by a delay cell
(HB3xp67), since with an input delay of 0 at the fast corner the first flop
of a chain would otherwise miss hold at the sign-off extraction.

Power grid
~~~~~~~~~~

.. list-table:: Power grid of the slice
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch of one net
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - straps, VDD and VSS alternating 2.16 um apart, the first 1.08 um from
       the core edge; these are the slice's supply pins
     - 0.12
     - 4.32

The rails join the straps at every crossing (M2 to M5), and each strap joins
the macro supply pins that it crosses (M4 to M5). Every macro edge lies
0.594 um west of a strap, so each 8.36 um macro is crossed whole by two VDD
and two VSS straps, and no strap ends half on a pin. With their spacing the
straps close about 11 of the 90 M5 tracks in each 4.32 um. The slice routes
signals on M2 to M5 and its clock on M4 and M5, and leaves M6 and above to
the top.

Clock tree
~~~~~~~~~~

core_clk is built as one tree with a skew limit of 30 ps and a slew aim of
60 ps at the slow corner, its wires estimated on M5. The register files'
clock pins are taken off before the tree, since the tree builder would put
them on a tree of their own, clocked well before the flip-flops around them.
Afterwards each pin gets a BUFx8 of its own beside it, hung on the net above
the nearest register leaf or on that leaf, whichever brings it closer to
the arrival at the leaf's registers. A register file's clock pin loads a net
like forty flip-flops, so it is never added to a leaf as it is.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. Setup is then repaired
at the slow corner and hold at both the slow and fast corners, with a
margin of 10 ps each, without moving any cell, since a moved register would
stretch its leaf. Every repair uses only the approved cells. The tree's skew
and slew bounds and the repairs' rule of moving no placed cell are the
router's own options, which its make include in ``tools/`` passes to the
scripts.

Routing
~~~~~~~

Global routing uses M2 to M5 with a capacity adjustment of 0.25 and stops on
overflow. Setup and hold are repaired again on the global routes, and the
changed nets are routed again. Detailed routing then runs on M2 to M5 and the
stage stops on any violation that is left. The technology file of the
platform has no antenna rules, so the antenna check runs and finds nothing by
construction. Fill cells of each threshold voltage complete every row. Up to
eight rounds of repair on the extracted routes follow while setup, hold, slew
or load is missed, with 15% of the slew limit and a tenth of each load limit
in hand, since the sign-off extraction reads up to a tenth more slew on long
nets than the flow's. The functional constraints hold ``scan_en`` at 0, so
the timer gives the scan enable tree no slew; the rounds check and repair
that tree's slew and load with the hold lifted. Each round routes again only
the nets whose pins it changed or moved.

The routed wires move the flip-flops' clock arrivals by several picoseconds
against the tree's estimate, so the rounds also trim core_clk. In the first
three rounds a clock gate whose flip-flops arrive more than 8 ps after the
mean moves up one level of the tree. In every round each leaf whose
flip-flops arrive more than 26 ps before the latest, at SS or at FF, is
resized or padded at its input up to that floor, within the slew limit. The
arrival of a pin is taken midway between its early and late arrival, as the
clock report takes it, and the stage fails if a leaf is still outside the
window after the last round.

Top
---

Outline
~~~~~~~

The four slices stand in one row between the south and north bands. The core
is 4 x 100.224 + 3 x 11.664 = 435.888 um wide and
38.07 + 111.240 + 27.0 = 176.310 um high, and the die adds 2.16 um on every
side: 440.208 x 180.630 um, or 2.44:1.

.. list-table:: Parts of the top
   :header-rows: 1

   * - part
     - size
     - reason
   * - south band
     - 38.07 um (141 rows)
     - tag table macros of 33.6 um with their keep-outs, the AXI read manager,
       the response router and fetch arbiter under each slice, the register
       port
   * - slice row
     - 111.240 um
     - the slice outline
   * - north band
     - 27.0 um (100 rows)
     - consumer request registers, the four receive buffers and the
       crossbar, about 20,500 cells, at about 41% of its rows once placed
   * - channels
     - 11.664 um, three
     - at most 12 um; the slice pitch of 111.888 um is a multiple of 0.432 um,
       the common grid of the sites and the M5 tracks, so that the slice pins
       stay on the top's tracks
   * - margins
     - 2.16 um
     - between the die edge and the core

The bands are sized by the wiring and the pins, not by area.

Macros and placement
~~~~~~~~~~~~~~~~~~~~

The slices are placed R0 at (2.160, 40.224), (114.048, 40.224),
(225.936, 40.224) and (337.824, 40.224), each with a keep-out of 1.08 um.
The two tag table macros form a facing pair at the centre of the south band,
``u_tag_table0`` MY at (208.062, 4.416) and ``u_tag_table1`` R0 at
(225.342, 4.416), with a pin channel of 8.92 um under the AXI pins whose
middle is kept for wires as in the slice. The pair stands four sites
(0.216 um) east of the strap grid. On the grid itself its pins lay 6 to
10 nm beside the M5 tracks, and the router could not reach them clear of the
macros' own supply pins; four sites put them where the slice's macros have
theirs.

During global placement the crossbar is held to the north band by a
region. Synthesis keeps the names of registers and clock gates but not of
the logic between them, so the region is grown from the 8,356 cells named
``u_consumer_xbar`` through every combinational cell whose drivers, or whose
loads, are all in it already (clock, reset and enable nets aside), to 20,518
cells. The region ends after global placement, since the legalizer keeps
every other cell out of a region, and the clock and repair buffers that the
crossbar needs must stand beside it.

The packet buffer registers are placed and fixed by bit in the channels
between slices 0 and 1 and between slices 2 and 3, each in the row under its
bus track, so that the 576 bits run straight through each stage on M6. The
bus band is 60 um high and centred on the slice row (y = 95.85).

Each slice's reset register (``u_slice_reset0`` to ``u_slice_reset3``) is
placed and fixed in the south band, in the highest row under the slice's
keep-out and at the free place nearest below its ``core_rst_n`` pin, with
room for its scan twin. The floorplan finds it as the register that drives
the pin, through an inverter if synthesis left one.

Repair puts a repeater on the straight line between its pins, which over a
slice has no rows. Before every legalization each such repeater is moved to
the nearest rows, a channel at its own height or the band above or below,
rather than where the legalizer would drop it.

.. figure:: images/dqe_top.png

   The routed top with its standard cells and the four slice abstracts,
   without wires or fill, drawn by ``make layout-images``.

Pins
~~~~

.. list-table:: Pins of the top
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - south
     - ``cfg_``, ``reg_clk``, ``reg_rst_n``
     - 150
     - 0.16 to 0.32 of the width, west of the centre
   * - south
     - ``core_clk``, ``ft_rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
       of chains 0 to 15 and 32 to 42
     - 57
     - 0.32 to 0.36
   * - south
     - ``m_axi_``
     - 356
     - 0.36 to 0.64, over the tag table
   * - south
     - ``core_rst_n``
     - 1
     - the middle of the edge, on the M5 track nearest to it
   * - south
     - ``scan_in`` and ``scan_out`` of chains 16 to 31
     - 32
     - 0.64 to 0.68
   * - north
     - ``cons_``, port k
     - 151 a port
     - the k-th eighth of the width
   * - west
     - ``pbuf_in``
     - 576
     - on M6, in bit order, evenly over y = 65.85 to 125.85
   * - west
     - ``ft_clk``
     - 1
     - just below the bus
   * - east
     - ``pbuf_out``
     - 576
     - on M6, in bit order, evenly over y = 65.85 to 125.85

The south and north pins are on M5, the ``pbuf`` pins on M6, at the height
of the bus over the slices, and ``ft_clk`` on M4. The scan chains of the slices pass the top
unregistered, so their pins stand where the farthest slice is nearest, and
the chains of slices 2 and 3 are east of the AXI port. ``core_rst_n`` is in
the middle, nearest to the reset registers of all four slices. The top
routes signals on M2 to M7 and its clocks on M4 to M7.

Power grid
~~~~~~~~~~

.. list-table:: Power grid of the top
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch of one net
   * - M1, M2
     - rails on every row boundary, in the bands and channels
     - 0.018
     - 0.54
   * - M5
     - straps in the bands and channels, as in the slice
     - 0.12
     - 4.32
   * - M5
     - straps over each tag table
     - 0.12
     - 2.16
   * - M6
     - straps, crossing the slices' M5 straps
     - 0.288
     - 10.88
   * - M7
     - straps
     - 0.288
     - 10.88
   * - M8
     - straps right above the M6 straps of their net, and a second strap
       of the net 2.72 um above each, supply pins
     - 1.7
     - 10.88, two straps
   * - M9
     - straps, supply pins
     - 2.0
     - 8.64

The M6 straps meet every M5 strap of a slice with the bands' own M5 to M6
via. The grid stage places these vias itself, since pdngen cuts its vias to
the pin pieces of the abstract (section Hand-off views) or leaves them out.
M6, M7 and M8 share one pitch and offset (10.88 um, which is where the
former 10.8 um landed on the M6 and M7 tracks), so each M8 strap lies right
above the M6 strap of its net and the M6 to M7 and M7 to M8 vias stack
wherever M7 crosses. The via arrays between M6 and M7 have a cut pitch of
0.078 um and those between M8 and M9 one of 0.114 um, because the default
arrays break the cut spacing of the kit's rules there.

M8 and M9 carry nothing but the supply. The kit's rules allow them at most
2.0 um (M8.W.5, MAXWIDTH in the technology LEF). M9 straps are 2.0 um wide,
with at least 2.3 um between them. M8 has two straps of each net in every
10.88 um, 1.7 um wide and 1.02 um apart (the technology LEF asks 1.0 um
between straps wider than 1.0 um along more than 1.8 um): pdngen draws the
first, right above the M6 strap of its net, and the grid stage adds the
second 2.72 um above it with its vias to every M7 and M9 strap of its net
and a pin shape, since pdngen keeps one stripe set of a net on a layer. M8
carries the current sideways from the bumps, and with one strap of 2.0 um a
net the slices' columns at the die's ends read 1.70% (run record Static
drop of the top at the die's ends). M9 has a pitch of 8.64 um, a fifth of
the bump pitch, and its offset follows the bump plan. Every VDD pad of the
lattice's own places then lies midway between two VDD straps, and every
such VSS pad, shifted by two and a half M9 pitches, midway between two VSS
straps; the pads added in the first and last columns lie over one strap of
their rail. The sheet resistance of M9 is 0.401 x 8.64 / 2.0 = 1.7 ohm a
net, against 2.7 ohm with the former straps of 1.6 um at 10.8 um.

Over a tag table the band's M5 straps are replaced by straps of its own at
2.16 um, which cross each of its 44 M4 pin stripes of a net four times and
join the core's M6 straps. At most one core M7 strap of each net crosses a
table, so every M6 strap over it is also joined to the M8 strap above it by
stacked vias every 2.16 um, on short M7 pads clear of the M7 straps.

Over a slice M6 has 111.240 / 0.064 = 1,738 tracks. The grid takes 110 of
them, the packet buffer bus 576, and the rest is left for the crossbar
wiring that spills out of the north band. M7 has 1,566 tracks across a slice,
of which the grid takes 99 to 104.

The top's drop is judged with its supply held on the M9 straps under the
pads of the chip's bumps (Integration notes, section Power). The grid stage
writes these feed points to ``build/flow/dqe_top/feed_points.txt``, eight
along each strap under every pad, 672 a rail. ``make
feed-sources`` copies them into the sign-off configuration, and ``make
check-feeds`` fails if the two differ.

The slices' grid keeps the band's rails and straps 1.08 um away from a
slice on its west, south and east sides. On the north side it keeps none,
so that the north band's M5 straps run down to the VDD M6 strap just above
the slices (y = 151.76 um). With the halo there, the band's lowest cells
reached their first VDD M6 strap up to 10 um away through M5 straps of
0.12 um, and the corner above slice 3 was the last place over 1.5%.

.. list-table:: Static drop of the top in sign-off's analysis
   :header-rows: 1

   * - grid
     - slices
     - VDD
     - VSS
   * - whole straps as slice pins, every M9 strap fed every 43.2 um
     - 85.1 mW
     - 8.95%
     - 13.1%
   * - slice pins in pieces, vias at every crossing
     - 85.1 mW
     - 2.58%
     - 2.86%
   * - the same
     - 55.1 mW
     - 2.51%
     - 2.53%
   * - bump plan, M8 and M9 of 2.0 um
     - 55.1 mW
     - 1.83%
     - 1.88%
   * - the tag tables' own M5 straps and stacked vias
     - 55.1 mW
     - 1.68%
     - 1.33%
   * - the same
     - 0
     - 1.49%
     - 1.10%
   * - no halo on the slices' north side
     - 55.1 mW
     - 1.29%
     - 1.36%
   * - the same
     - 0
     - 1.05%
     - 1.10%
   * - the same
     - 85.1 mW
     - 1.43%
     - 1.55%

The first row is the whole sign-off run of the former build, in which each
register file counted 3 mW more. The slices' 55.1 mW is their last whole
run's 85.1 mW less the 3 mW that the limits then added to each of their ten
register files. The run record Static drop of the top gives the commands
and the places of the worst drop.

Up to release 1.0 sign-off's power check stopped on the macro power of
0 mW that the locked limits then set, and the project's own drop analysis
stood in (run record Own static drop analysis). Drawing each slice's power
where the top's vias land on the slice's pins, it read 1.701% on VDD and
1.710% on VSS on the closure build, at the landings of the slices' outer
columns at the die's two ends. With the second M8 strap of each net and a
bump in every row of the first and last bump columns, the rebuilt top read
1.347% and 1.354% (run record Static drop of the top at the die's ends).
With the corrected limits, sign-off's own drop check read 1.022% and
1.061% on the same layout, with each slice drawn at one node (run record
Release sign-off runs, section Release 1.1), and 1.346% and 1.334% on the
top of release 1.2, whose worst nodes are output buffers at the east edge
(run record Area recovery of the top).

Clock trees
~~~~~~~~~~~

ft_clk and reg_clk each get a tree with the settings of the slice. core_clk
is a trunk of BUFx24 cells placed from the floorplan, with a tree below it in
each band. The trunk's buffers are found by name (``clock_*``) in the layout.

.. list-table:: core_clk trunk
   :header-rows: 1

   * - buffer
     - place (um)
     - drives
   * - ``clock_root``
     - at the ``core_clk`` pin, x = 155.7, in the bottom row
     - ``clock_split``
   * - ``clock_split``
     - foot of the middle channel, (220.1, 42.2)
     - ``clock_hub`` and the two pair buffers
   * - ``clock_hub``
     - middle channel, halfway between the bands' centre lines, (220.1, 93.1)
     - ``clock_south`` and ``clock_north``, 71.9 um away each
   * - ``clock_south``, ``clock_north``
     - on the centre line of each band under and over the middle channel,
       y = 21.2 and 165.0
     - the tree of every flip-flop and clock gate of the band
   * - ``clock_u_slice0_u_slice1``, ``clock_u_slice2_u_slice3``
     - foot of each outer channel, x = 108.2 and 332.0, y = 42.2
     - the pin buffers of the two slices beside it
   * - ``clock_u_slice0`` to ``clock_u_slice3``
     - one row under each slice's ``core_clk`` pin
     - the pin

The band trees come from the tree builder in two passes. The trees below the
clock gates are built first, so that the band trees count each gate with its
tree when they balance it against the free flip-flops. Both passes use RVT
cells alone, buffers from BUFx6f up and no non-default rule. Left free,
the tree builder gave all 83 clock gates SLVT cells, and at FF the branches
behind them came 11 ps after the free flip-flops. With doubled spacing the
upper nets of the trees climbed to M6 and M7 through via stacks and came out
later than estimated, and buffers below BUFx6f left routed edges over 60 ps
at the flip-flops.

After the trees the earlier band gets pad buffers at its root until the two
bands' registers arrive within 5 ps of each other, and the hub would get them
if the slices' registers arrived after the top's. The slice's views give the
mean arrival at its registers (235.7 ps at SS, 129.9 ps at FF), and each
slice pin whose registers would be clocked more than 10 ps before the mean of
the top's gets BUFx2 cells ahead of it. The tag table's clock pins hang on
BUFx8 cells of their own on the nearest leaf that drives flip-flops, since
the leaves that drive clock gates alone are clocked about 70 ps before the
flip-flops.

All of this is balanced on estimated wires. Routed, the top's flip-flops
move by about -11 to +11 ps against the estimate at SS, branch by branch, so
the four rounds of repair on the extracted routes also trim the tree. In the
first round each band root, each buffer above a leaf buffer and each slice's
pin buffer whose registers lie more than 4 ps from the mean of the top's
flip-flops, late at SS or early at FF, is resized among the RVT buffers from
BUFx4 to BUFx24, or padded if it is early, to the choice nearest the mean at
both corners that keeps the edges at its flip-flops within 60 ps. The slices'
registers count from the pin by the views' mean arrival, taken as early at FF
by the ratio of the derates (0.95 / 1.05).

The north band's upper nets are long, so its branches carry about 25 ps more
wire delay than the south band's, which its root pads make up in cell delay.
Wire delay hardly changes from SS to FF while cell delay halves, so the bands
line up at one corner only. The later rounds therefore trim the leaves
towards a window of 25 ps, placed at each corner where the fewest leaves lie
outside it. An early leaf is resized or padded. A late leaf first takes the
LVT and then the SLVT flavour of its cell, which gains more at SS than at FF
and moves no wire, and is resized only after that. Arrivals are taken midway
between early and late, as the clock report takes them. Clock gates are not
moved up the tree here, since lifted branches came out 7 to 10 ps later than
estimated once routed.

The top's setup repair keeps a margin of 25 ps rather than the
slice's 10 ps. It was set while the slices' registers lay about 15 ps after
the mean of the top's, which flat timing counts the port budgets from (run
record Flat timing and clock report).

Routing
~~~~~~~

The top is routed as the slice, on M2 to M7, with its clocks on M4 to M7.
M8 and M9 carry only the supply. After the global route the flow prints, for
each slice, the nets whose M6 and M7 routes cross its middle against the
tracks there (``build/flow/dqe_top/5_1_tracks.rpt``).

Scan chains
-----------

The flip-flops are swapped for their scan twins (``DFFHQN`` to ``SDFH``, whose
only output is QN) after the power grid, and the chains are stitched by
location after the first global placement. Each chain takes a stripe of the
die, in order of x, and runs up the west half of its stripe and down the east
half, so that both ends lie near the scan pins on the south edge. A
synchroniser's second stage always follows its first, so no chain ends on a
first stage and a first stage drives nothing else. ``scan_en`` reaches every
scan flop and clock gate through a buffer tree.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - clock
     - flip-flops a chain
   * - slice
     - 0 to 7
     - core_clk
     - 416 to 420
   * - top
     - 32 to 39
     - core_clk
     - 1,534 to 1,540
   * - top
     - 40, 41
     - ft_clk
     - 576
   * - top
     - 42
     - reg_clk
     - 155

In the slice ``scan_en`` reaches 3,363 pins through 205 buffers with at most
31 loads a net, and in the top 13,698 pins through 900 buffers with at most
43 loads a net.

Hand-off views
--------------

The slice's views are written from its routed database by
``make views-slice`` into ``build/views/dqe_slice``. Each Liberty file is
written in a session with only its own corner loaded, from the slice's
constraints without their ``set_driving_cell`` lines, since with several
corners every view gets the slow corner's clock-to-output and the model
would count the clock port's driver into every arc. The platform has one set
of extraction rules, so one SPEF serves all three corners.

The drop analysis joins a block's supply pin to a single node at the centre
of each of its pin shapes. With a whole strap as one shape, each slice's
current entered the top's grid at the middle of its straps and was carried
along one M6 strap, so the abstract writes each strap as pieces of one rail
pitch. The pieces cover exactly the strap, and the slice's own layout keeps
whole straps.

.. list-table:: Views of the slice
   :header-rows: 1

   * - file
     - content
   * - ``dqe_slice.lef``
     - abstract, M1 to M5 closed over the whole slice but the pins; each M5
       supply strap is written as pieces of 0.54 um
   * - ``dqe_slice_SS.lib``, ``dqe_slice_TT.lib``, ``dqe_slice_FF.lib``
     - timing models at 0.63 V 100 C, 0.70 V 25 C and 0.77 V 0 C
   * - ``dqe_slice_SS.latency`` and the same for TT and FF
     - mean clock arrival at the slice's registers, in ps
   * - ``dqe_slice.v``
     - routed netlist, fill cells left out
   * - ``dqe_slice.spef``
     - extracted parasitics of the routed slice
   * - ``dqe_slice.gds``
     - layout, the same as ``build/flow/dqe_slice/final.gds``
   * - ``dqe_slice.views.sdc``
     - the constraints that timed the models

The top's views are written in the same way by ``make views-top`` into
``build/views/dqe_top``: its abstract ``dqe_top.lef``, with M1 to M9 closed
over the whole block but the pins, and ``dqe_top_SS.lib``, ``dqe_top_TT.lib``
and ``dqe_top_FF.lib``, each timed with the slices' views of its corner.
``make handoff`` gathers the views of both levels with their netlists,
parasitics, layouts and constraints, as the Integration notes list them.

Each level's final stage writes ``final.def``, ``final.odb``, ``final.v`` and
``final.spef`` to ``build/flow/LEVEL``, and ``make gds-slice`` and ``make
gds-top`` write ``final.gds`` beside them. The GDS is the routed DEF merged
with the cells' layouts from the platform; the register files have no layout
and stay empty cells, and the top takes the slice's GDS for its four
instances: its cells and vias are placed in the top's ``dqe_slice`` as in the
slice's own file, the standard cells by name and the vias under names of
their own (``dqe_slice_VIA_...``), since the top's vias of the same name may
be drawn otherwise. ``make signoff-build`` builds both levels from synthesis
to GDS and views.

Checks
------

Every stage of the flow stops when a name in the constraints matches
nothing. The floorplan and both placement stages stop when a macro is not
fixed, lies outside the core or overlaps another macro. The grid and both
placement stages stop when a supply pin is not on its net, and the grid,
detailed placement and routing stages also when a supply net fails its
connectivity check. The stitching and detailed placement stages stop when
``check_setup`` reports an unconstrained endpoint or any other gap in the
constraints, and the stitching stage when a scan flop is left off the
chains. Global routing stops on overflow, and detailed routing and the
repair round on any violation that the router leaves.

``scripts/check_floorplan.tcl`` holds the detailed placement of a level to
this document: utilization from the plan's start to 70% placed, no cell in a
keep-out, every pin on its edge and stretch and on a layer the level may use,
every macro in R0 or MY facing a partner across a channel of at least 5 um,
every slice in R0, the routing layers and supply pins against the
specification's limits, and each chain running from its ``scan_in`` to its
``scan_out`` on one clock without branching, through every scan flop once,
with chain lengths within 5% and no chain ending on a synchroniser's first
stage. It is run by ``make check-floorplan`` (slice) and
``make check-floorplan-top``. ``make check-floorplan-bad`` applies
``tests/cases/floorplan/bad_floorplan.tcl`` to the placed slice (a window
macro turned away from its partner, a south pin moved north, a cell in a
keep-out and a flop taken off its chain) and passes only if the check fails
and names each fault.

Results
-------

The figures below come from the release build of release 1.2, a clean
``make signoff`` of ``f3c83e1``, which builds the slice from synthesis to
GDS and views and then the top on those views, and signs both off. The slice's final DEF is that of release
1.1, so its figures are unchanged. Timing is
static timing with scan flops, clock gates, 5% OCV, the setup and hold
uncertainty and, for the register files, their typical-only view derated by
10%: with ideal clocks and estimated wires up to detailed placement, with the
built trees after it, on global routes at the global route stage and on
extracted routes after detailed routing. The top's slice paths are timed on
the slice's own extracted views.

.. list-table:: Results of the slice (core_clk)
   :header-rows: 1

   * - stage
     - utilization
     - setup WNS at SS
     - hold WNS at SS, FF
     - routing
   * - floorplan
     - 51.9%
     -
     -
     -
   * - global placement
     - 56.7%
     - +42.6 ps
     -
     -
   * - detailed placement
     - 56.7%
     - +61.2 ps
     -
     -
   * - clock tree
     - 57.4%
     - +39.9 ps
     - +15.8 ps, +9.8 ps
     -
   * - global route
     - 58.3%
     - -35.0 ps
     - +22.5 ps, +9.8 ps
     - 5,723 tracks over the adjusted capacity in 4,068 edges, all with free
       tracks
   * - final, after six repair rounds
     - 58.8%
     - +10.6 ps
     - +29.3 ps, +12.5 ps
     - no violation

.. list-table:: Results of the top
   :header-rows: 1

   * - stage
     - utilization
     - setup WNS at SS
     - hold WNS at SS, FF
     - routing
   * - floorplan
     - 66.2%
     -
     -
     -
   * - global placement
     - 69.0%
     - core_clk +94.3 ps, ft_clk +16.8 ps
     -
     -
   * - detailed placement
     - 68.9%
     - core_clk +71.1 ps, ft_clk +154.5 ps
     -
     -
   * - clock tree
     - 69.4%
     - core_clk +6.6 ps, ft_clk +142.7 ps
     - +25.4 ps, +9.8 ps
     -
   * - global route
     - 69.5%
     - core_clk +25.1 ps, ft_clk +104.4 ps
     - +25.3 ps, +10.0 ps
     - 2,124 tracks over the adjusted capacity in 2,072 edges, all with free
       tracks
   * - final, after two repair rounds
     - 69.5%
     - core_clk +44.3 ps, ft_clk +133.5 ps, reg_clk +1,891.5 ps
     - +31.5 ps, +12.5 ps
     - no violation

The global route rows give timing after that stage's repair and second global
route, and the overflow of its first global route (the second: 4,047 tracks
in 3,205 edges in the slice, 1,751 in 1,727 in the top). Before the repair
the slice stood at -390.6 ps and the top's core_clk at -98.6 ps. The top
meets setup after that repair, and the slice's remaining -35.0 ps was closed
by the repair rounds on the extracted routes.
Utilization is that of the Outline sections, and the top's counts the slices
as macros. The slice ends with 34,939 cells, 12.4% of them SLVT, and the top
with 54,013 cells (48,547 without the taps), 3.9% SLVT. The worst clock pin
slew at the typical corner is 52.9 ps in the slice and 34.6 ps in the top.
At the slow corner core_clk reaches the slice's flip-flops in 223.2 to
250.8 ps and the top's in 486.3 to 510.2 ps, ft_clk the top's in 310.4 to
314.4 ps and reg_clk in 150.0 to 156.2 ps (clock report of sign-off). In
flat timing at the slow corner the mean of each slice's flip-flops lies
between 5.8 ps before and 0.3 ps after the top's mean. Over the slices M6
carries 118 to 780 of 1,738 tracks and M7 6 to 127 of 1,565 or 1,566,
counted across each slice's middle at global route. Up to release 1.0 the
whole sign-off runs stayed open on the power and IR drop checks, which
stopped on the macro power of 0 mW that the locked limits then set. The
whole sign-off runs of release 1.2, under the corrected limits, end SIGNOFF
PASS at both levels, with 27 checks passed in the slice and 28 in the top.
Setup at SS is +30.0 ps in the slice and +58.0 ps in the top, and hold at
FF is +12.1 ps at both levels.
