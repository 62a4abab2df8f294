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
settings now accept up to 58%. The outline stays that of the 52% plan,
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

What is open
------------

The slice of release 1.8 has no routed layout, so no sign-off run, no
hand-off and no metal revision were made for it, and ``make signoff``
stops at the slice's global route. Either the arbiter must shrink (the per-port turn
search and the claim picker are the largest parts) or the slice needs a
larger outline, which moves the top's floorplan and needs a new metal
revision for the error record.
