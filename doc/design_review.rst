Design review
=============

The plan was reviewed twice before design work began, each time by
reviewers who had no part in it and read only the requirements and the plan.
They worked concrete cases through the plan and reported only faults that
they could show. The first review gave R1 to R11 and the second S1 to S5. A
later RTL change was reviewed before it was made and gave F1 to F4, and
the plan of revision B (release 1.4) gave B1 to B4.
Every fix is part of the Design specification and the Interface
specification. The last column names the testbench run (``+test=NAME``) or
the flow run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Queue 5 is bound to port 1 and port 3 sends it 4 credits. The binding
       sat only in the context state memory, whose single read port cannot
       serve eight requests and a grant each cycle, so queue 5 takes port
       3's credit and port 1 receives descriptors it never asked for.
     - high
     - A 3-bit binding per queue in flip-flops, checked in the slice's input
       register. A request from another port is dropped and counted, a
       rebind clears the queue's credit, and the memory keeps a copy for
       read-back.
     - ``port_binding``
   * - R2
     - ``m_axi_arready`` is low for 40 cycles while beats keep arriving, and
       16 queues of slice 0 decide fetches into a top buffer of about four.
       A dropped decision leaves fetch-outstanding set with no read in
       flight, and a stalled pipeline loses an arrival. The chase table and
       the text also disagreed on the stage that sends the request (9
       cycles instead of 8).
     - high
     - A fetch-pending flag per queue in flip-flops. The stage 1 register is
       the ``fch_`` output on the fast path, otherwise a later fetch-issue
       event reads the address from the context memory. Pending queues are
       served round-robin.
     - ``ar_backpressure``, and the chase figure of ``latency``
   * - R3
     - With posted = fetched = 2^n - 1, one posted block makes posted 0, and
       "posted exceeds fetched" stays false for 2^n - 1 blocks. A doorbell
       from 7 back to 5 with fetched at 6 reads as a huge count under a plain
       modulo compare.
     - high
     - Posted is ahead when 0 < (posted - fetched) mod 2^n <= 2^(n-1). A
       doorbell that moves posted backwards or beyond that window is
       dropped, counted and flagged. n = 16.
     - ``count_wrap``
   * - R4
     - Queue 3 (port 2) and queue 4 (port 5) of slice 0 have credit and port
       2 holds ready low. An in-order buffer per slice fills with port 2
       entries, and slice 0 stops although port 5 is ready.
     - medium
     - Output credit per port for each slice's receive buffer, a bounded
       share per port, and the oldest entry of each port taken by the
       crossbar. Depth and share are derived from the credit round trip.
     - ``stalled_port``, and the slice figure of ``drain``
   * - R5
     - Slice (2 bits), queue (6), slot (1) and block address (58) make a
       67-bit tag entry for a 64-bit macro.
     - medium
     - The global queue number is the AXI ID and the tag, since one read per
       queue is outstanding. The entry holds slot and block address (59
       bits), and a 256-bit outstanding vector in flip-flops qualifies beats.
     - ``all_queues``, ``error_response``
   * - R6
     - After an odd number of accesses both toggles are 1. Core reset alone
       clears the acknowledge toggle, so a write issued during the reset is
       acknowledged without being done and the previous access is repeated
       after release. Register reset alone looks like a new request to the
       core side.
     - high
     - Each reset reaches the other side's handshake flops through a reset
       synchroniser. The register port gives no acknowledge while the core
       side is in reset, and an access open when core reset begins ends
       with ``cfg_error``.
     - ``reg_handshake_reset``, ``resets``
   * - R7
     - Reads are outstanding on many IDs when core reset falls alone, and the
       host keeps its responses. New reads reuse the IDs after release, and
       stale beats fill the new owner's slot with an old block and its link.
     - high
     - ``core_rst_n`` is also the host read port's ARESETn, as the
       Integration notes state. A beat whose ID has no read outstanding is
       dropped and counted.
     - ``core_reset_traffic``, ``resets``
   * - R8
     - Queue 5 has a read outstanding into slot 1 and descriptors staged in
       slot 0. Software disables it, writes a new ring and enables it. The
       old response lands in slot 1 with the old link, and slot 0's old
       descriptors go out.
     - high
     - Disable clears credit, staged slots and read index. A response for a
       disabled queue writes neither window nor context and frees its slot.
       Enable is refused with an error acknowledge while fetch-outstanding
       is set, and the flag is readable.
     - ``reinit_outstanding``
   * - R9
     - 4 x 92 + 3 x 10 = 398 um of slices in a 392 um die, and
       38 + 109 + 10 = 157 um filled the height, leaving no room for the
       packet buffer pins or margins.
     - high
     - Outline re-derived with 2 um margins and a taller north band, about
       416 x 167 um with slices of about 96 x 105 um, to be redone from the
       first synthesis count.
     - floorplan run: outline, channel widths and slice utilization, held
       by the floorplan check in CI
   * - R10
     - Over a 109 um slice M6 has 1,703 tracks. The packet buffer (576),
       crossbar (about 530), consumer requests (80), R fan-out (265) and
       fetch requests (132) need about 1,600 before power.
     - high
     - R fan-out and fetch requests stay in the south band. The north band
       grows to about 20 um and carries the crossbar fan-out. Over the
       slices M6 carries the packet buffer bus and crossbar spill, and the
       M6 and M7 power pitch is stated and counted.
     - global route of the top with zero overflow, M6 use over the slices
       reported
   * - R11
     - The top's named structures count about 7,100 flip-flops and 6,600
       data-path gates before arbiters, register port, clock tree and
       repeaters, at least 18,000 cells against the estimate of 16,000.
     - medium
     - The top is carried at about 19,000 cells until the first synthesis.
       The locked ceiling of 32,000 is unchanged.
     - first synthesis counts of both levels

The first review found no fault in these cases: back-to-back context events
for one queue with the two-write bypass, a window read against the refill of
the same slot, interleaved beats of two-beat bursts, the event rate, the
fairness bound, the chase and dequeue cycle counts, the tag read to the
router register (about 550 ps of 1,081 ps), the context bypass (about
730 ps), the arbiter loop (about 790 ps), the port budgets, the pin escapes
of the window macros and the pin counts per edge. IR drop could not be
judged, because the plan gave no strap widths or feed pitch.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A queue is bound to a port that holds ready low. Software disables
       it, reads fetch-outstanding 0, frees its buffers and enables it again.
       Descriptors granted before the disable come out afterwards under the
       same queue, or under the new port after a rebind.
     - high
     - Each queue counts the descriptors granted and not yet accepted, and
       STATUS shows the count. Enable and rebind are refused with an error
       acknowledge while it is not zero.
     - ``disable_in_flight``
   * - S2
     - The host appends a block by writing the link of the previous one
       after posting it. The engine has already read that block once and
       fetches a stale address.
     - medium
     - The host must write a block's link with the final next-block address
       before the doorbell that posts the block, so it allocates one block
       ahead.
     - ``late_link``, ``workload``
   * - S3
     - In 64 cycles, 64 grants free 64 slots and 32 blocks arrive. The small
       event queue of the context pipeline overflows and loses an arrival
       (with its link address) or a slot-freed event, and a queue stops
       fetching.
     - high
     - Arrivals have first priority. Slot-freed and fetch-issue events are
       per-queue flags in flip-flops, served round-robin, and no event queue
       remains.
     - ``event_burst``
   * - S4
     - A slice read waits behind 96 events, about 21 reg_clk cycles. A
       reg_clk reset of minimum length clears both ends of the handshake but
       not the access in the slice, and the next read receives the old
       reply.
     - high
     - The core side remembers across a reg_clk reset that a slice access is
       open, discards its reply and only then takes a new request.
     - ``reg_reset_slice_access``
   * - S5
     - Two queues share a port that accepts one descriptor every 63 cycles.
       Round-robin with a mask for port room reaches the same queue first
       each time room returns, so the other starves and the 64-grant bound
       fails.
     - medium
     - A waiting queue per port, as in the Interface specification, section
       Credits and dequeue. The fairness bound is stated for a queue whose
       port has room.
     - ``slow_port_fairness``

Review of the fetch turn change
-------------------------------

After the RTL freeze, a waiting queue of a slice was found to miss its turn
when it was picked in the cycle that spends the last fetch credit, so the
Interface specification gave no bound on its wait (run record Fetch turn of
a waiting queue). The intended change to ``dqe_fetch_requester``, with the
bound it would hold, was reviewed before the RTL was changed. The reviewer
worked through the credit arithmetic, the round-robin order, disables and
re-enables, a pipeline kept busy by other events, the top's fetch arbiter and
the resets, and found no case in which a waiting queue stays unsent past 63
fetches of its slice. The four findings are about the wording of the bound
and its checks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Queue A waits with no credit held, and four credits return while
       arrivals of other queues fill stage 0. STATUS then shows
       FETCH_PENDING with four credits held, against its description as a
       fetch that waits for a credit.
     - low
     - FETCH_PENDING is described as a fetch that is decided and not yet
       sent, waiting for a credit or for its turn.
     - wording only
   * - F2
     - Queue Q was read ten times before queue B began to wait. The bound of
       two reads a queue on AR, read without a start, fails at once, and no
       total was given.
     - low
     - The bound on AR counts from the cycle in which the queue begins to
       wait: each other queue at most twice, and at most 69 reads of the
       slice in all, of which at most 6 were sent earlier.
     - ``fetch_wait`` (two reads a queue)
   * - F3
     - The pointer is at 5 and queues 10 and 20 wait. Queue 10 is picked in
       the cycle in which its disable is in stage 1, so the pointer rests on
       a queue that is not sent, and a queue 7 that waits next comes after
       20. No bound breaks, but "the queue whose turn came last" read as the
       queue sent last is wrong.
     - low
     - The round-robin starts after the queue picked last, which is the
       queue sent last unless a disable took it back as it was picked.
     - wording, and a cover point of the context pipeline model
   * - F4
     - The change turned the model's cover of an issue that finds its flag
       cleared or no credit into an assertion, losing the cover of the
       disable case. Only one directed run checks the bound, and the credit
       argument rests on no fast send meeting a pick.
     - low
     - The model keeps a cover for the cleared flag, asserts that an issue
       whose flag is set finds its credit and that no issue is picked while
       a decision is sent at once, and a model variant with the old pick
       must fail. The bound is checked at AR in every slice.
     - ``fetch_wait``, ``make model``, ``make model-selftest``

The reviewer also asked for an assertion in the RTL that no fast send meets a
pick. None was added. The pick vector is the pending vector masked, and the
fast send needs no queue pending, so the two exclude each other by
construction, and the context pipeline model asserts it. The RTL carries no
assertion anywhere else, and its handling by synthesis and equivalence was
not tried.

Error record change
-------------------

Revision 1 lets a write to LAST_ERROR_ADDR or LAST_ERROR_QUEUE clear the
error record, and ID bits 35:32 read 1 (Interface specification, sections
Register map and Where requests meet). The cases below are those in which
the clearing write can meet another request, each with its test and the
testbench run that holds it. The tests exist only in the patched copy of the
testbench, and the plusargs are those of that copy.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - Queue 45 stops on an error, and software writes all ones to
       LAST_ERROR_ADDR to re-arm the record. If the data reached the record,
       or the write also cleared ERROR_RESPONSES, software would read an
       address that no block had, or lose the count of earlier errors.
     - medium
     - The write clears the whole record and is acknowledged without error.
       Its data is ignored, and ERROR_RESPONSES keeps its count.
     - ``error_record_clear``, run
       ``+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8``
   * - E2
     - The same with a write to LAST_ERROR_QUEUE, and writes to addresses
       next to the record (field 1 with index 3 or 4, index 5, STATUS of
       queue 0), which must be refused and leave the record as it is.
     - medium
     - As E1 for index 4. The neighbouring addresses keep their error
       acknowledge, and a write to ERROR_RESPONSES leaves the record.
     - ``error_record_clear``, run as E1
   * - E3
     - An errored block completes in the core_clk cycle in which the
       clearing write takes effect. If the clear won, ERROR_RESPONSES would
       count the block while the record read zero, and software polling the
       record would miss the error.
     - high
     - The error is recorded after the clear, as a counter counts an event
       in the cycle of its clearing write.
     - ``error_record_collision``, run as E1. The completing beat is swept
       over eleven core_clk offsets around the write, and the record must be
       kept from exactly the offset at which a write to ERROR_RESPONSES
       keeps its count
   * - E4
     - A clearing write is open when core reset begins, and a second one is
       opened during the reset. An acknowledge without error for the first,
       or a second write lost in the reset, would leave software unsure of
       the record.
     - medium
     - Core reset clears the record in any case. The open write ends with
       an error acknowledge, and the later one waits and is carried out
       after the reset. The first error after the reset is recorded again.
     - ``error_record_reset``, run
       ``+test=resets,error_record_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3``,
       from a random start state

Revision B
----------

Revision B gates the clocks of the 42 register files (Design specification,
section Register file clock gating), takes the error record change into the
RTL and adds spare cells to both levels. One reviewer read the requirements,
the plan of the revision and the design as built at release 1.3, and
reported the four faults below. The figures of the release build are in run
record Release sign-off runs, section Release 1.4, and those of the slice
trial in run record Revision B.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - run and result
   * - B1
     - ``u_window0``'s rclk is driven by an ICGx1 beside the macro. The pin
       takes 25 fF, so the gate's output slew is about 200 ps at TT and
       330 ps at SS against the clock slew limit of 60 ps. The clock tree
       stage hangs each register file clock pin under a buffer of its own
       below a flip-flop leaf of the pin's net, finds no register below the
       gate and stops. The gate also adds about 40 ps at SS to the macro's
       clock.
     - high
     - The gate drives the pin's own clock buffer, and the clock tree stage
       hangs gate, buffer and pin together: the gate goes beside the pin,
       the buffer behind it, and the tree builder balances the pin through
       both. The pin arrives with the flip-flops, and the enables give up
       the delay of gate and buffer.
     - The clock report's slew at every macro clock pin, buffer and gate at
       each corner (``make clock-report``), the gating checks (``make
       rf-activity`` and ``make rf-activity-bad``) and the context loop's
       slack at SS (sign-off's slack check), in the release build. In the
       slice trial of ``713bad8`` the 20 gated pins lay at 235.6 to 241.6 ps
       at SS on the routed layout against flip-flops at a mean of 240.3 ps,
       and the worst edge at the pins, their buffers and gates was 44.6,
       29.9 and 25.3 ps at SS, TT and FF. An earlier trial, which tapped
       each gate on a net up the tree after the tree was built, gave the
       gates' clock inputs edges of up to 119.5 ps (run record Revision B).
       In the release build the clock check passed at every corner, with
       the worst edge at the pins, buffers and gates 44.6, 29.9 and 25.3 ps
       in the slice and 54.6, 43.3 and 39.2 ps in the top at SS, TT and FF;
       the gates' enables had 74.5 ps of slack or more at SS, the context
       loop +91.6 ps, and both gating runs passed.
   * - B2
     - With gating a window macro draws about 1 mW in the workload, a tag
       table about 2 mW and a context macro up to about 2.7 mW, all below
       the 3 mW a register file that the drop target takes. The limits
       added nothing while each macro drew about 5 mW, so sign-off would
       judge the drop at less current than the requirements state.
     - high
     - The locked limits add 3 mW to each register file, so that its
       Liberty power plus 3 mW is never below the estimate. Sign-off's
       ``power_mw`` then carries 126 mW more than the block's Liberty
       power, 30 mW of it in each slice.
     - Sign-off's power and ir checks at both levels, in the release build,
       with the power target as a goal: ``power_mw`` less 126 mW at most
       125 mW at the top, and ``power_mw`` less 30 mW at most 15 mW at the
       slice. Both passed: the block 191.68 mW (65.68 mW less the 126 mW),
       the slice 40.81 mW (10.81 mW), with drops of 1.124% and 0.855% in
       the top and 0.359% and 0.326% in the slice.
   * - B3
     - A spare DFF with a tied clock is an unclocked register, on which the
       flow's constraint check and sign-off's constrained check stop. If
       the scan swap meets it, the floorplan check and scan shift count it
       as a flip-flop off its chain. If it stays a plain DFF, the first
       change that uses it adds a flip-flop outside scan.
     - medium
     - Spare flip-flops are scan flip-flops clocked from the tree with D
       tied, stitched into the chains like any other. A spare kind that a
       sign-off check cannot take is left out and listed.
     - Scan shift through every chain with the spares in (``make
       scan-shift``), and the floorplan check still failing on a functional
       flip-flop taken off its chain (``make check-floorplan-bad``), in the
       release build, where all 43 chains shifted with the 256 spare
       flip-flops on them and the bad case failed as it must. Sign-off's
       equiv, rtl, structure, gatesim and
       placement groups took every spare kind on trial layouts of both
       levels, so no kind was left out (run record Revision B, section Spare
       cells).
   * - B4
     - The lock held the RTL of release 1.2 and the testbench of release
       1.0, which still expects a write to LAST_ERROR_ADDR or
       LAST_ERROR_QUEUE to end with an error acknowledge. With the error
       record change in the RTL, the lock check and the bench would fail.
     - medium
     - The RTL leaves the lock. The locked testbench is that of release 1.3
       with the error record tests.
     - ``signoff run --only lock,design,bench`` at both levels on
       ``c0e05d1``, all passed: lock 3 of 3, design 14 of 14, and bench 15
       of 15 at the slice and 17 of 17 at the top.

Metal revision B1
-----------------

Metal revision B1 makes revision 2 of the error record (LAST_ERROR_QUEUE
bit 9, OVERRUN, and ID bits 35:32 reading 2) in metal only, on the routed
top of release 1.4 with its spare cells, as level ``dqe_top_eco2``. One
reviewer read the requirements, the plan of the revision, the locked limits
of the level and the design as built at release 1.4, and reported the three
faults below. The trial figures are those of run record Metal revision B1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - run and result
   * - M1
     - The ECO stage of release 1.3 copies the whole fan-in cone of each
       changed register. For ``result_rdata[9]``, ``[32]`` and ``[33]`` that
       is the read-back multiplexer of four slices and the global registers
       (51 gates for three cones in release 1.3), more with no AND, OR or
       NAND3 among the spare kinds. A cluster of the top holds about twelve
       spares, two of them flip-flops, so the patch would spread over five
       or more clusters and 50 to 90 um.
     - high
     - The patch is the smallest difference on nets that the release 1.4
       netlist already has: nine gates of the spare kinds and one spare
       scan flip-flop, each from the nearest free spare. The new register's
       D logic takes its reset from the registered core reset that
       ``error_seen`` uses.
     - The ECO stage's patch table (``eco_patch.csv``) with each spare's
       distance from the register it feeds, and sign-off's equiv and rtl at
       ``dqe_top_eco2``. In the trial of ``1c07e00`` the ten cells came from
       two clusters, 1.1 to 25.3 um from the registers they feed, and equiv
       and rtl passed (6 of 6 items each). The release build of
       ``1ead0af`` made the same patch, and its whole sign-off run of the
       level passed with equiv and rtl among its 29 checks (run record
       Release sign-off runs, section Release 1.5).
   * - M2
     - The ECO stage of release 1.3 destroys the changed nets' wires and
       runs the detailed router on the whole top, which also moves
       neighbours and clock trunks. The trees were trimmed on the routed
       layout, hold is +12.9 ps at FF and port registers must stay within
       30 ps of their mean, and a metal-only change can add or resize no
       cell to recover them. The frozen check's ``clock_tree`` item compares
       cells, places and sinks, not wires, so it would pass while slack or
       clock checks fail.
     - high
     - Only the nets whose pins changed are routed. The route runs in a
       session read from the patched DEF, in which every other signal net
       is held as special wiring (clock wires on the clock layers one
       pitch wider) with its own wire set aside, and the stage fails if a
       held net's wire differs afterwards. The frozen check holds the layers
       that the patch does not need (M7, M8, M9, V6, V7, V8).
     - The clock arrivals at the ECO level against release 1.4's at every
       clock pin and corner (``make eco-clock-arrivals`` with its broken
       case), and the frozen, slack and clock checks of ``dqe_top_eco2``. In
       the trial of ``e850a36`` the 13,694 clock pins moved by at most
       +0.24, +0.16 and +0.12 ps at SS, TT and FF (+1.14 ps at SS before
       the clock wires were held wider), 26 nets were rerouted, and the
       frozen check passed with no cell added, removed, resized or moved.
       The release build gave the same figures, with setup +76.3 ps at SS
       and hold +12.9 ps at FF in sign-off (+74.6 and +12.9 ps at the
       rebuilt top), and the frozen, slack and clocks checks passed.
   * - M3
     - Software reads index 4, then index 3, then writes index 4. If a
       second error completes between the reads, software gets the address
       of one block with the queue of another, and the write clears bit 9
       before any read shows it.
     - medium
     - The Interface specification, section OVERRUN, gives the order: index
       4, whose bit 8 tells that the record holds a block, then index 3,
       then index 4 again, whose bit 9 then covers the pair, then the
       clearing write. An error between the second read of index 4 and the
       write is counted only by ERROR_RESPONSES.
     - The bench's cases of a second error between the read of index 3 and
       the next read of index 4, and between that read and the write (steps
       2 to 4 of the order), on the patched copy
       (``overrun_software_order`` in the run of seed 8, Verification,
       section Revision 2 of the error record). Both passed in sign-off's
       bench at ``dqe_top_eco2`` (17 of 17 items), in the whole run of the
       trial build of ``1b56fa5``, and gatesim ran the same runs on the
       routed netlist of the level.

Revision C
----------

Revision C is release 1.6, a full-layer revision of both levels from RTL.
It mends the two faults below, found in release 1.5 after its layout, and
keeps revision 1 of the error record in its RTL (ID bits 35:32 read 1).
Metal revision C1 makes revision 2 on its routed top as level
``dqe_top_eco2``, with the method of metal revision B1, so cases M1 to M3
are checked on C1 by the same runs (the patch table, equiv, rtl, frozen,
the clock arrivals and ``overrun_software_order``). The figures are those of
run record Revision C.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - run and result
   * - C1
     - Every queue of slice 3 holds staged descriptors and credit. Ports 0
       and 6 hold ``cons_ready`` low. Each took 7 descriptors of the slice
       (its share), so the two hold 12 receive buffer entries, or all of
       them, and the slice grants nothing more: its other six ports receive
       none of its descriptors although they are ready. Any two stalled
       ports with traffic do the same, since the share of 7 was sized for
       one stalled port.
     - high
     - Entries cannot be taken back from a stalled port, so the shares must
       leave room however many ports stall. Revision C crowded a port to a
       share of 1 while two other ports held 2 or more, which limited ready
       ports too (D1). Revision D keeps the last 5 of the 20 entries for
       ports that hold none, which bounds seven stalled ports to 19 entries
       (Design specification, section Throughput and buffer sizes).
     - ``two_stalled_ports`` and ``stalled_in_turn`` in the run of seed 6
       (Verification, section Revision C). On the RTL of release 1.5 the six
       served ports took no descriptor of slice 3, and with seven ports
       stalled the eighth took none. In the whole sign-off run of the top in
       the release build of ``4519626`` ports 1 to 5 and 7 took 415, 415,
       414, 414, 414 and 414 descriptors in 2,900 cycles (6.00 in 7 cycles
       together) beside stalled ports 0 and 6, port 5 took 200 in 200 cycles
       beside stalled port 2, and port 4 took 50 in 350 cycles beside seven
       stalled ports.
   * - C2
     - With AR held, the read of queue B waits in the AR channel's second
       register, and a stray R beat with ID B arrives. B's outstanding bit
       was set at the fetch grant, so the beat is taken as beat 0 of B's
       read. B's real beat 0 becomes beat 1 and its real beat 1 is dropped
       as stale: B's descriptors are not its block's, and its next read goes
       to the address in word 2 of the block.
     - medium
     - An ID's outstanding bit is set from the registered AR handshake, one
       edge after it, which is before the read's first beat can be in the R
       input register. A beat counts for a read only once its address has
       been accepted, wherever the read waited before.
     - ``stray_beat`` in the run of seed 7, 16 trials with the read in the AR
       register, its second register and the fetch buffer. On the RTL of
       release 1.5 all eight trials in the AR register and its second
       register failed. In the top's whole sign-off run of the release build
       none failed, with STALE_BEATS one higher, the queue's descriptors its
       block's and its next read at word 6's address in every trial.

Revision D
----------

Revision D is release 1.7, a full-layer revision of both levels from RTL.
It mends the fault D1 below, found in release 1.6 after its layout, and
meets the project's clock report that the layout of release 1.6 missed
(D2). Its RTL keeps revision 1 of the error record, and metal revision D1
makes revision 2 on its routed top as level ``dqe_top_eco2``, as C1 did on
revision C, so cases M1 to M3 are checked on D1 by the same runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - run and result
   * - D1
     - Slice 1's 64 queues are bound to ports 0, 2 and 4 in turn, every
       consumer is ready and every queue has credit and staged descriptors.
       Each port holds two or more of the slice's descriptors in its round
       trip, so every port is crowded by the other two and may hold only
       one. The round robin reaches a crowded port's waiting queue only when
       its pointer passes it, so port 2 received 66 descriptors in 3,000
       cycles against 1,501 and 1,433, and a queue waited 967 grants. Slow
       ports lost their turns, and ports beside stalled ones were served
       less often than the stated one in 7 cycles.
     - high
     - The port rule looks only at the total that the slice's ports hold. A
       port that holds none can always take a descriptor, and one that
       holds one or more takes another while the ports hold at most 15
       together with the grant (``PORT_RESERVE`` = 5). With ready consumers
       the ports hold at most 7, so only the share of 7 applies, and seven
       stalled ports still hold at most 19 entries (Design specification,
       section Throughput and buffer sizes).
     - ``three_ready_ports``, ``slow_port_turns`` and
       ``stalled_port_rates`` in the run of seed 6 (Verification, section
       Revision D) failed on the RTL of release 1.6 and pass on revision D,
       with ports 0, 2 and 4 at 1,031, 985 and 984 descriptors and no queue
       over 64 grants. In the release build of ``6fe3905`` all three whole
       sign-off runs passed with the bench's figures unchanged (1.00 R
       beats and 1.00 descriptors a cycle, pointer chase 8 and staged
       dequeue 8 cycles) and the stall tests' figures those of release
       1.6.
   * - D2
     - The release build of release 1.6 missed the project's clock report:
       skew among core_clk flip-flops 35.0 ps at the slice (SS) and 52.6,
       40.6 and 41.0 ps at the top (SS, TT, FF), against 30 ps. The routed
       wires move the leaves by several picoseconds against the tree's
       estimate. The flow trimmed only in its first rounds, took arrivals
       otherwise than the report, and at the top moved the band roots
       towards the mean, which lines the two bands up at one corner only.
     - medium
     - The rounds of repair on the routed layout trim the leaves towards
       the report's window, with each pin's arrival taken midway between
       early and late as the report takes it. The slice's leaves are
       trimmed in every round. The top's are trimmed from round 2 towards a
       25 ps window placed where the fewest leaves lie outside, late leaves
       taking LVT and then SLVT first (Floorplan, section Clock trees).
     - the own clock report of the release build of ``6fe3905``
       (run record Release sign-off runs, section Release 1.7).

Release 1.8 port rule
---------------------

Release 1.8 changes the slice's credit arbiter again. Its RTL mends the
three faults P1 to P3 below, found in release 1.7 after its layout, and P4
brings the integration notes to release 1.7's sign-off. Its first arbiter
did not route in the slice's outline; revision E grants the same queues
with fewer cells and is laid out at both levels, with metal revision E1 for
the error record (run record Release 1.8 port rule).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - run and result
   * - P1
     - Slice 0's queue i on port i mod 8, ports 0 and 1 stalled holding 7
       and 1. The reserve let a port that holds one or more take another
       only while all ports held at most 13 in the registered count, which
       counts the served ports' own round trip, so the six served ports took
       1,837 descriptors in 2,100 cycles, and 526 for one port beside seven
       stalled ports holding 13, against the stated one a cycle.
     - high
     - The fill, what the ports hold with a port that holds none counted as
       one, is kept within 20. The grant of the cycle before and the returns
       of the current one are added back from registers, so the check is
       exact (Design specification, section Throughput and buffer sizes).
     - ``stalled_port_holdings`` (Verification, section Release 1.8 port
       rule)
   * - P2
     - Two slow ports, each taking one descriptor in 63 cycles with two
       queues, beside busy ports in blocks of ten. Their room followed the
       total that the other ports' traffic turned on and off, and the
       waiting queue was the first past the global pointer, so 20 to 37 of
       48 descriptors repeated the queue before.
     - high
     - A port's waiting queue is its next queue in turn after its last
       granted one. A port that returns nothing for 32 cycles while holding
       descriptors is slow, always has a waiting queue and takes no grant in
       the cycle after its grant.
     - ``slow_ports_turns``
   * - P3
     - One slow port beside 62 queues in blocks of neighbours on ready
       ports. A block used up its port's share in seven grants, the rest
       was passed over, and the pointer went back to each waiting queue
       that it granted, so queues waited 152 to 187 grants.
     - high
     - Queues passed over for want of room keep a claim. A waiting queue
       that holds one is granted ahead of the round robin without moving
       its pointer, and a slow port's queues drop their claims, so that a
       port that recovers takes no run of grants ahead of the pointer.
     - ``slow_port_neighbours``, ``slow_port_turns`` at 64 grants
   * - P4
     - The integration notes of release 1.7 quoted the sign-off, power and
       scan of release 1.6.
     - medium
     - Their figures are release 1.7's release build's.
     - Integration notes, run record Release sign-off runs, section
       Release 1.7

Results
-------

The testbench runs are listed with their latest results in Verification,
section Results, and the flow runs are recorded in runs/.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - P1 to P3
     - their tests fail on the RTL of release 1.7 and pass on that of
       release 1.8 (Verification, section Release 1.8 port rule), and in
       sign-off's bench of the release build of release 1.8 at the slice,
       the top and ``dqe_top_eco2``; the slice and the top give SIGNOFF PASS,
       and ``dqe_top_eco2``'s first run failed only its goal of nets
       rerouted and its second, on E1's 30, gives SIGNOFF PASS (README,
       section Status).
   * - M1 to M3 on metal revision E1
     - ten spares from clusters 5, 6 and 15; 30 nets rerouted; equiv, rtl and
       frozen pass, and the goal of 28 nets, D1's, failed, in ``dqe_top_eco2``'s
       whole sign-off run of the release build of release 1.8, and
       ``overrun_software_order`` passes in its bench (run record Release
       1.8 port rule).
   * - D1, D2
     - D1's tests failed on the RTL of release 1.6 and pass in sign-off's
       bench of the release build of release 1.7 (``6fe3905``) at the slice,
       the top and ``dqe_top_eco2``, all three SIGNOFF PASS. D2 is met
       there by the own clock report (section Revision D).
   * - M1 to M3 on metal revision D1
     - ten spares from clusters 6 and 5; 28 nets rerouted; equiv, rtl,
       frozen and goals pass in ``dqe_top_eco2``'s whole sign-off run of the
       release build, and ``overrun_software_order`` passes in its bench
       (run record Revision D).
   * - C1, C2
     - their tests failed on the RTL of release 1.5 and pass in sign-off's
       bench of the release build of release 1.6 (``4519626``) at the slice,
       the top and ``dqe_top_eco2`` (section Revision C), all three SIGNOFF
       PASS. The bench's figures are unchanged: 1.00 R beats and 1.00
       descriptors a cycle, pointer chase 8 and staged dequeue 8 cycles.
   * - M1 to M3 on metal revision C1
     - ten spares from clusters 6 and 15, 1.1 to 35.3 um from the registers
       they feed; 29 nets rerouted; equiv, rtl, frozen and goals pass in
       ``dqe_top_eco2``'s whole sign-off run of the release build, and
       ``overrun_software_order`` passes in its bench (run record Revision
       C).
   * - E1 to E4
     - their tests pass on the patched copy in the function sign-off of the
       level dqe_top_eco1 (design, bench, coverage and mutants, with the
       test patch of commit e25089b) and in the four-state simulator. The
       bench's figures equal those of release 1.2 (1.00 R beats and 1.00
       descriptors a cycle, pointer chase 8 and staged dequeue 8 cycles).
       The sweep of E3 finds the write's cycle at offset 1 of the window -4
       to 6, and an RTL variant in which the clear wins over the error fails
       at that offset. With the test patch alone on the release 1.2 RTL,
       ``error_record_clear``, ``error_record_collision`` and
       ``error_record_reset`` fail, as do the ID checks of ``register_map``
       and ``resets``.
   * - R1 to R8, S1 to S5, F1 to F4
     - their runs pass, in the simulator that sign-off uses and in the
       four-state simulator. For R6 the Interface specification, section
       Resets, gives the reg_clk edges of a core reset at which an access
       ends with an error acknowledge, either outcome or waits, because the
       reg_clk side learns of the reset only through its synchroniser;
       ``reg_handshake_reset`` checks those windows.
   * - R9
     - met. The slice is 100.224 x 111.240 um at a starting utilization of
       52.2% counted with its macros. The four slices and three channels of
       11.664 um take 435.888 um of a die of 440.208 x 180.630 um (2.44:1),
       which leaves margins of 2.16 um, and the north band is 27.0 um high
       (Design specification, section Floorplan, and run records Routing the
       slice on M2 to M5 and Global route of the top). The floorplan check
       passes on the detailed placement of both levels of the final build
       and holds these figures in CI.
   * - R10
     - met at the final build. The first global route of the top overflowed
       by 24,482. After the changes recorded in Global route of the top, the
       final build's global route ends without overflow, with 2,076 tracks
       over the adjusted capacity in 2,014 edges that all keep free tracks,
       and detailed routing ends with no violation. Across the middle of
       each slice M6 carries 206 to 812 of its 1,738 tracks, 110 of them
       under the grid, and M7 5 to 82 of 1,566. The sign-off routing check
       passes at both levels (run record Sign-off runs on the routed
       levels).
   * - R11
     - confirmed and exceeded. The first synthesis gave the slice 25,427
       cells at 64 queues and the top 34,440 cells with 13,609 flip-flops,
       above both the 19,000 carried and the 32,000 planned in the top's
       limits. Most of the difference is the consumer crossbar, with 8,300
       of the flip-flops in its four receive buffers, which the credit round
       trip sizes, and the consumer output registers (run record First
       synthesis of both levels). The sign-off size check (1.5 times the
       planned cells) passes.
