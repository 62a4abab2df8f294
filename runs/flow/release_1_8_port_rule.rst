Release 1.8 port rule
=====================

The change
----------

Release 1.7 kept the last 5 entries of each slice's receive buffer for
ports that hold none of the slice's descriptors. It judged that from the
sum of all ports' holdings, which counts the served ports' own round trip,
so served ports beside stalled ones lost rate. A slow port's room followed
that sum, and its waiting queue was the first past the global pointer, so
two slow ports repeated queues. Beside one slow port, blocks of neighbouring
queues on ready ports used up their share, the rest of a block was passed
over, and the pointer went back to each waiting queue it granted (Design
review, section Release 1.8 port rule, cases P1 to P3).

The credit arbiter of release 1.8 (``dqe_credit_arbiter``,
``dqe_credit_queue``, ``dqe_pkg``):

- keeps the fill, each port's holding with a port that holds none counted
  as one, within ``RECEIVE_DEPTH`` = 20, exactly, from registered counts
  with the last grant and the current returns added back;
- gives a claim to every queue that the round robin passes over for want
  of room, and grants a waiting queue that holds one ahead of the round
  robin through a second picker, without moving the pointer;
- makes each port's waiting queue its next queue in turn after its last
  granted queue;
- treats a port that returns nothing for 32 cycles while holding
  descriptors as slow until it holds none or returns two within 8 cycles.
  A slow port drops its claims, always has a waiting queue, takes no grant
  in the cycle after its grant, and its waiting queue goes ahead while it
  holds one descriptor or none.

Simpler forms were tried in the bench first, and each failed one of the
issue's inputs or the slice's unit bench:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - fill rule, claims ahead of the round robin taken lowest queue first
     - ports of low number served first, a served port 58 in 420 cycles
       where the test asks 59
   * - claims taken in pointer order
     - the issue's inputs pass except the two slow ports (one repeat in 48);
       the unit bench sees a ready queue wait 65 and 66 grants, when a slow
       port that recovers takes its eight claims in a run
   * - waiting queue set only while its port lacks room
     - unit bench passes; ``slow_port_turns`` waits of 65 and 125
   * - slow ports granted only in pointer order
     - waits of 66 to 71 grants beside the slow port; the slow port's room
       lasts until the pointer comes, so the slow flag toggled
   * - slow ports found by 32 cycles without room rather than without a
       return
     - one repeat in 48 with two slow ports, whose room the fill turns on
       and off
   * - slow ports' waiting queues always ahead
     - unit bench waits of 65 to 67 when a slow port recovers
   * - the form above
     - every test passes (Verification, section Release 1.8 port rule)

Synthesis and layout trial
--------------------------

The trial ran in a build folder of its own, seeded with the release build
of release 1.7, so that only the slice was made again.

.. list-table:: Slice synthesis, sign-off's count
   :header-rows: 1

   * - RTL
     - cells
     - standard-cell area
     - starting utilization
   * - release 1.7
     - 25,587
     - 2,777.8 um2
     - 52.4%
   * - release 1.8
     - 31,041
     - 3,269.9 um2
     - 57.0%
   * - release 1.8 without the claim picker
     - 28,814
     - 3,080.9 um2
     -
   * - release 1.8 without claims
     - 29,624
     - 3,138.2 um2
     -
   * - release 1.8 without waiting queues
     - 26,282
     - 2,858.4 um2
     -
   * - release 1.8 with the waiting search from registered candidates
     - 31,171
     - 3,290.1 um2
     -

The three variants without a part only measure what that part costs. The
waiting queues, each port's turn and the claims cost about 490 um2, most of
it in the 64-wide per-port turn search and the second picker in the grant
loop. The floorplan stage's plan of 49 to 55% refused 57.0%, so the slice
settings accepted up to 58% until the smaller arbiter below. The outline stays that of the 52% plan,
because the top and its metal revision are built on it.

Placement met timing (+49.9 ps after detailed placement, +62.2 ps after the
clock tree). Global routing failed:

.. code-block:: text

   [WARNING GRT-9012] 39% of the die asks for more than detailed routing can fill, up to 227% near (25.1, 103.7) um. With 6964 tracks over 115% and 1343 gcell edges short of free tracks
   [WARNING GRT-1285] 1517 nets must cross the edge of the area from (0.0, 0.0) to (28.5, 111.2) um, but at these settings the router counts 1293 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.7's slice had 19% of the die over capacity, up to 135%, with 624
tracks over 115% and no gcell edge short, and it closed. The router names
the west strip, 0 to 28.5 um, beside the macros of windows 0, 1 and 4. The
congestion report's worst gcells lie along the north edge at x = 21 to 28
um, under the ``deq_`` pins, with 32 and 33 tracks asked of 22, and along
the south edge at x = 57 to 76 um, with 25 to 28 asked of 16 to 19. Where
the added cells were placed was not examined, and no picture was drawn.

Flow trials on a clean checkout
-------------------------------

A clean checkout of ``f75189a`` on a new machine made the slice to global
routing in 5 minutes and failed there with the figures above, to the gcell
(39% of the die, up to 227%, 6,964 tracks over 115%, 1,343 gcell edges
short). Release 1.7's RTL (``6fe3905``) through the same stages gave 19%,
135% and 624 tracks, as before. Against release 1.7, the slice placed 3,846
um2 of cells where release 1.7 placed 3,272 (55.0% and 46.9% of the row
area), with a placed wire length of 282,196 um against 231,063. The new
cells filled the window pin channels and the pin strip over the north
window pairs, which release 1.7 left nearly empty, and the arbiter's cells
spread over the whole width of the middle band and of the north strip.

Each trial below ran from a copy of ``f75189a`` with only the changes named,
to the end of global routing, on 4 threads. None of these changes is in the
tree.

.. list-table:: Slice of release 1.8, global routing
   :header-rows: 1

   * - trial
     - first global route
     - setup at SS after the route, before and after repair
     - result
   * - flow as committed
     - 39%, up to 227%, 6,964 tracks over 115%, 1,343 edges short
     - not reached
     - fails (GRT-0116)
   * - top pins over the middle of the north edge (``deq_`` 0.30 to 0.45,
       ``out_`` 0.45 to 0.72)
     - 41%, up to 180%, 6,053 tracks, 848 edges short
     - not reached
     - fails
   * - synthesis at high effort (29,313 cells, 3,159.6 um2)
     - 28%, up to 143%, 2,516 tracks, no edge short
     - -428.6 ps, repair added 1,380 buffers and resized 18,097 cells
     - fails on the repaired route (32%, up to 213%, 1,141 edges short)
   * - high effort and the middle pins
     - 34%, up to 141%, 3,099 tracks, no edge short
     - -316.6 ps, then -257.8 ps at 796 endpoints
     - routes, timing far off
   * - the same with a layer adjustment of 0.15
     - 34%, up to 138%, 3,629 tracks
     - -456.6 ps, then -214.8 ps at 658 endpoints
     - routes, timing far off
   * - the same with a placement density of 0.60
     - 31%, up to 142%, 2,746 tracks
     - -465.3 ps, then -233.3 ps at 643 endpoints
     - routes, timing far off
   * - placement without timing weights
     - not reached
     - -714.9 ps in the repair after the clock tree
     - stopped
   * - the arbiter's cells held to a region over the middle (20 to 80 um by
       38 to 106 um)
     - 70%, up to 1,564%
     - not reached
     - fails

The clock tree stage met setup in the flow as committed and in the trials
that routed (+31.0 to +36.8 ps, wires estimated from the placement), so the
loss comes with the routed wires. On the worst path of the first routed
trial, nets of one to three loads carry 18 to 24 fF, with slews of 240 to 400 ps,
which points to routes taken round the crowded channels. The
failing paths after repair run from a queue's port binding through the room
of its port, the two pickers and the winner's port back to the grant
registers (``port_pending``, ``owed``, ``grant_port``, ``grant_index``),
which is the single-cycle grant loop of the arbiter, and from a slow port's
flag through the turn search to a queue's ``waiting`` flag. Release 1.7's
slice read -124.0 ps after its first route and met +36.8 ps after repair.

Detailed routing of two of the routed trials, high effort with the middle
pins and the same with a layer adjustment of 0.15, left 122 and 139
violations after 10 and 11 rounds (33 and 37 minutes), and the stage failed,
so their timing after routing was not measured.

The first arbiter of release 1.8 therefore did not close in the slice's
outline with the flow's settings, and the trials above changed nothing in
the tree.

Smaller arbiter and revision E
------------------------------

The arbiter was then rewritten so that it grants the same queue in every
cycle with fewer cells (``dqe_credit_arbiter``; Design specification,
section Credit arbiter):

- one picker in place of two: claims were already searched from the round
  robin's pointer, so the picker sees only the requests of waiting queues
  with a claim while any of them requests, and all requests otherwise; the
  pointer moves only when no claim requests;
- the pointer before a grant kept as its group and member, 16 flip-flops in
  place of 64, and the queues after a pointer taken from the group and
  member masks in place of 64-bit prefix chains;
- the queues after the last grant taken from the registered grant number;
- the port of a grant decoded from the granted queue's port number in place
  of an OR of 64 one-hot port selects.

The testbench's twelve run words and the slice's unit bench pass, and every
FIGURE line of the twelve runs and every figure of the unit bench equal
those of the first arbiter. A fifth rewrite, which set a waiting queue from
the lowest candidate after its port's last grant and else from the lowest
candidate, without each port's own wrap, saved a further 41 um2 in the
arbiter alone, but the unit bench's ``slow_port`` test then saw ready
queues passed over for 65 grants, so it was dropped.

Each trial below ran from a copy of the tree with the changes named, the
layout on 4 threads; the cell counts are synthesis's, and the starting
utilization is the floorplan stage's, cells, taps and macros over the core,
which the plan check reads (its effective utilization without the taps is
1.0 point lower, 53.8% for revision E).

.. list-table:: Slice with the smaller arbiter, to global routing
   :header-rows: 1

   * - trial
     - cells, starting utilization
     - first global route
     - result
   * - the first three rewrites, medium effort
     - 29,510, 56.0%
     - 41%, up to 277%, 14,740 tracks over 115%, 2,608 edges short
     - fails
   * - the same at high effort
     - 28,512, 55.1%
     - 30%, up to 147%, 3,035 tracks, 3 edges short
     - fails
   * - the same with the north pins over the middle (``deq_`` 0.30 to
       0.45, ``out_`` 0.45 to 0.70)
     - 28,512, 55.1%
     - 37%, up to 203%, 10,702 tracks, 1,554 edges short
     - fails
   * - the same with a layer adjustment of 0.15
     - 28,512, 55.1%
     - 36%, up to 214%, 12,560 tracks, 911 edges short
     - fails
   * - all four rewrites, high effort, area goal
     - 28,581, 55.1%
     - 23%, up to 139%, 2,405 tracks, 2 edges short
     - fails
   * - all four rewrites, maximum effort
     - 27,710, 54.6%
     - 24%, up to 138%, 879 tracks, no edge short
     - routes; setup -249.6 ps before repair, -90.7 ps after
   * - all four rewrites, high effort (revision E)
     - 27,981, 54.8%
     - 25%, up to 133%, 995 tracks, no edge short
     - routes; setup -190.9 ps before repair, +2.4 ps after

Moving the north pins to the middle drew the crowding to the east strip
(1,712 nets across the edge at x = 71.2 um against 1,181 tracks), so the
pins stayed where they were. The slice's congestion at the first global
route of the high-effort trial lay along the west of the middle band
(x = 20 to 50 um), in the south pin strip and in the north pin strip over
windows 4 and 5, where the router counted 22 tracks and the nets asked
31; it fell from the trials' 3,035 tracks over 115% to 995 with the fourth
rewrite.

Revision E is the last row: the four rewrites, the slice synthesized at
high effort (``tools/synth.tcl``, the top at medium as before), and the
slice's plan back at 49 to 55%. Its slice's detailed route left 128
violations after the first pass and none at the end, and after the ECO
stage the flow read SS setup +25.2 ps, SS hold +28.4 ps, FF hold +11.2 ps
and TT setup +155.9 ps. The top, whose synthesized netlist did not change,
was routed again with the new slice: 0 violations, SS core_clk setup
+27.3 ps, FF hold +12.7 ps. A second build of the slice and the top in the
working tree on 4 threads wrote the same final DEFs (slice ``8d414f6c``,
top ``1540139c``).

Metal revision E1 makes revision 2 of the error record on that top with the
patch table of D1 mapped onto its netlist: the repair had renamed the
drivers of ``_24317_`` and ``_21805_``, the registered core reset is taken
from ``net10190``, the net that ``error_seen``'s next state reads (M1 to
M6), and since the slices' term of result bit 33 after its AOI21
(``_24500_``) reaches M7, which the revision must keep, the ID read's term
joins one gate earlier, at ``_48878_/B``, through an inverter on ``_24499_``
and an OAI21. Its trial used 10 spares of clusters 5, 6 and 15, routed 30
nets again with 0 violations, and read SS core_clk setup +27.3 ps and FF
hold +12.7 ps.

What is open
------------

The release build of release 1.8 (run record Release sign-off runs,
section Release 1.8) gave SIGNOFF PASS at the slice and the top and failed
``dqe_top_eco2``'s goal of at most 28 nets rerouted, D1's count, where E1
routes its own 30. On the goal of 30 a second whole run of the level gave
SIGNOFF PASS; ``make signoff`` has not been run again on it. The slice starts at 54.8%
of its core against the required 52%, inside the plan of 49 to 55%.
