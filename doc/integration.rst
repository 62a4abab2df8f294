Integration notes
=================

``dqe_top`` is placed in the chip as one hard block. It reads transmit
descriptors from host memory through its AXI4 read port, serves eight
consumers on its north edge, takes register accesses on its own clock and
passes the 576-bit packet buffer bus from its west edge to its east edge.
The four ``dqe_slice`` partitions are inside it and need nothing from the
chip. Every port, register and rule seen at the ports is given in the
Interface specification, and the structure behind them in the Design
specification. This document lists what the chip must provide and what it
must know.

The block delivered is ``dqe_top_eco2`` of release 1.8, metal revision E1
on revision E, with revision 2 in ID bits 35:32. Revision E is ``dqe_top``
built from RTL with the clock gates of its register files, receive buffers
of 20 entries and the port rule of release 1.8 (a slice's fill counted
exactly, claims for queues passed over, each port's queues in turn, slow
ports found by their returns), and E1 adds the error record's OVERRUN bit
in metal on its spare cells, as releases 1.5 to 1.7 did on revisions B to
D. Its ports are those of the releases before it, and its views are handed
off under its own name beside those of its base ``dqe_top``, which reads
revision 1.

The release build of release 1.8 is ``make signoff`` in the working tree
at the commit that the README names, on layouts that the same tree had
built (section Sign-off); its verdicts and the figures of its sign-off runs
are in the README and in ``runs/release``. Tables whose title names the
release build of release 1.7 give that build's figures (``6fe3905``) and
were not measured again on release 1.8's layout; the pins, outline, grid
and bump plan did not change, while clock arrivals, slacks, scan chain
lengths, power and drop did. The outline, pins, grid and bump plan are
those of releases 1.1 to 1.5.

Outline and pins
----------------

The block is 440.208 x 180.630 um (Design specification, section Outlines),
with the four slices in one row between a south band and a north band. Its
signal pins lie on all four edges, and its supply pins are the M8 and M9
straps over the whole block (section Power). The top routes signals on M2 to M7 and carries
only the supply on M8 and M9, so the chip routes no signals over the block.

.. list-table:: Signal pins by edge, release build of release 1.7, routed layout
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - place (um)
   * - south
     - M5
     - ``cfg_*``, ``reg_clk``, ``reg_rst_n``
     - 150
     - x = 126.540 to 140.844
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 15 and 32 to 42,
       ``scan_en``, ``core_clk``, ``ft_rst_n``
     - 57
     - x = 140.940 to 158.412, ``core_clk`` at 155.724
   * - south
     - M5
     - ``m_axi_*``
     - 356
     - x = 158.508 to 257.196, over the tag table
   * - south
     - M5
     - ``core_rst_n``
     - 1
     - x = 220.092, the M5 track nearest the middle of the edge
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 16 to 31
     - 32
     - x = 281.772 to 299.340
   * - north
     - M5
     - ``cons_*``, port k
     - 151 a port
     - within the k-th eighth of the width (table below)
   * - west
     - M6
     - ``pbuf_in``, in bit order from bit 0 at the bottom
     - 576
     - y = 65.936 to 125.840
   * - west
     - M4
     - ``ft_clk``
     - 1
     - y = 65.772, just below the bus
   * - east
     - M6
     - ``pbuf_out``, in bit order from bit 0 at the bottom
     - 576
     - y = 65.936 to 125.840

The block has 2,957 signal pins, 596 on the south edge, 1,208 on the north,
577 on the west and 576 on the east. The M5 pins are 0.024 x 0.084 um, the
M6 pins 0.128 x 0.032 um and the M4 pin 0.084 x 0.024 um. The stretches are
fixed by the floorplan (Floorplan, power grid and pin plan, section Top,
Pins), and the place of each pin within its stretch can move from build to
build. The LEF view of the delivered build gives the exact positions.

.. list-table:: Consumer port pins on the north edge, release build of release 1.7, routed layout
   :header-rows: 1

   * - port
     - stretch of the plan (um)
     - pins placed (um)
   * - 0
     - 0 to 55.026
     - 40.620 to 55.020
   * - 1
     - 55.026 to 110.052
     - 55.116 to 110.028
   * - 2
     - 110.052 to 165.078
     - 112.332 to 165.036
   * - 3
     - 165.078 to 220.104
     - 165.132 to 220.044
   * - 4
     - 220.104 to 275.130
     - 221.772 to 241.548
   * - 5
     - 275.130 to 330.156
     - 275.148 to 330.156
   * - 6
     - 330.156 to 385.182
     - 330.252 to 356.652
   * - 7
     - 385.182 to 440.208
     - 385.260 to 399.660

Inside the block each slice takes ``rsp_``, ``fch_``, ``sreg_``, its clock,
reset and scan pins on its south edge, and ``deq_`` and ``out_`` on its north
edge. None of these reach the block's edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - source
     - edge
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - the chip's core clock, also the clock of the host read port and the
       consumers
     - south
   * - ``ft_clk``
     - 850 MHz (1.176 ns)
     - the clock of the packet buffer bus, shared with its neighbours
     - west, beside the bus
   * - ``reg_clk``
     - 200 MHz (5.0 ns)
     - the clock of the chip's register bus
     - south

The three clocks are asynchronous to each other, and the block assumes no
phase relation between them. The minimum reset lengths and the register
port's windows at core reset hold at the frequencies above (Interface
specification, section Resets). In scan shift every clock runs at 100 MHz.
The block builds its own clock trees from these pins. The chip balances its
trees against the insertion delay below, which is the mean clock arrival at
the block's registers, the point from which the port budgets count (section
Port timing).

.. list-table:: Mean clock arrival at the registers, release build of release 1.8, clocks check of the whole sign-off runs of ``dqe_top_eco2`` and ``dqe_top`` (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 573.5
     - 419.9
     - 330.5
   * - ``ft_clk``
     - 328.9
     - 250.1
     - 202.6
   * - ``reg_clk``
     - 147.4
     - 103.6
     - 79.1

The two levels agree to within 0.01 ps, because the metal change leaves
the clock tree and every register in place.

The clock report of the same build (``make clock-report``) gives the spread
at the top's flip-flops, spare flip-flops included. Its runs of
``dqe_top_eco2`` and ``dqe_top`` give the same figures.

.. list-table:: Insertion delay at the top's flip-flops, release build of release 1.8, clock report of ``dqe_top_eco2`` and ``dqe_top`` (ps)
   :header-rows: 1

   * - clock
     - flip-flops
     - SS, range and mean
     - FF, range and mean
   * - ``core_clk``
     - 17,012
     - 561.1 to 586.9, 574.4
     - 315.5 to 341.5, 328.8
   * - ``ft_clk``
     - 1,152
     - 318.9 to 321.8, 320.6
     - 191.2 to 194.2, 193.0
   * - ``reg_clk``
     - 155
     - 146.3 to 150.2, 147.8
     - 77.5 to 79.9, 79.2

The clock report holds the core_clk skew among the flip-flops of a level to
30 ps. In the release build of release 1.8 ``make clock-report`` passes at
every level and corner, with ``dqe_top_eco2`` and ``dqe_top`` at 25.8, 21.9
and 26.0 ps at SS, TT and FF, and the slice at 26.5, 24.2 and 24.1 ps.
Sign-off's clocks check passes at all three levels, with every port
register of the top within 10.3 ps of its clock's mean against a limit of
55.6 ps, and every port register of the slice within 14.8 ps.

The core_clk tree of the top is a trunk with band trees trimmed on the
routes. The flat runs of the same report time the top with the slices' own
trees and give each slice's flip-flops against the mean of the top's. The
flat runs of ``dqe_top_eco2`` and ``dqe_top`` agree.

.. list-table:: Slices' core_clk flip-flops against the top's mean, release build of release 1.8, flat clock report (ps)
   :header-rows: 1

   * - slice
     - SS
     - FF
   * - ``u_slice0``
     - -5.6
     - -4.9
   * - ``u_slice1``
     - -6.8
     - -6.0
   * - ``u_slice2``
     - -2.2
     - -3.9
   * - ``u_slice3``
     - -8.6
     - -7.6

The flat runs pass, with the largest skew of a register pair across a
slice's boundary at 22.4 ps (SS) against their limit of 150 ps.

Resets
------

Each reset is active low and synchronous to its clock at the pin. The chip's
reset logic must assert and release it on that clock. The resets may be
asserted in any order and together, and no reset must wait for another.
What each reset does is given in the Interface specification, section
Resets.

.. list-table:: Resets
   :header-rows: 1

   * - pin
     - clock
     - minimum length at the pin
     - latency from the pin
   * - ``core_rst_n``
     - core_clk
     - 32 core_clk cycles
     - AXI read port none, all other core_clk logic 1 cycle on entry and on
       release
   * - ``reg_rst_n``
     - reg_clk
     - 4 reg_clk cycles
     - none, and the core side of the register port through a synchroniser
   * - ``ft_rst_n``
     - ft_clk
     - 2 ft_clk cycles
     - none

The block registers ``core_rst_n`` once before its logic, in one flip-flop
for the top's own core_clk logic and the reg_clk side's synchroniser and in
one beside each slice. All five sample the pin at the same edge, so the
consumer ports, the slices and the register port's core side enter and
leave reset together, one core_clk cycle after the pin. The stage delays
both ends alike, so the logic is in reset for as many cycles as the pin is
low. The AXI read manager takes the pin itself.

``core_rst_n`` must also be the reset (ARESETn) of the host read port, that
is of the interconnect path that serves the block's AXI reads. Reads that
are outstanding when core reset begins are then abandoned by the block and
by the host together, and no response of an old read reaches the block after
release. ``m_axi_arvalid`` and ``m_axi_rready`` are low from the first
core_clk edge at which ``core_rst_n`` is low, as for any synchronous reset.
If the interconnect needs a longer reset, the longer length applies to both.
A beat that still arrives for an ID with no read outstanding is dropped and
counted in STALE_BEATS.

After core reset every queue is disabled and bound to port 0, and software
must configure every queue again. Each slice clears its context memories in
the first 64 core_clk cycles after release, so the first register access to
a queue can take that much longer than usual.

Port timing
-----------

The block is timed with the budgets below. An input delay is the time that
the chip may use outside the block before the pin, and an output delay the
time that the chip needs after the pin, both counted from the mean clock
arrival at the block's registers (section Clocks). Every minimum delay is
0 ps. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every
output with a load of 5 fF. The clocks carry a setup uncertainty of 30 ps
(core_clk, ft_clk) and 150 ps (reg_clk), a hold uncertainty of 8 ps, and
5% derates on cells and nets early and late.

.. list-table:: Port budgets in func, constraints/dqe_top.func.sdc
   :header-rows: 1

   * - pins
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``m_axi_*``
     - core_clk
     - 500
     - 500
   * - ``cons_*``
     - core_clk
     - 440
     - 440
   * - ``core_rst_n``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - core_clk
     - 555.5
     - 555.5
   * - ``pbuf_in``, ``pbuf_out``
     - ft_clk
     - 520
     - 520
   * - ``ft_rst_n``, ``scan_in[41:40]``, ``scan_out[41:40]``
     - ft_clk
     - 588
     - 588
   * - ``cfg_*``
     - reg_clk
     - 2,500
     - 2,500
   * - ``reg_rst_n``, ``scan_in[42]``, ``scan_out[42]``
     - reg_clk
     - 2,500
     - 2,500
   * - ``scan_en``
     - each of the three clocks
     - 555.5, 588 and 2,500
     -

.. list-table:: Port budgets in shift, constraints/dqe_top.shift.sdc
   :header-rows: 1

   * - pins
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``m_axi_*``, ``cons_*``, ``core_rst_n``, chains 0 to 39
     - core_clk at 10 ns
     - 4,000
     - 4,000
   * - ``pbuf_in``, ``pbuf_out``, ``ft_rst_n``, chains 40 and 41
     - ft_clk at 10 ns
     - 4,000
     - 4,000
   * - ``cfg_*``, ``reg_rst_n``, chain 42
     - reg_clk at 10 ns
     - 4,000
     - 4,000
   * - ``scan_en``
     - each of the three clocks
     - 4,000
     -

``scan_en`` is held low in func and high in shift. ``reg_rst_n`` also reaches
core_clk logic, at its synchroniser only. That path is bounded at 3,611 ps
in func and 5,111 ps in shift, without hold, and the chip must give it no
tighter relation.

.. list-table:: Worst slack with the budgets in place, release build of release 1.8, slack check of the whole sign-off runs (ps)
   :header-rows: 1

   * - level
     - mode
     - setup at SS, estimate
     - hold at FF
   * - ``dqe_top_eco2``
     - func
     - +42.7
     - +12.3
   * - ``dqe_top_eco2``
     - shift
     - +523.4
     - +12.3
   * - ``dqe_top``
     - func
     - +43.2
     - +12.3
   * - ``dqe_top``
     - shift
     - +523.5
     - +12.3

The setup figures are estimates, because the register files are timed with
the kit's typical view derated by 10% (Design specification, section
Memories). Flat timing of the same build, with the routed slice in each of
the four instances (``make flat-timing``), gives ``dqe_top_eco2`` a setup
slack of +25.2 ps at SS and a hold slack of +12.7 ps at FF in func, and
slacks of +510.6 ps and +12.7 ps in shift, over 218,910 cells. The same
runs of ``dqe_top`` give the same slacks, but for FF setup in func
(+236.6 ps against +236.5 ps).

The constraints count the budgets from the mean clock arrival through the
procedure ``at_mean_arrival`` of the sign-off installation, which their first
line sources. A timer without it needs the procedure, or the port delays
written with the insertion delays of section Clocks added.

Host read port
--------------

The block is an AXI4 read manager with 64-bit addresses, 256-bit data and
8-bit IDs. Every read is one block, issued as an INCR burst of two 32-byte
beats (``ARLEN`` = 1, ``ARSIZE`` = 5) at an address aligned to 64 bytes, so
no burst crosses a 4 KB boundary. The ID of a read is the global queue
number, and each ID has at most one read outstanding, so up to 256 reads can
be outstanding at once. The block issues at most one read a cycle and needs
about one every two cycles at full rate.

``m_axi_rready`` is high in every cycle after an edge at which ``core_rst_n``
is high, so the R channel is never back-pressured. Responses of different
IDs may come in any order, and their beats may interleave. The block counts
the two beats of each ID itself and does not use ``RLAST``. A response with
``RRESP`` bit 1 set (SLVERR or DECERR) stops the queue with an error.

The port has no ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION``
or user signals. The chip ties them to the values that its interconnect
needs for normal, non-exclusive data reads.

Register port
-------------

The register port runs on reg_clk. An access opens with a one-cycle pulse
on ``cfg_req``, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held
stable until the access closes with a one-cycle pulse on ``cfg_ack``, which
carries ``cfg_error`` and ``cfg_rdata``. One access is open at a time, and
the next may start in the cycle after the acknowledge. An access to a slice
waits behind block arrivals, and after core reset behind the clearing of the
context memories, so the chip's register bus must not time out an access.
An access at core reset can end with an error acknowledge, and such an
access may or may not have been carried out, so software repeats it after
the reset. The Interface specification gives the handshake and the register
map in sections Register port and Register map, and the windows at core
reset in section Resets.

Consumer ports
--------------

Each of the eight consumer ports has a request lane and a descriptor lane,
both on core_clk. A request is a one-cycle pulse on ``cons_req_valid[k]``
with a global queue number and a credit of 0 to 15 descriptors, and it has
no flow control. The block adds the credit to the queue when the queue is
enabled and bound to port k. Otherwise the request is dropped and counted.
A queue's credit stops at 255, so a consumer keeps the credit that it has
given and not yet used below that.

Descriptors leave on ``cons_valid[k]`` with the queue number and the 128-bit
descriptor, held until ``cons_ready[k]`` is high at a rising edge. Each port
can take one descriptor a cycle. Descriptors of one queue arrive in order,
and the order between queues is free. While every consumer is ready, a
slice delivers one descriptor a cycle for any binding of queues to ports,
and no queue waits more than 64 of its slice's grants. Ports that hold
``cons_ready`` low keep what they hold and never stop the other ports,
however many they are, since a port that holds none of a slice's
descriptors can always take one.

In release 1.7, a port that holds one or more of a slice's descriptors took
another only while the slice's ports held at most 15 together, the served
ports' own descriptors in flight included, so served ports beside stalled
ports holding 8 received about 0.875 descriptors a cycle, queues of ready
ports beside a slow port waited up to about 190 grants, and two slow ports
could each serve one queue twice running. The block delivered, release
1.8, mends these three (Interface specification, section Credits and
dequeue): in the tests ``stalled_port_holdings``, ``slow_port_neighbours``,
``slow_port_turns`` and ``slow_ports_turns`` served ports receive 2,100
descriptors in 2,100 cycles in every row of the rate table that states one
a cycle, queues of ready ports beside slow ports are granted within 64
grants, and slow ports serve their
queues in turn (Verification, section Release 1.8 port rule).

Packet buffer bus
-----------------

``pbuf_in`` enters on the west edge and ``pbuf_out`` leaves on the east edge
exactly two ft_clk cycles later. The bus crosses the block along the middle
of the slice row, and its two register stages lie in the channels between
slices 0 and 1 and between slices 2 and 3, 102 to 114 um from the west and
east edges. ``pbuf_out`` is zero while ``ft_rst_n`` is low. The bus carries
no control of its own and is not seen by the engine.

Software obligations
--------------------

The host driver must keep to these rules, which the Interface specification
states in full.

A block's link descriptor must hold the final address of the next block
before the doorbell that posts the block is written. The engine reads every
block once and never sees a link that is written later. A driver that
appends to a queue therefore allocates the next block before it posts the
current one.

The doorbell carries the producer count in blocks, modulo 2^16. A doorbell
that moves the count backwards, or more than 2^15 blocks ahead of the
fetched count, is dropped and flagged in STATUS.

A queue is reinitialised, after an error response or to move it to another
ring or port, in this order:

1. write CONTROL with ENABLE clear
2. read STATUS until FETCH_OUTSTANDING is clear and IN_FLIGHT is zero
3. free or reuse the old ring's blocks
4. write NEXT_ADDR with the first block of the new ring
5. write COUNTS, which also clears the error flags
6. write CONTROL with the PORT field, if the binding changes, and with
   ENABLE set
7. ring the doorbell

An enable while FETCH_OUTSTANDING is set or IN_FLIGHT is not zero, and a
change of binding while IN_FLIGHT is not zero, are refused with an error
acknowledge and change nothing. Descriptors that were granted before the
disable are still delivered to the old port, which is why software waits for
IN_FLIGHT to reach zero before it frees the ring. A fetch that was decided
but not yet sent is taken back by the disable, so FETCH_OUTSTANDING clears
once the reads already sent have been answered.

Scan
----

The block has full scan in 43 chains, with inputs ``scan_in[42:0]`` and
outputs ``scan_out[42:0]`` on the south edge (section Outline and pins). No
chain mixes clocks. ``scan_en`` is shared by every domain. It selects the
scan path of every flip-flop and is the test enable of every clock gate in
front of flip-flops, so all gated flip-flop clocks run during shift. The 84
clock gates in front of the register files hold their test enable low, since
the register files are not on the chains: in shift mode such a gate opens
only where a shifting register sets its enable. Shift runs at 100 MHz on all three
clocks, with the budgets of the shift mode (section Port timing). The chains
are stitched in the layout, so their lengths follow the build.

.. list-table:: Scan chains, release build of release 1.8, stitching reports of the layouts
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - clock
     - chains
     - flip-flops a chain
   * - 8s + c, c = 0 to 7
     - core_clk
     - slice s, chain c
     - 458
   * - 32, 33, 35 to 38
     - core_clk
     - the top's own
     - 2,127
   * - 34
     - core_clk
     - the top's own
     - 2,129
   * - 39
     - core_clk
     - the top's own
     - 2,121
   * - 41:40
     - ft_clk
     - the packet buffer's
     - 576
   * - 42
     - reg_clk
     - the register port's
     - 155

The release build of release 1.8 has 32,975 scan flip-flops, 272 of them
spare (48 in each slice and 80 in the top), and all 43 chains shift at
their ports in the simulation of the routed netlists of ``dqe_top`` and
``dqe_top_eco2`` (``make scan-shift``, 2,385 cycles).
Every scan flip-flop drives only its inverted output, so ``scan_out`` is
``scan_in`` delayed by the chain's length and inverted when that length is
odd. In the release build of release 1.8 chains 32 to 39 and 42 are
inverted. The test program must take the lengths and polarities from the
stitching report of the build it receives
(``build/flow/dqe_top_eco2/scan_chains.txt``, the same as the top's).

Power
-----

The block sits under the chip's flip-chip bumps. They feed it through 16 um
square pads on the Pad layer, which reach the block's M9 straps through V9.
The block's supply pins are its M8 and M9 straps. M8 carries two straps of
each net in every 10.88 um, 1.7 um wide and 2.72 um apart (M8 takes at most
2.0 um), and M9 one strap of each net every 8.64 um, 2.0 um wide. Its M9
straps are laid out for the bump plan below (Floorplan, power grid and pin
plan, section Top, Power grid). The release build of release 1.7 has 50 M9
straps and 32 M8 straps of each net (routed layout).

.. list-table:: Bump plan over the block
   :header-rows: 1

   * - item
     - value
   * - lattice of bump places
     - 21.6 um in x and in y, rows of VDD and VSS in turn
   * - bump pitch of each rail along its rows, and between its rows
     - 43.2 um, 43.2 um
   * - offset of the VSS rows from the VDD rows
     - 21.6 um in x and in y
   * - first and last columns
     - a bump in every row, VDD and VSS in turn, 21.6 um apart
   * - nearest bump of the other rail
     - 30.5 um, and 21.6 um in the first and last columns
   * - pad
     - 16 x 16 um on Pad
   * - first VDD bump, from the die's lower left corner
     - (15.12, 14.72) um
   * - columns and rows of the lattice
     - 20 columns from x = 15.12 to 425.52 um, 8 rows from y = 14.72 to
       165.92 um
   * - bumps
     - 44 VDD, 44 VSS
   * - current of a bump at the block's sign-off power of about 194 mW
       (below)
     - about 6 mA

Both rails thus have bumps at both ends of the die. With the rails on two
plain square lattices, one rail's nearest bump lay 36 um from each end of
the die, and the slices' outer columns read 1.70% of drop there (run record
Static drop of the top at the die's ends).

Each pad of the lattice's own places lies midway between two M9 straps of
its rail, 8.64 um apart, and a pad of the first and last columns' added
places lies over one M9 strap of its rail; each must reach its straps
through V9 along its whole 16 um. The block's drop is judged with the
supply held at those contacts, eight feed points along each strap under a
pad, 672 a rail. The drop of the bumps, the package and the chip grid above
the pads is the chip's own. The static IR drop inside the block is at most
2.5% of the supply on each rail, of which 1.0% is in a slice and 1.5% in
the top.

Sign-off judges the drop at the power of its power check, the workload of
the testbench at TT. The register files' clocks are gated, so each draws
0.34 to 1.39 mW of Liberty power in the workload, below the 3 mW a macro
that the Design specification's budget takes. The locked limits therefore
add 3 mW to every register file for the power and drop checks, which puts
126 mW more into the block's sign-off power than its Liberty power. The
slice is fed over its M5 supply pins, the top at the feed points above,
and in the top each slice draws its own run's power at one node at its
centre.

The block's sign-off power is 195.17 mW, of which 69.17 mW is Liberty
power. It is made of the top's own cells and tag tables, 30.15 mW with 3 mW
added to each tag table, and of the four slices at 41.25 mW each.

.. list-table:: Power and static drop, power and ir checks of the whole sign-off runs and ``make check-ir``, release build of release 1.8
   :header-rows: 1

   * - item
     - power
     - drop, VDD and VSS
     - limit
   * - register file, Liberty, each of ten in a slice
     - 0.34 to 0.79 mW, 5.57 mW together
     -
     -
   * - tag table, Liberty, each of two in the top
     - 1.05 and 1.39 mW
     -
     -
   * - ``dqe_slice``, with 3 mW added to each register file
     - 41.25 mW (11.25 mW Liberty)
     - 0.404%, 0.425%
     - 1.0%
   * - ``dqe_top_eco2``, with 3 mW added to each tag table and each slice
       at 41.25 mW
     - 195.17 mW (69.17 mW Liberty)
     - 0.884%, 0.898%
     - 1.5%
   * - ``dqe_top``, counted in the same way
     - 195.17 mW (69.17 mW Liberty)
     - 0.884%, 0.898%
     - 1.5%
   * - ``dqe_slice`` and ``dqe_top_eco2`` added
     -
     - 1.287%, 1.323%
     - 2.5%
   * - ``dqe_slice`` and ``dqe_top`` added
     -
     - 1.287%, 1.323%
     - 2.5%

In the runs of both ``dqe_top_eco2`` and ``dqe_top`` the worst node of VDD
is an input buffer (``input14089``, 2.38, 38.07 um) and that of VSS a cell
(``_61668_``, 103.84, 108.54 um). In the slice's run they are clock tree
leaf buffers, at (13.72, 4.59 um) on VDD and (80.78, 82.62 um) on VSS.
``make reports`` writes the places of each level to
``build/reports/LEVEL/ir.txt`` and maps each rail in ``ir_VDD.png`` and
``ir_VSS.png`` beside it.

Hand-off views
--------------

``make handoff`` writes the views of the three levels from the routed build
into ``build/handoff/dqe_top_eco2/``, ``build/handoff/dqe_top/`` and
``build/handoff/dqe_slice/``, each folder with a ``SHA256SUMS`` file that
sums the others. The chip needs only those of ``dqe_top_eco2``, the
delivered block of release 1.8. The views of ``dqe_top`` are those of its
base, revision E without the metal change, and the slice's serve flat
timing and reviews of the slice alone.
``make check-handoff-pins`` compares the pins of each LEF and Liberty view
with the RTL ports.

In the release build of release 1.8 every file of the three folders matches
its ``SHA256SUMS``, and the hand-off SDC of each mode was read back at each
corner with the hand-off views alone. The GDS, LEF, netlist, SPEF, Liberty
and spare list files of ``dqe_top_eco2`` are written from its own routed
layout and have sums of their own. Its LEF gives the same number of pins as
the top's, and its two SDC files have the same sums as the top's, because
the register that each hand-off SDC names is the same in both layouts. The
differences between its Liberty views and the top's were read for release
1.7 (at most 2.79 ps in the SS view) and not again for release 1.8. Inside every view the block is named ``dqe_top``,
and only the Liberty library names carry the level's name
(``dqe_top_eco2_SS`` and so on).

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/LEVEL/``
     - content
   * - layout (GDS)
     - ``LEVEL.gds``
     - the routed layout merged with the cells' layouts, with the four
       slices drawn whole in the top's
   * - abstract (LEF)
     - ``LEVEL.lef``
     - pins, and every layer that the level uses closed over the whole block
   * - timing (Liberty)
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - gate netlist (Verilog)
     - ``LEVEL.v``
     - the routed netlist without fill and tap cells, which have no pins and
       no timing view
   * - parasitics (SPEF)
     - ``LEVEL.spef``
     - the extracted routed layout, for every corner
   * - constraints (SDC)
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode for the routed layout, with propagated
       clocks
   * - spare cells
     - ``LEVEL_spare_cells.csv``
     - the spare cells of the level, as the flow lists them, each marked
       used or free (``used`` column)

The kit has one set of extraction rules, so the parasitics do not change
with the corner, and the one SPEF file of a level serves SS, TT and FF.
The top's netlist instantiates ``dqe_slice`` four times, and its SPEF ends
at the slices' pins, so flat timing also needs the slice's netlist and
SPEF.

The project's constraints time each port against the register whose clock
arrives nearest the mean of its clock's registers, which sign-off's SDC
helper finds on the layout at hand. The hand-off SDC names that register
instead, so that it stands alone. ``scripts/handoff_sdc.tcl`` reads the
level's hand-off netlist and SPEF with its views at SS, TT and FF in
OpenSTA, picks the register as the helper does, and writes the project's
constraints with its clock pin as the ``-reference_pin`` of every port
delay and a ``set_propagated_clock`` at the end. The hand-off build then
reads each SDC at each corner in OpenSTA with the level's hand-off
netlist, SPEF and Liberty, the kit's cells and the register files' views
alone, and fails on an error or on any warning after the kit's own
Liberty, whose files warn on their own (``make handoff``). A copy that
still sources a file from outside fails that read
(``make check-handoff-sdc-bad``).

Each Liberty view is written from the routed layout in a session with only
its own corner loaded, from the functional constraints without their
``set_driving_cell`` line, because the model would otherwise count that
driver into every arc. The top's view is timed with the slices' views of
the same corner. The model leaves out exceptions that name an end point, so
``reg_rst_n``, which crosses to core_clk at a port, is modelled with plain
setup and hold checks against core_clk, without the bound of the block's
constraints. The chip must treat that path as the block's constraints do.
The area in
each Liberty view adds up the areas of the instances inside, and the
block's outline is the one that the LEF gives.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, in clusters placed
and fixed before the clock tree. A cluster holds inverters, NAND2, NOR2,
AOI21, OAI21, XOR2, buffers and SDFHx1 scan flip-flops of the RVT flavour,
with every input on a TIELOx1 cell of at most eight pins and every output
open. The spare flip-flops are clocked by core_clk from the tree, take
``scan_en`` and sit on the scan chains like any other flip-flop, with D on
its tie, so a change that uses one keeps full scan. The clusters lie on a
grid whose cells reach no farther than 25 um from their centre, outside the
slice's pin strips, and ``build/handoff/LEVEL/LEVEL_spare_cells.csv`` lists
each spare cell's instance, cell, place and orientation. A change that moves
a tie's pins must first clear the do-not-touch mark that the flow sets on
the tie nets.

Metal revision E1 (level ``dqe_top_eco2``) uses ten spare cells of the top,
seven in cluster 6 near the register port, two in cluster 5 near the result
register of bit 9 and one in cluster 15, and no spare of the slices. Its
spare list marks them as used. The places come from the patch stage of
release 1.8's release build (``eco_patch.csv``).

.. list-table:: Spare cells used by metal revision E1
   :header-rows: 1

   * - spare
     - cell
     - centre (um)
     - use
   * - ``spare_6_sdfh_2``
     - SDFHx1
     - 186.651, 19.845
     - OVERRUN register, which keeps its place on scan chain 35
   * - ``spare_6_nand2_1``, ``spare_15_nand2_1``
     - NAND2xp5
     - 185.976, 19.305; 153.414, 37.125
     - overrun next state (an error with the record full, a clear or reset)
   * - ``spare_6_aoi21_1``
     - AOI21xp5
     - 186.651, 20.115
     - overrun next state
   * - ``spare_6_nor2_1``, ``spare_6_nor2_2``
     - NOR2xp67
     - 187.056, 19.305; 186.246, 19.305
     - OVERRUN read, bit 32 of the result
   * - ``spare_6_inv_3``, ``spare_6_oai21_2``
     - INVx2, OAI21xp5
     - 186.138, 20.115; 186.381, 20.115
     - bit 33 of the result (the ID read's revision bit), ahead of the
       slices' term's AOI21
   * - ``spare_5_aoi21_1``, ``spare_5_inv_3``
     - AOI21xp5, INVx2
     - 152.631, 20.115; 152.118, 20.115
     - bit 9 of the result (OVERRUN at index 4)

.. list-table:: Spare cells, release build of release 1.8, spare lists of the layouts
   :header-rows: 1

   * - item
     - ``dqe_slice``, each of four
     - ``dqe_top`` and ``dqe_top_eco2``
   * - clusters
     - 16
     - 40
   * - SDFHx1
     - 48
     - 80
   * - NAND2xp5, NOR2xp67
     - 48, 48
     - 80, 80
   * - AOI21xp5, OAI21xp5
     - 48, 46
     - 80, 80
   * - XOR2xp5
     - 16
     - 40
   * - INVx2, BUFx2
     - 64, 32
     - 104, 80
   * - TIELOx1
     - 94
     - 160
   * - spare cells
     - 444, none used
     - 784, none used in ``dqe_top`` and 10 used in ``dqe_top_eco2``
   * - farthest standard cell from a cluster
     - 21.2 um
     - 29.0 um

In the top the farthest standard cell (``_61606_``) lies 29.0 um from a
cluster, beyond the grid's 25 um. The spare cell stage reports its farthest
row point in the channel between slices 0 and 1, at (103.96, 97.34) um.
The slice's spare kinds differ from release 1.7's (400 cells: 32 AOI21, 32
OAI21, 80 TIELO); the reason was not examined.

Cell list
---------

The block is built from the reduced cell list, and every cell of both
levels is on it. ``scripts/cell_list.tcl`` derives the list from the
Liberty files and writes it to the folder given as its one argument.

.. code-block:: text

   FLOW_HOME=/path/to/flow tclsh scripts/cell_list.tcl OUT_DIR

It reads the platform under ``$FLOW_HOME/platforms/asap7``. The timing
views are ``lib/NLDM/asap7sc7p5t_FAMILY_VT_CORNER_nldm_RELEASE`` for the
families AO, OA, SIMPLE, INVBUF and SEQ, the Vts RVT, LVT and SLVT and the
corners SS, TT and FF, with the release of each family in the table at the
top of the script. The cell LEFs ``lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef``
add the filler and tap cells, which have no timing view. To run it on
another release of the Liberty, point ``FLOW_HOME`` at a tree with the same
layout and change the release of each family in that table. The script
takes no other options.

A cell is excluded when it has a 0.33x drive, a majority function, a full
or half adder (a parity output beside another output), or an inverting
function with at least two devices in series in both stacks and three in
one of them. A plain NAND or NOR stays. The script stops with an error on a
missing file, a line it cannot parse, a cell judged differently in two
files or a cell missing from a corner. It writes ``approved.txt``, one cell
a line, and ``excluded.txt``, each cell with its reasons.

.. list-table:: Cell list of the installed platform, tclsh scripts/cell_list.tcl
   :header-rows: 1

   * - figure
     - value
   * - Liberty files read
     - 45
   * - cells with timing, physical only
     - 606, 30
   * - approved, excluded
     - 498, 138
   * - excluded for 0.33x drive, and-or-invert, majority, full adder, half
       adder (a cell can have several reasons)
     - 90, 96, 12, 3, 3

These lists are the same as those of the release build of release 1.7
(``build/cells/``). A netlist is checked
against the list with ``tclsh scripts/check_cells.tcl NETLIST.v
EXCLUDED_LIST``, which fails on every excluded instance.

Sign-off
--------

The release build of release 1.8 is ``make signoff SIGNOFF_ARGS=--record
PNR_CPUS=0-3`` in the working tree at ``8c65dae``, on layouts that the same
tree's make had built before it (run record Release sign-off runs, section
Release 1.8). It ran the whole sign-off of the slice, then of the top and
``dqe_top_eco2`` side by side, then the hand-off, the project's own checks
and the reports. ``make signoff`` exited with status 2 after 142 minutes,
on the failed goal of ``dqe_top_eco2`` alone, and ``signoff/pending`` is
empty. What stays open is listed in the README.

.. list-table:: Verdicts, release build of release 1.8, sign-off log
   :header-rows: 1

   * - run
     - verdict
   * - ``dqe_slice``, whole sign-off
     - SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt,
       levels, faults and record not applicable
   * - ``dqe_top``, whole sign-off
     - SIGNOFF PASS, 29 checks passed, and frozen, antenna, rebuilt,
       faults and record not applicable
   * - ``dqe_top_eco2``, whole sign-off
     - SIGNOFF FAIL, 29 checks passed and goals failed on its goal of at
       most 28 nets rerouted, D1's count, where E1 routes 30; antenna,
       rebuilt, faults and record not applicable; its second run on the
       goal of 30 nets, SIGNOFF PASS, 30 checks passed
   * - own checks (``make signoff-scripts``, ``build/signoff/scripts.txt``)
     - 30 checks, 30 PASS, each with its broken case

The frozen check of ``dqe_top_eco2`` passes 13 of 13 items against the
routed top, with no change to the placement, the pins, the outline, the
clock tree or the layers M7 to M9 and V6 to V8. Its figures count no cell
added, removed, resized or moved and 30 nets rerouted, the patch's own
nets. With the goal set to E1's 30 nets (``8dbacba``), a second whole run of
the level on the same layout gave SIGNOFF PASS, 30 checks passed, and
antenna, rebuilt, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - size of the top
     - 42,768 cells at synthesis in ``dqe_top`` and 42,948 in the patched
       copy that the sign-off of ``dqe_top_eco2`` reads, against 32,000
       planned and at most 48,000 in sign-off's size check. The engine has
       198,694 placed cells (62,150 in the top and 34,136 in each slice,
       sign-off's placed_cells) against about 120,000. This does not block
       the hand-off.
   * - surviving mutants
     - Slice, one of 30: ``send`` stuck at 1 in the fetch requester, not
       visible at the ports. Top and ``dqe_top_eco2``, one of 30: ``~room``
       inverted in the urgency of slice 0's queue 34, which only delays a
       slow port's refill and has no test yet (Verification, section
       Release 1.8 port rule). No control mutant survives. The mutant
       checks of all three levels pass.
   * - release bars
     - Not run for release 1.8 (``signoff run --release``). The sign-off
       log shows no such run, every level's report reads ``release``
       false, and the build has no ``build/release`` folder.
