Design specification
====================

sevan-dqe is the transmit descriptor prefetch engine of a 400G NIC. It
follows 256 transmit queues whose descriptors lie in host memory as chains
of 64-byte blocks, reads each block once over an AXI4 read port, and keeps up
to two blocks of every queue staged on chip. Eight consumers ask for
descriptors with credits and receive them on valid/ready ports. The engine is
built for ASAP7 on the reduced cell list and runs at 900 MHz. It holds about
199,000 cells in its routed netlists of release 1.4 (35,497 in each slice and
56,737 in the top, taps, repair, clock buffers and spare cells included) and
42 SRAM macros.

The engine consists of four identical slices of 64 queues and a top that is
shared by them. The slice is hardened once and placed four times in one row.
The ports, the register map, the descriptor format and the behaviour seen at
the ports are given in the Interface specification. This document gives the
structure that produces that behaviour, with its cycle budgets, clocks,
resets, floorplan and power grid.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - estimate of its own
     - units
   * - ``dqe_slice``
     - ``u_slice0`` to ``u_slice3``
     - 26,000 cells, 10 macros
     - response writer, context pipeline, fetch requester, credit arbiter,
       dequeue output, slice registers
   * - ``dqe_top``
     - one
     - 19,000 cells in the plan (see below), 2 macros
     - AXI read manager with the tag table, fetch arbiter, response router,
       consumer crossbar with the receive buffers, register port with its
       clock crossing, packet buffer pipeline, core reset stage

The first estimate of the top was 16,000 cells. A count of its named
structures in the plan gave about 7,100 flip-flops and 6,600 data-path gates
before the arbiters, the register port, the clock tree and repeaters, so the
top was carried at about 19,000 cells until the first synthesis. The locked
ceilings are 52,000 cells for the slice and 32,000 for the top.

That count predates the receive buffers as they are now sized. The top's
flip-flops, counted from the widths and constants of the Interface
specification, are these:

.. list-table::
   :header-rows: 1

   * - structure
     - flip-flops
   * - receive buffers, 4 x 20 entries of a descriptor and a local queue
       (134 bits), with their order lists
     - about 11,200
   * - packet buffer stages, 2 x 576
     - 1,152
   * - consumer output registers, 8 x (valid, queue, descriptor)
     - 1,096
   * - router registers, 4 x (beat and its tag fields)
     - 1,064
   * - fetch buffers, 4 slices x 4 entries of 65 bits
     - 1,040
   * - outstanding, beat and error flags, 3 x 256, and the registered AR
       handshake with its ID in two one-hot halves
     - 801
   * - R input and beat registers, AR registers, consumer request registers
     - about 800
   * - register port, counters and error record
     - about 500
   * - total
     - about 17,600

With about 17,600 flip-flops the top cannot stay near 19,000 cells, and it
passes the ceiling of 32,000 that the locked limits give as its size. Nearly
two thirds of its flip-flops are the receive buffers, whose depth is set in
Throughput and buffer sizes. The first
synthesis gave the top 34,440 cells with 13,609 flip-flops, and the slice
25,427 cells with 3,356 flip-flops (run record First synthesis of both
levels).

The number of queues in a slice is the constant ``QUEUES_PER_SLICE`` of the
package ``dqe_pkg``. Any value from 48 to 64 meets the requirements, and the
throughput does not depend on it. It is set once, after the first synthesis,
to the value that brings the slice nearest 26,000 cells. It is a package
constant and never a port or instance parameter, so the hardened slice and
the RTL that the top instantiates cannot differ. The first synthesis
confirmed 64, which leaves the slice 573 cells under 26,000 (run record
First synthesis of both levels).

Data flow
---------

Fetch. The slice decides when a queue reads its next block. The rules of
eligibility, the modulo compare of the block counts and the doorbell window
are those of the Interface specification, section Fetch and response, and
section Doorbells. A slot is reserved when the fetch is decided, so every
response has a place in the window and the R channel is never
back-pressured. A queue has at most one read outstanding, because each
block's address comes from the previous block. The global queue number
therefore serves as the AXI ID and as the index of the tag table, and no
tag allocator is needed.

The decision is registered at stage 1 of the context pipeline. When the
slice holds a fetch credit and no queue of the slice is pending, that
register is the slice's ``fch_`` output register (the fast path). Otherwise
the queue's fetch-pending flag is set, and a fetch-issue event later reads
the address from the context address memory and sends the request. The top's
fetch arbiter takes one request a cycle, round-robin over the four slices. A
grant writes the tag table and loads the AR register, or its second register
while AR is held. The AR handshake is registered with its ID, and the queue's
bit in the 256-bit outstanding vector is set one edge later. That is the
edge at which the read's first beat can reach the R input register at the
earliest, so a beat counts for a read only once its address has been
accepted, wherever the read waited before.

Response. A beat is accepted in every cycle in which the AXI read manager is
out of reset. The manager drops a beat whose ID has no bit set in the outstanding vector and
counts it. Any other beat reads its tag entry (slot and block address) and
passes to the router register of slice ``ID[7:6]``. The slice's response
writer writes the beat into four window macros at ``{queue, slot}``. Beat 0
writes words 0 to 3 and beat 1 writes words 4 to 7. On beat 1 the writer
takes the next address from word 6 and hands a block-arrival event to the
context pipeline. The outstanding bit is cleared after the lookup of beat 1.

Dequeue. A consumer port sends a queue number and a credit count. The top
forwards the request to the slice that owns the queue, which checks the
port binding in its input register and adds the credit. The credit arbiter
grants one queue a cycle, and the grant reads one descriptor (two words)
from the window. The descriptor passes the slice's ``out_`` register into the
slice's receive buffer in the top, and the crossbar moves the oldest entry of
each port to that port's output register. When the third descriptor of a
slot is delivered, the slot is freed and the queue's slot-freed flag is set.

State that a single-cycle decision or the dequeue path reads is held in
flip-flops and never in a macro. Per queue this is the enable, the port
binding (3 bits), the credit count, the two slot states, the read slot and
descriptor index, the in-flight count and the fetch-outstanding,
fetch-pending and slot-freed flags. The binding is copied into the context
state memory only for read-back.

Pipelines and cycle budgets
---------------------------

Cycles are counted in core_clk edges. The budget of one cycle is 1,111 ps
less 30 ps of setup uncertainty, which leaves 1,081 ps.

Pointer chase
~~~~~~~~~~~~~

The pointer chase runs from the edge at which the R beat that carries a
block's link descriptor is accepted to the edge at which the next block's AR
is accepted. It passes the slice boundary twice.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - event
   * - 0
     - top
     - R beat captured in the input register
   * - 1
     - top
     - tag table read address latched
   * - 2
     - top
     - beat and tag entry in the router register of the slice
   * - 3
     - slice
     - beat in the slice's input register
   * - 4
     - slice
     - window write, context read address latched
   * - 5
     - slice
     - fetch decision registered at context stage 1, which is the ``fch_``
       output register on the fast path
   * - 6
     - top
     - request captured in the top's fetch buffer
   * - 7
     - top
     - grant, tag table written, AR register loaded
   * - 8
     - top
     - AR accepted with ``m_axi_arready`` high (the outstanding bit is set at
       the next edge)

The chase takes 8 cycles against the limit of 9 without contention. The
next address reaches the decision from the beat itself, not through a macro
read, and the posted and fetched counts come from the context state memory,
whose read address is latched at edge 4 together with the window write.

Staged dequeue
~~~~~~~~~~~~~~

The staged dequeue runs from the edge at which a request is captured at a
consumer port to the edge at which its first descriptor is in that port's
output register, for a queue that has a staged descriptor.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - event
   * - 0
     - top
     - request in the top's input register
   * - 1
     - slice
     - request in the slice's input register, binding checked
   * - 2
     - slice
     - credit counter updated
   * - 3
     - slice
     - grant
   * - 4
     - slice
     - window read address latched
   * - 5
     - slice
     - descriptor in the ``out_`` register
   * - 6
     - top
     - descriptor in the slice's receive buffer
   * - 7
     - top
     - descriptor in the consumer output register, ``cons_valid`` high

The dequeue takes 7 cycles against the limit of 8. The testbench counts to
the edge at which the descriptor is first sampled on the port, one edge
after the output register is loaded, so its figure is 8 and leaves no
margin (Verification, section Figures).

Critical paths
~~~~~~~~~~~~~~

Three single-cycle paths set the clock. The estimates below were made
before synthesis.

.. list-table::
   :header-rows: 1

   * - path
     - estimate
     - of 1,081 ps
   * - tag table read to the router register (edges 1 to 2)
     - 550 ps
     - 51%
   * - context read, bypass and fetch decision (edges 4 to 5)
     - 730 ps
     - 68%
   * - credit arbiter grant to next request bit
     - 790 ps
     - 73%

The last two are where SLVT is expected to be spent.

Context pipeline
----------------

Every event that reads or writes a queue's context passes one pipeline in
the slice, one event a cycle. There are four kinds of event, chosen by fixed
priority:

1. block arrival, from the response writer on beat 1
2. register access, including doorbells, from the slice's ``sreg_`` port
3. slot freed, from the per-queue slot-freed flags, round-robin over queues
4. fetch issue, from the per-queue fetch-pending flags, round-robin over
   queues, only while a fetch credit is left after the send of the fetch
   issue in stage 1, so that the pointer never passes a queue that then
   finds no credit

An arrival carries the link address and cannot be merged with another, so it
has first priority and never waits. Arrivals come at most one a cycle,
because a slice receives at most one beat a cycle. A slot-freed event and a
fetch-issue event carry no data. Each is a flag per queue in flip-flops, and
a second event for a queue whose flag is still set merges with the first.
No event queue exists, so no event can be lost. A register access waits in
the slice's input register until no arrival is presented, which is why its
latency depends on traffic.

Stages are counted from the cycle in which an event is selected.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - the local queue is presented to both context memories, which latch it
       at the end of the cycle
   * - 1
     - read data arrive 218 ps after the edge, the bypass is applied, the
       event's update and the fetch decision are computed and registered
   * - 2
     - the updated context is presented to both write ports and written at
       the end of the cycle

An event in stage 1 latched its read address one edge before the write of
the event just ahead of it, and at the same edge as the write of the event
two ahead. The first read returns old data and the second returns undefined
data, because the macro does not define a read and a write of one address at
one edge. The event three ahead has been written before the read. Stage 1
therefore compares its queue with the queues of the two writes still in
flight (the stage 2 register and a register that holds the last written
entry) and takes the youngest match in place of the macro data. The bypass
covers every write that the macro has not yet returned, and the pipeline
needs no stall.

The event rate stays below one a cycle in steady state. Arrivals come at
most one every two cycles on average (two beats a block), and slot-freed
events one every three grants. A burst can exceed it. In 64 cycles, 64
grants that each deliver a third descriptor free 64 slots while 64 beats
bring 32 arrivals, which is 96 events. The arrivals take 32 cycles and the 64
slot-freed flags are served in the other 32 and in the cycles after the
burst.

Credit arbiter
--------------

A queue requests a grant when it is enabled and has credit, a staged
descriptor, a free credit of its port and an entry credit, and when its port
has no waiting queue other than itself. The arbiter grants one queue a
cycle, round-robin over the 64 queues of the slice.

The grant must change the winner's credit and staged counts, and so its next
request bit, within the cycle. To keep arithmetic out of that loop, the
queues are arranged as eight groups of eight, and each queue keeps two
precomputed flags, more than one credit and more than one staged descriptor.
After a grant the credit and staged part of the winner's request bit is the
AND of the two flags, selected by a multiplexer. The counters change at the
grant edge, and the flags for the next cycle are derived from the new
counts. The round-robin search first picks a group and then a queue within
it.

Round-robin alone, with a mask for port room, can starve a queue and can
let a port serve one queue twice running. With two queues on a port that
accepts one descriptor in 63 cycles, the pointer reaches the same queue first
each time room returns, and a queue passed over for want of room waits until
the pointer comes round again. The arbiter therefore keeps three kinds of
state beside the pointer:

- A claim for each queue that the round robin passes over while it has credit
  and staged descriptors. The slice registers the pointer before each grant
  and marks the queues strictly between it and the winner one cycle later.
- The last granted queue of each port, kept as one bit a queue that tells
  whether the queue lies after it. A port's next queue in turn is its first
  queue with credit and staged descriptors after that one, or its first such
  queue when none lies after it.
- One waiting queue per port, the next in turn, set while the port lacks
  room, while that queue holds a claim, or while the port is slow, one a
  cycle. While a port has a waiting queue, no other queue of that port is
  granted.

A waiting queue that holds a claim is granted ahead of the round robin as
soon as its port has room: while any such queue requests, the picker sees
only those, searching from the same pointer, and the pointer stays where it
is, so the queues after it keep their place in the pass. A port that holds descriptors of the slice and returns
none for 32 cycles is slow until it holds none or returns two within 8
cycles. Its queues drop their claims, so that a port which recovers takes no
run of grants ahead of the pointer, and it always has a waiting queue, so its
queues go in turn. None of its queues is granted in the cycle after its
grant, before the next waiting queue is set. Its waiting queue goes ahead of
the round robin when it was set while the port lacked room or while the port
holds one descriptor or none, so a port whose consumer takes one descriptor
in 63 cycles is never left empty. The rule and its bounds are in the
Interface specification, section Credits and dequeue.

Memories
--------

Every macro is a kit ``fakeregfile`` with one write port and one read port,
both clocked by core_clk, behind the wrappers ``dqe_rf_64x64`` and
``dqe_rf_128x64``. The read address is latched at an edge and the data are
valid 218 ps later, inside the same cycle. The kit gives a typical view
only, so timing takes the read at 240 ps (218 ps with a 10% derate), and
figures that rest on it are estimates. A read and a write of one address at
one edge give undefined read data. The design never relies on such a read.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - address
     - content
   * - context address
     - 64x64
     - 1 per slice
     - local queue
     - next block address, valid
   * - context state
     - 64x64
     - 1 per slice
     - local queue
     - posted and fetched counts, error state, dropped doorbells, copy of the
       port binding
   * - window
     - 128x64
     - 8 per slice
     - ``{queue, slot}``
     - word i of the block in the slot (macro i holds word i)
   * - tag table
     - 128x64
     - 2 in the top
     - queue bits 6:0, bit 7 picks the macro
     - slot and block address bits 63:6 (59 bits)

A slice holds 2 + 8 = 10 macros and the top 2, so the engine holds
4 x 10 + 2 = 42.

The same-address case is avoided as follows. In the context memories the
bypass replaces the undefined data. In the window a grant reads only a full
slot and a beat writes only a reserved one, so the two never meet. A window
read-back by a register access that meets a beat's write to the same word
waits one cycle. In the tag table an entry is written at the grant of its
queue's read, and the first beat of that read is captured one edge after
the AR is accepted at the earliest, so its lookup comes three edges after the
write. A stale beat of the same ID can meet the write. The outstanding bit
that qualifies it is set only after the AR handshake, which comes after the
write, so the beat is dropped and the undefined data are not used.

Throughput and buffer sizes
---------------------------

One R beat enters the top each cycle, since R is never back-pressured and
each slice's window takes one beat a cycle. A block is two beats, so the
host port delivers at most 1.5 transmit descriptors a cycle. AR needs one
request every second cycle and can issue one a cycle. Each slice grants one
descriptor a cycle, so the four slices can deliver four a cycle while their
consumers are ready and no two slices target one port in the same cycle.

Fetch credits. A slice spends a fetch credit when ``fch_valid`` is
registered (edge 5 of the chase). The request enters the top's fetch buffer
at edge 6 and leaves it at the grant, edge 7 at the earliest, when the top
registers ``fch_credit``. The slice captures the credit at edge 8, adds it
to its count at edge 9 and can spend it on the decision registered at
edge 10. The round trip is 5 cycles, so ``FETCH_CREDITS`` = 4 lets one slice
send 4 requests in 5 cycles. The slice needs at most one every second
cycle. When AR is held back, the credits run out and further decisions wait
as fetch-pending flags.

Receive buffer. Each slice has a receive buffer of ``RECEIVE_DEPTH`` = 20
entries in the top, shared by the eight ports. The slice spends an entry
credit and a credit of the descriptor's port at every grant. A returned
credit is captured in the slice's input register and counts as room for the
grant straight from there. The two credits return at different points,
given below in the edges of the staged dequeue table, where the grant is
edge 3:

.. list-table::
   :header-rows: 1

   * - credit
     - returned when
     - round trip (grant to reuse)
   * - entry credit
     - the descriptor leaves the receive buffer (edge 7 of the dequeue)
     - 6 cycles: returned at 7, captured at 8, spent on the grant at 9
   * - port credit
     - the consumer accepts the descriptor (edge 8 at the earliest)
     - 7 cycles: returned at 8, captured at 9, spent on the grant at 10

The port credit returns only at acceptance because it also ends the
descriptor's in-flight time, which software reads in STATUS before it frees
a queue's buffers. A descriptor that waits in a port's output register is
therefore still in flight. The slice finds the queue of each returned port
credit in a small list per port, since descriptors of one port leave the
slice's buffer in grant order.

Port shares. ``PORT_SHARE`` = 7 equals the port round trip, so one slice can
keep a single port busy every cycle. While every consumer is ready, each
grant's port credit is back 7 cycles later, so the slice's ports hold at most
7 descriptors together and only the share applies. A port that holds
``cons_ready`` low keeps what it holds, and entries cannot be taken back, so
the receive buffer must keep room for the ports that are still served however
many ports stall. The slice therefore keeps the fill, what its ports hold
with each port that holds none counted as one, within ``RECEIVE_DEPTH`` = 20.
A grant to a port that holds none leaves the fill unchanged and is always
allowed. A grant to a port that holds one or more adds one and is allowed
only while the fill stays within 20.

The slice registers the fill of its port counts once a cycle. That figure
lacks the grant of the cycle before and the returns of the current cycle. The
slice adds the grant back when its port held one or more, which it knows from
its registered counts, and takes a return off when the port held two or more.
Both come from registers, so the fill check adds only a few gates to the
grant loop and is exact but for a second return in one cycle, which it
ignores.

With seven ports stalled and the eighth holding none, the eighth counts as
one, so the seven hold at most 19 entries and the eighth always finds one.
The depth of 20 follows from that bound. Served ports need 7 descriptors in
flight for one a cycle, and k served ports count as at most 7 + (k - 1) then,
so the served ports keep one a cycle while the stalled ports' part of the
fill, C, is at most 20 - 7 - (k - 1) = 14 - k. With s = 8 - k stalled ports
that is C - s <= 6, six beyond one each, which one port with its full share
or 8 descriptors in all never exceeds.

.. list-table:: Rate of one slice to the k ports that are served
   :header-rows: 1

   * - stalled ports' part of the fill C
     - rate
   * - none stalled
     - one descriptor a cycle, to a single port too, for any binding of
       queues to ports
   * - C <= 14 - k (8 or fewer held, or one port with its full share and
       the others with one or none)
     - one descriptor a cycle, to a single port too
   * - 14 - k < C < 20 - k
     - the served ports hold at most 20 - C together, and each served port
       that holds none can take one, so k served ports receive at least k
       descriptors in 7 cycles
   * - C = 20 - k
     - no served port holds more than one, and each receives one descriptor
       in each 7-cycle port round trip

Register port crossing
----------------------

The register port runs on reg_clk and the logic behind it on core_clk. An
access toggles a request flag on the reg_clk side, which reaches core_clk
through a two-flop synchroniser. The core side carries the access out,
either in the top's own registers or through a slice's ``sreg_`` port, and
answers by toggling an acknowledge flag, which reaches reg_clk through
another two-flop synchroniser. Address and write data are held stable while
an access is open and are sampled by the core side only after the request
toggle has passed its synchroniser. Read data are held stable in the core
side until the next request.

Each reset reaches the other side's handshake flops through a two-flop reset
synchroniser, so either reset clears both ends of the handshake. The reg_clk
side also sees core reset through its synchroniser, which takes it from the
top's core reset register. It gives no acknowledge while the core side is in
reset, and it ends an access that was open when core reset began with an error
acknowledge. It follows the core reset register, one core_clk cycle ahead of
the engine, through two flops, so it sees the reset one to three reg_clk
edges late. An access that it samples in that time is launched and meets
the reset, or waits, and an acknowledge already on its way can still arrive
normally. The Interface specification, section Resets, gives the edges.

A slice access can take longer than a reg_clk reset. The core side keeps a
flag, cleared only by core reset, that a slice access is open. If reg_rst_n
abandons such an access, the core side waits for the slice's reply, discards
it and only then takes a new request, so a reply never answers a later
access.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - core_clk
     - 1.111 ns (900 MHz)
     - 30 ps
     - 8 ps
     - slices, AXI read manager, crossbar, consumer ports, core side of the
       register port
   * - ft_clk
     - 1.176 ns (850 MHz)
     - 30 ps
     - 8 ps
     - packet buffer pipeline
   * - reg_clk
     - 5.0 ns (200 MHz)
     - 150 ps
     - 8 ps
     - reg_clk side of the register port

core_clk is balanced across the hierarchy. The top's flip-flops receive it
within 30 ps of each other at SS and at FF, and the mean arrival at each
slice's flip-flops lies within 10 ps of the mean at the top's flip-flops at
both corners, since the budgets of the slice ports and of the top's ports
count from the mean arrival. The trunk and trees that meet this are given in
the Floorplan, power grid and pin plan, section Top, Clock trees.

The three clocks are asynchronous to each other. Only the register port
crosses between them, through its toggle and reset synchronisers. Its held
address, write data and read data are sampled after the toggle has passed
two flops, so they must arrive within two periods of the capturing clock.

There are two modes. In ``func`` the clocks run as above and ``scan_en`` is
low. In ``shift`` ``scan_en`` is high, every clock runs at 10 ns (100 MHz),
and the test enable of every flip-flop clock gate holds the gate open, so
every chain shifts on each edge of its clock. Setup and hold are checked in
both modes.

The design has full scan, clock gating and synchronous resets. Clock gates
are the wrapper ``dqe_clock_gate`` on the kit's ICG cell. The test enable of
the gates above flip-flops is tied to ``scan_en``. The 84 gates of the
register file clocks have it tied low, because the register files are not
on the scan chains and need no clock edge in shift (see Register file clock
gating). Each slice has eight chains on core_clk. The top has eight chains
of its own on core_clk, two on ft_clk and one on reg_clk, and passes the 32
chains of the slices, which gives 43 chains. No chain mixes clocks. The
chains are stitched in the layout.

Register file clock gating
--------------------------

Both clock pins of every register file are gated. Each wrapper drives the
macro's rclk from a ``dqe_clock_gate`` enabled by ``read_enable`` and its
wclk from a second gate enabled by ``write_enable``, both on core_clk. A
gate latches its enable while core_clk is low, so a port clock rises exactly
once in a cycle whose enable is set at the rising edge and stays low in every
other cycle. An idle read port holds ``read_data`` and an idle write port
writes nothing, as before. The kit's register file Liberty puts 1.345 pJ on
each edge of rclk and of wclk. With both clocks running every cycle a macro
drew about 5.0 mW at 900 MHz whether its ports were used or not, which made
209 mW of the block's 250.6 mW in release 1.3.

The test enable of these 84 gates is held low in both modes, unlike that of
the other clock gates. The register files are not on the scan chains, so
shift needs no edge at their clock pins. With the test enable low a gate
opens in shift mode only where a shifting register sets its enable, and
``scan_en`` does not take 84 more loads.

Each macro clock pin arrives with the flip-flops, as an ungated pin did in
release 1.3, and the delay of its gate falls on the enable. A register file
clock pin takes 25 fF, more than an ICGx1 can drive within the 60 ps limit
on clock edges, so the gate drives the pin's own BUFx8 clock buffer
(``clkmacro``), which drives the pin. The clock tree stage places the gate
beside the pin and inserts the buffer before the tree is built, and the
tree builder balances the pin through gate and buffer like any register
behind a clock gate. It may size the gate up and pick a faster Vt for it.
The repair rounds on the routed layout then resize the pin's buffer, or pad
it at its input, towards the flip-flops' mean arrival, with its edges held
to 90% of the limit.

The gate is therefore clocked the delay of gate and buffer before its pin,
and its enable must arrive that much earlier than the macro's own enable
input. The enables of the gates come from flip-flops through shallow logic
(``context_read_enable``, ``window_write_enable`` behind the queue enable
mux), and the figures of the release build are given in the release record
(section Release 1.4).

A pin clocked after its gate, with the gate on the flip-flops' leaf, would
instead delay every read by the delay of gate and buffer. The context read,
bypass and fetch decision path (edges 4 to 5) starts at a context macro read
and had 80.6 ps at SS on the routed slice of release 1.3, which that delay
would use up.

A testbench checker is bound into both wrappers. It fails a run when a port
clock rises other than exactly once in a cycle whose enable is set, or when
``read_data`` changes while the read port is idle, and it counts each
macro's reads, writes and cycles. ``make rf-activity`` runs it on the
workload. ``make rf-activity-bad`` runs three broken cases, a read gate held
open, a write gate held open and macro read data that follows each write,
and each must fail on its own assertion.

Sign-off takes the power of the final netlist with extracted parasitics,
with the activity that a simulation of that netlist gives over the whole
workload run (test=workload, 0 to 22,322 ns, 20,092 core_clk cycles at
1.111 ns). A gated clock therefore counts only its pulses. The slice's own
run takes its activity from ``u_slice0``, and the top's run counts each of
the four slices at the power of that run. The tables below come from
``make rf-activity`` at commit e274a2b with release 1.3's sign-off run as the
base. Each port clock pulse costs 2.69 pJ, leakage is the Liberty's 0.129 mW
a macro, and the data and address pins and all other logic are taken as in
release 1.3. The rates are means over all 20,092 cycles of the run, not
rates of the traffic alone. Window macros 6 and 7 are written but never
read.

.. list-table:: Register file use and Liberty power in the workload
   :header-rows: 1

   * - kind
     - macros
     - reads a cycle
     - writes a cycle
     - mW a macro
     - total mW
     - release 1.3 mW
   * - window
     - 32
     - 0.056
     - 0.074
     - 0.450
     - 14.41
     - 159.28
   * - context
     - 8
     - 0.154
     - 0.080
     - 0.702
     - 5.62
     - 39.82
   * - tag table
     - 2
     - 0.297
     - 0.149
     - 1.216
     - 2.43
     - 9.96

The 84 new gates are counted at the mean power of the existing clock gates
of their level. Sign-off's ``power_mw`` adds 3 mW to each register file, 30 mW
a slice and 6 mW in the top.

.. list-table:: Expected power in the workload, in mW
   :header-rows: 1

   * - level
     - register files
     - other logic
     - new gates
     - Liberty
     - ``power_mw``
     - release 1.3 ``power_mw``
   * - slice (``u_slice0``)
     - 5.57
     - 5.48
     - 0.05
     - 11.10
     - 41.10
     - 55.26
   * - top's own logic
     - 2.43
     - 19.64
     - 0.00
     - 22.08
     - 28.08
     - 29.60
   * - block
     - 24.72
     - 41.58
     - 0.19
     - 66.49
     - 192.49
     - 250.64

``u_slice0`` is the busiest slice. Its register files take 5.57 mW against
3.94 mW in ``u_slice3``, so the block counted with each slice's own activity
would come to 64.22 mW of Liberty power, 2.3 mW less than sign-off counts.

Resets
------

Each domain has one synchronous, active-low reset, synchronous to its clock
at the port: ``core_rst_n``, ``ft_rst_n`` and ``reg_rst_n``. What each reset
does, alone and together with the others, and its minimum length, are given
in the Interface specification, section Resets. Every flip-flop that holds
control state clears at the first edge of its clock at which its reset is
low. The minimum lengths follow from the crossings and pipelines that each
reset must clear. A register stage on the way of a reset delays its start
and its end alike and does not change the length it needs.

``core_rst_n`` passes one register stage in the top. Five flip-flops sample
the pin at the same edge: ``u_core_reset`` for the top's own core_clk logic
and the reg_clk side's reset synchroniser, and ``u_slice_reset0`` to
``u_slice_reset3``, each placed beside its slice's ``core_rst_n`` pin. The
core domain thus enters and leaves reset in the same cycle, one core_clk
cycle after the pin, and a consumer request or register access never reaches
a slice that is still in reset. The slice has no stage of its own.

The AXI read manager alone takes the pin, because the pin is also the host
read port's ARESETn and AXI wants ARVALID low during reset. It enters and
leaves reset one cycle before the rest of the core domain. At release the
fetch arbiter's buffers are still clear when the manager leaves reset, so no
grant reaches it before the arbiter runs. The first beat is accepted at the
edge after the manager's release, which is the first edge of the rest out of
reset, and it passes the read data register and the beat register before it
reaches the response router or the global counters. At entry the manager drops a grant taken at
the first edge and the beats in its registers, and the rest of the domain
clears at the next edge, so nothing that it keeps refers to them.

.. list-table::
   :header-rows: 1

   * - level
     - reset latency, from the level's own ``core_rst_n`` pin
   * - ``dqe_top``, AXI read manager
     - none
   * - ``dqe_top``, all other core_clk logic
     - 1 core_clk cycle, on entry and on release
   * - ``dqe_slice``
     - none, its flip-flops clear at the first edge at which the pin is low

Without the stage the pin drove every slice directly. The slice's budget of
700 ps left the top about 175 ps at the slow corner for up to 300 um from the
pin to the farthest slice, and the path was the top's tightest (run record
Clock trees and routing of both levels, section Reset and scan to the far
slice). The pin now reaches only the five flip-flops and the AXI read manager,
within the top's half period like any other input, and each slice's reset is a register-to-register
path over a few micrometres, like every other signal between the levels.

``core_rst_n``, 32 core_clk cycles (35.6 ns):

.. list-table::
   :header-rows: 1

   * - what must be cleared
     - time needed
   * - slices, top and the boundary registers between them, including the
       valid bits of the fetch, response and dequeue pipelines
     - 1 cycle
   * - reg_clk side of the handshake, through the two-flop reset
       synchroniser on reg_clk: one reg_clk cycle of phase, two flops, and
       the edge that clears the flags and ends an open access with an error
       acknowledge
     - 4 reg_clk cycles, 20 ns, 18 core_clk cycles
   * - core side's request synchroniser, which must sample the cleared
       request toggle at its first edge after release
     - 1 core_clk cycle after the above, 19 in all
   * - context memories
     - none during reset, they are cleared after release

The register port sets the length at 19 cycles. The register stage does not
change it, because the reg_clk side's synchroniser takes the reset from the
stage like the core side does, so both ends of the handshake see the same
start and end one cycle later. The remaining 13 cycles (14.4 ns, almost three
reg_clk cycles) are margin. After release each slice writes its two context
memories, one entry a cycle for 64 cycles, and a register access to it waits
until the clearing is done. A core reset during the clearing starts it again
at the next release. The host read port's interface and the AXI read manager are
reset by the pin itself, one cycle before the rest of the engine, so reads
outstanding at the host are abandoned as the manager forgets them.

``reg_rst_n``, 4 reg_clk cycles (20 ns):

.. list-table::
   :header-rows: 1

   * - what must be cleared
     - time needed
   * - reg_clk side of the register port, including the acknowledge
       synchroniser
     - 1 reg_clk cycle
   * - core side of the handshake, through the two-flop reset synchroniser
       on core_clk: one core_clk cycle of phase, two flops and the clearing
       edge
     - 4 core_clk cycles, 4.4 ns, inside the first reg_clk cycle
   * - acknowledge toggle, which must be stable and cleared at the reg_clk
       edge of release
     - 1 reg_clk cycle after the above, 2 in all
   * - an open slice access
     - none, its reply is discarded after the reset

Two cycles are needed and the specification sets four, which leaves two
reg_clk cycles of margin. On release the core side leaves reset at most
3.3 ns after the reg_clk side, earlier than a request toggle launched at the
next reg_clk edge can reach it.

``ft_rst_n`` needs 2 ft_clk cycles. Both stages of the packet buffer
pipeline clear at the first edge. The minimum equals the depth of the
pipeline, so the rule also holds if the reset to the eastern stage is
retimed by one cycle.

Partitions
----------

``dqe_slice`` is hardened once and placed four times, each with its south
edge facing the top's south band. It routes M1 to M5. The top routes M1 to
M7 and uses M6 and M7 over the slices.

Every data and handshake signal between a slice and the top is driven by a
flip-flop on one side and captured by a flip-flop on the other, so neither
level's timing depends on the other's logic. Fetch requests (``fch_``) and
descriptors (``out_``) use credit flow control, with the buffer for the
round trip on the receiving side in the top. Responses (``rsp_``) and
dequeue requests (``deq_``) need none, because the slice takes one of each
every cycle. The ``sreg_`` port carries one access at a time and closes it
with ``sreg_ack``.

The slice has 496 pins on its south edge and 235 on its north edge, all on
M5. The south edge of 100.224 um has 2,088 M5 tracks (0.048 um pitch), so
the south pins use about one track in four. Their order along each edge is
given in the Floorplan, power grid and pin plan, section Slice.

Floorplan
---------

The die is 440.208 x 180.630 um, 2.44:1 with its long side east-west. The
four slices stand in one row between a south band and a north band, with
channels of 11.664 um between them. Both outlines are derived in Outlines
below, and the macro positions, pins and grid are given in the Floorplan,
power grid and pin plan.

The south band holds the AXI read manager with the two tag table macros at
its centre, under the AXI pins, the response router and fetch arbiter
stretching east and west under each slice's south edge, and the register
port west of centre. The R fan-out and the fetch requests are routed inside
the band, which keeps them off M6 over the slices. The north band holds the
consumer request registers, the four receive buffers and the crossbar, with
consumer port k above the k-th eighth of the width, and carries the crossbar
fan-out.

Over a slice M6 (0.064 um pitch) has 111.240 / 0.064 = 1,738 horizontal
tracks. The power grid takes 110 of them and the packet buffer bus 576 along
the middle of the row, and the rest carry the crossbar wiring that spills
out of the north band. M7 carries the vertical drops, with 1,566 tracks
across a slice. In the global route of the final build M6 carries 206 to 812
of its tracks across the middle of a slice and M7 5 to 82 (run record Global
route of the top).

The two packet buffer stages sit in the channels between slices 0 and 1 and
between slices 2 and 3, placed by bit at the height of their bus tracks in a
band of 60 um centred on the slice row. Each stage is 576 scan flip-flops of
0.36 um² (SDFHx1), about 210 um² of a channel of 11.664 x 111.240 =
1,297.5 um². The stages lie 102 to 114 um from the west and east edges, and
the 626 ps that the 520 ps port budget leaves in an ft_clk cycle
(1,176 - 520 - 30) covers each of those wires. The 224 um between the stages
has a whole cycle. At sign-off ft_clk meets setup by 11.2 ps at the slow
corner (run record Sign-off runs on the routed levels).

The 576 ``pbuf_out`` pins lie on the east edge beside slice 3, where the die
has no rows, so their port buffers stand at the east ends of the south and
north bands, 288 at each. Packed together, as detailed placement left them in
releases 1.2 and 1.3, each group drew 0.4 to 0.5 mW in a 4 um square and
raised the drop at its corner to about 1.35% (run record Area recovery of
the top). Placement therefore keeps five sites free on either side of every
buffer that drives a ``pbuf_out`` port, which spreads each group over about
three times the area (run record Revision B).

In each slice the ten macros stand in two rows, 4.32 um inside the south and
north edges of the core, in facing pairs that share a pin channel of 8.92 um,
since the macros have their signal pins on one long edge. Each row has a
pair of window macros (8.36 x 33.6 um) against the west edge of the core and
one against the east edge, and the south row also has the pair of context
macros (8.36 x 28.0 um) in its middle. The band between the rows holds the
logic and its horizontal wiring, and the strips outside them hold the port
registers and the wires to the pins. The macros of a slice cover
2,715.3 um².

Outlines
~~~~~~~~

The slice outline is set from the first synthesis of the slice at full size
(64 queues), which gave 25,427 cells of 2,767 um² (run record First synthesis
of both levels). The starting utilization counts the standard cells, the tap
cells and the macros over the core area, as the floorplan stage and the
sign-off report count it, and the plan asks for 52%.

.. list-table:: Core area of the slice
   :header-rows: 1

   * - part
     - area
   * - standard cells of the first synthesis
     - 2,767 um²
   * - tap cells, as the floorplan stage places them
     - 107.2 um²
   * - eight window macros, 8.36 x 33.6 um
     - 2,247.2 um²
   * - two context macros, 8.36 x 28.0 um
     - 468.2 um²
   * - total
     - 5,589.5 um²
   * - core at 52%, 5,589.5 / 0.52
     - 10,749 um²

The core must be a whole number of rows (0.27 um) high, and the slice a whole
number of 0.432 um steps wide, the common grid of the 0.054 um sites and the
0.048 um M5 tracks, so that the pins of every copy stay on the top's tracks.
The margin of 1.08 um between die and core is four rows, and both margins
together are five steps. Height and width were chosen together on these
grids, to give the core the area above while the top stays near 2.5:1.

The height is made of the two macro rows, the strips outside them and the
band between them:

.. list-table:: Core height of the slice
   :header-rows: 1

   * - part
     - height
   * - south strip, 4.32 um taken up to the M4 track grid of the macros
     - 4.344 um
   * - south macro row
     - 33.600 um
   * - band, 31.2 um between the keep-outs of the two rows
     - 33.216 um
   * - north macro row
     - 33.600 um
   * - north strip
     - 4.320 um
   * - core, 404 rows
     - 109.080 um

At that height the area asks for a core 10,749 / 109.08 = 98.5 um wide. The
core is 98.064 um wide (227 steps, 1,816 sites), and one step more would
give 52.0%. The south row of macros takes three facing pairs of 25.64 um (two
macros and their pin channel) with their keep-outs of 1.0 um, 82.9 um in
all, and leaves gaps of 8.92 um and 6.76 um between the pairs. With its
margins the slice is 100.224 x 111.240 um (11,148.918 um²). The core of
10,696.8 um² puts the first synthesis at 52.3% and the netlist of the final
build of release 1.7 (2,760.4 um² of standard cells) at 52.2%, the figure
that the floorplan stage reports; release 1.8's larger credit arbiter puts
the slice at 54.8%. The stage stops when that figure leaves 49% to 55%.

The die holds the four slices in one row with three channels between them,
the two bands and a margin on every side:

.. list-table:: Outline of the die
   :header-rows: 1

   * - part
     - size
     - reason
   * - slices
     - 4 x 100.224 um wide, 111.240 um high
     - the slice outline
   * - channels
     - 3 x 11.664 um
     - the widest multiple of 0.432 um within the limit of 12 um, so that the
       slice pitch of 111.888 um (259 steps) keeps every copy's pins on the
       top's tracks. The channels carry the packet buffer stages, the
       repeaters that repair moves off the slices and the vertical wiring
       between the bands, where the first global route of the top ran out
       of tracks (run record Global route of the top).
   * - south band
     - 38.07 um (141 rows)
     - the tag table macros, 33.6 um high with their keep-outs of 1.08 um,
       and the AXI read manager, response router, fetch arbiter and register
       port beside them
   * - north band
     - 27.0 um (100 rows)
     - the crossbar region of about 20,500 cells at about 41% of its rows.
       At 20.25 um it would be 58% full.
   * - margins
     - 2.16 um on every side
     - eight rows and five steps of 0.432 um, so that the slices stand on
       that grid
   * - die
     - 440.208 x 180.630 um
     - 2.16 + 4 x 100.224 + 3 x 11.664 + 2.16 = 440.208 um wide and
       2.16 + 38.07 + 111.240 + 27.0 + 2.16 = 180.630 um high, 2.44:1

The die area is 440.208 x 180.630 = 79,514.77104 um², the figure that
sign-off reports as ``die_area_um2``. The slice's own is 11,148.91776 um².

Power grid
----------

Each slice has M1 and M2 rails and M5 straps. The M5 straps are the slice's
supply pins and also cross the M4 supply pins of its macros. The top has M8
and M9 straps that connect through M6 and M7 to the slices' M5 straps, and
its own rails and straps in the bands and channels. The M6 and M7 straps
take tracks from the budget above. The top is fed from the chip's supply
bumps, through pads on its M9 straps. Widths, pitches and the feed points
are given in the Floorplan, power grid and pin plan, and the bump plan in
the Integration notes.

The drop budget takes 3 mW for every SRAM macro, 30 mW in a slice and 6 mW
in the top. With their clocks gated the register files draw 0.3 to 1.4 mW
of Liberty power in the workload, so the locked limits add 3 mW to each of
them for sign-off's power and drop checks, and every register file counts
at its Liberty power plus 3 mW, never below the budget's figure. The own
drop check adds the same 3 mW to each register file of a level's instance
power table and fails unless that sum is sign-off's power of the level. Static IR drop is at most
2.5% of the supply on each rail in all. The drops of the levels add, so the
budget is shared as 1.0% inside a slice and 1.5% in the top. At the 0.63 V
slow corner that is 6.3 mV and 9.5 mV.

Cell list and Vt
----------------

Every level is built from the reduced cell list, which ``scripts/cell_list.tcl``
derives from the installed Liberty at build time. The list leaves out every
0.33x-drive cell, every AOI and OAI cell with three or more series inputs in
either stack, and every majority, full-adder and half-adder cell. Synthesis
and every repair step use the list, and a check fails the build on any
excluded cell in any netlist, repair and hold buffers included.

Synthesis maps to RVT and LVT. SLVT is used only where repair needs it, and
at most 32% of a level's cells are SLVT. The credit arbiter and the context
bypass are expected to take most of it.

Metal revision D1
-----------------

Level ``dqe_top_eco2`` is the top with revision 2 of the error record
(Interface specification, section OVERRUN) made in metal only, as metal
revision B1 made it on the top of release 1.4. Its start is the routed top
of the same build, whose final DEF must equal the one that the patch was
made for (``flow/dqe_top_eco2/start.md5``). The RTL and testbench of the
revision are ``eco/rtl.patch`` and ``eco/tests.patch`` applied to a copy
under ``build/eco``, and the copy's synthesis with the top's settings is the
netlist that the level is proved against.

The change is the smallest difference on nets that the start netlist
already has. The new OVERRUN bit is a spare SDFHx1 that stays on its clock
leaf and scan chain. It has no reset pin, so its D logic takes the
registered core reset from the buffer chain that feeds ``error_seen``'s next
state, ahead of its last buffer, whose wire reaches M7, a held layer.
The old next state of ``result_rdata[9]``, ``[32]`` and ``[33]`` is kept and
only the difference is added, in nine gates of the spare kinds
(``flow/dqe_top_eco2/patch.tcl``, with each net's driver, which the stage
checks). Bit 32 takes the record's term without the ID read, bit 33 adds
the ID read to the slices' term, and bit 9 adds OVERRUN at index 4. Each
gate takes the nearest free spare of its kind, the read paths first. A gate
left without a load keeps its place and its driven inputs.

No cell is added, removed, moved or resized, fillers included. Only the
nets whose pins changed are routed, on M2 to M6, while every other net is
held as it is, and clock wires on the clock layers keep one free track
beside them. Timing and slew would be mended only with spare buffers and by
rerouting (run record Revision D).

Decisions of the protocol models
--------------------------------

The queue protocol and the context pipeline are checked by two models,
described in Protocol models. The models found one fault in the rules as
first written. A disable that only cleared fetch-pending left a decided but
unsent fetch with fetch-outstanding set and its slot reserved, and the
queue could never be enabled again. A disable now takes such a fetch back.
It frees the slot and clears fetch-outstanding, and fetched keeps its
increment because software rewrites COUNTS before the next enable.

The rules left the points below open. The models check them as stated, and
the slice follows them.

- Fetch decisions are taken on arrivals, register accesses and slot-freed
  events. A fetch-issue event only sends a decision already taken.
- The fast path is taken when the slice holds a fetch credit and no
  fetch-pending flag of the slice is set in that cycle.
- A fetch-issue event sends its request, and clears the queue's
  fetch-pending flag, in stage 1, and only while the flag is still set and a
  credit is held. A disable ahead of it in the pipeline therefore stops it.
- The slice's fetch-outstanding flag is cleared by the arrival in stage 1,
  not by the beat, so an event ahead of the arrival cannot fetch the same
  block again. The top's outstanding bit is cleared separately, after the
  lookup of beat 1.
- The slot of an arrival becomes full, or free after an error or for a
  disabled queue, in the arrival's stage 1, with the enable seen there. A
  disable and an arrival never write one slot at one edge.
- When a grant frees a slot at the edge at which a disable clears the staged
  slots, the slot is free and its slot-freed flag is set. A flag that is set
  at the edge at which its event is selected stays set.
- A fetch decision leaves the next address alone. An arrival replaces it
  with the link, and an error response keeps it, which is how the errored
  block's address is kept.
- Every event writes both context words back in stage 2, so the bypass
  compares queue numbers only.
- Descriptors staged before an error response are still delivered, and only
  fetching stops. An error on beat 0 completes the block in error at beat 1,
  and the slot stays reserved until then.
- Doorbells are applied while a queue is disabled.

Rules from the second review
----------------------------

A second review of the plan found five further cases. Their rules are part
of this specification and of the Interface specification.

.. list-table::
   :header-rows: 1

   * - case
     - rule
     - where
   * - S1
     - each queue counts the descriptors granted and not yet accepted, the
       count is readable in STATUS, and an enable or rebind is refused with
       an error acknowledge while it is not zero
     - Interface specification, section Queue control
   * - S2
     - the host writes a block's link with the final next-block address
       before the doorbell that posts the block, and allocates one block
       ahead
     - Interface specification, section Descriptors and blocks
   * - S3
     - arrivals have first priority, slot-freed and fetch-issue events are
       per-queue flags served round-robin, and no event queue remains
     - Context pipeline
   * - S4
     - the core side remembers across a reg_clk reset that a slice access is
       open and discards its reply before it takes a new request
     - Register port crossing
   * - S5
     - each port has a waiting queue, the next in turn, queues passed over
       for want of room keep a claim, and the fairness bound applies to every
       queue on a ready port
     - Credit arbiter
