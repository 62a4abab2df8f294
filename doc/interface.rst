Interface specification
=======================

The engine prefetches transmit descriptors for 256 queues from host memory
over an AXI4 read port and delivers them to eight consumer ports. It is built
as four identical slices (``dqe_slice``, instances ``u_slice0`` to
``u_slice3``) and a top (``dqe_top``). This document gives everything that is
seen at the ports of both levels and at the register port. The constants
below are those of the package ``dqe_pkg``.

.. list-table:: Constants
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``SLICES``
     - 4
     - slices in the engine
   * - ``QUEUES_PER_SLICE``
     - 64 (48 to 64 accepted)
     - queues that a slice serves; local queue numbers at or above it do not exist
   * - ``PORTS``
     - 8
     - consumer ports
   * - ``COUNT_BITS`` (n)
     - 16
     - width of the posted and fetched block counts
   * - ``CREDIT_BITS``
     - 8
     - width of a queue's credit counter
   * - ``REQUEST_CREDIT_BITS``
     - 4
     - width of the credit field of a dequeue request
   * - ``FETCH_CREDITS``
     - 4
     - fetch requests that a slice may have in the top's fetch buffer
   * - ``RECEIVE_DEPTH``
     - 20
     - entries of each slice's receive buffer in the top
   * - ``PORT_SHARE``
     - 7
     - descriptors of one slice that may be granted and not yet accepted on one port

Queue numbers are global (0 to 255). Bits 7:6 select the slice and bits 5:0
the local queue within it.

Descriptors and blocks
----------------------

A queue's descriptors lie in host memory in 64-byte blocks, aligned to 64
bytes, each holding four 16-byte descriptors. Descriptors 0 to 2 are transmit
descriptors and are delivered to the consumer unchanged. Descriptor 3 is the
link descriptor. Its low 64 bits hold the address of the next block of the
queue (bits 5:0 are ignored and read back as written), and its high 64 bits are
reserved. The link descriptor is consumed by the engine and never delivered.

A block is read as one AXI burst of two 32-byte beats. Beat 0 carries bytes 0
to 31 (descriptors 0 and 1) and beat 1 carries bytes 32 to 63 (descriptors 2
and 3), little-endian, so byte k of a beat is ``RDATA[8k+7:8k]``. Within the
engine a block is eight 64-bit words; word ``w`` is bytes ``8w`` to ``8w+7`` of
the block, and descriptor ``d`` is words ``2d`` (bits 63:0) and ``2d+1`` (bits
127:64).

The host must write a block's link with the final address of the next block
before it rings the doorbell that posts the block. The engine reads each block
once, so a link written after the block is posted is never seen. A host that
appends to a queue therefore allocates one block ahead.

Ports of dqe_top
----------------

Every port is synchronous to the clock in its row. Vectors of the consumer
ports are packed with port ``k`` in the ``k``-th field from bit 0.

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - 900 MHz, slices, AXI, consumer ports, core side of the register port
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset, active low; also the host read port's ARESETn
   * - ``ft_clk``
     - in
     - 1
     -
     - 850 MHz, packet buffer pipeline
   * - ``ft_rst_n``
     - in
     - 1
     - ft_clk
     - synchronous reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 200 MHz, register port
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - every clock
     - scan shift enable, also the test enable of every flip-flop clock gate
   * - ``scan_in``
     - in
     - 43
     - per chain
     - chain inputs, see Scan chains
   * - ``scan_out``
     - out
     - 43
     - per chain
     - chain outputs

.. list-table:: AXI4 read manager (core_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - read address ready
   * - ``m_axi_arid``
     - out
     - 8
     - global queue number
   * - ``m_axi_araddr``
     - out
     - 64
     - block address, bits 5:0 zero
   * - ``m_axi_arlen``
     - out
     - 8
     - always 1 (two beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - high whenever the host read port is out of reset
   * - ``m_axi_rid``
     - in
     - 8
     - queue of the beat
   * - ``m_axi_rdata``
     - in
     - 256
     - beat data
   * - ``m_axi_rresp``
     - in
     - 2
     - response; bit 1 set (SLVERR, DECERR) is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat; not used, the engine counts the two beats itself

.. list-table:: Consumer ports (core_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cons_req_valid``
     - in
     - 8
     - dequeue request of port k, one cycle each, no flow control
   * - ``cons_req_queue``
     - in
     - 64
     - 8 bits a port, global queue number
   * - ``cons_req_credit``
     - in
     - 32
     - 4 bits a port, descriptors requested (0 to 15)
   * - ``cons_valid``
     - out
     - 8
     - descriptor valid on port k
   * - ``cons_ready``
     - in
     - 8
     - port k accepts the descriptor
   * - ``cons_queue``
     - out
     - 64
     - 8 bits a port, global queue number of the descriptor
   * - ``cons_desc``
     - out
     - 1024
     - 128 bits a port, the descriptor

A descriptor is held on ``cons_valid``, ``cons_queue`` and ``cons_desc`` until
``cons_ready`` is high at a rising edge of core_clk.

.. list-table:: Register port (reg_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cfg_req``
     - in
     - 1
     - one-cycle pulse that opens an access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - register index, see Register map
   * - ``cfg_wdata``
     - in
     - 64
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse that closes the access
   * - ``cfg_error``
     - out
     - 1
     - valid with ``cfg_ack``: the access was refused or aborted
   * - ``cfg_rdata``
     - out
     - 64
     - valid with ``cfg_ack``: read data, zero for a write or an error

.. list-table:: Packet buffer bus (ft_clk)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pbuf_in``
     - in
     - 576
     - west edge
   * - ``pbuf_out``
     - out
     - 576
     - east edge, ``pbuf_in`` delayed by exactly two ft_clk cycles

Ports of dqe_slice
------------------

The slice has one clock, ``core_clk``, and the reset ``core_rst_n``. Every
signal between a slice and the top is driven by a flip-flop on one side and
captured by a flip-flop on the other. Local queue numbers are 6 bits wide.

.. list-table:: Ports of dqe_slice
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the slice's eight chains
   * - ``rsp_valid``
     - in
     - 1
     - a response beat for this slice
   * - ``rsp_queue``
     - in
     - 6
     - local queue of the beat
   * - ``rsp_slot``
     - in
     - 1
     - window slot reserved for the block
   * - ``rsp_last``
     - in
     - 1
     - 0 for beat 0, 1 for beat 1 (the block completes)
   * - ``rsp_error``
     - in
     - 1
     - the beat's response was an error
   * - ``rsp_data``
     - in
     - 256
     - beat data
   * - ``fch_valid``
     - out
     - 1
     - a fetch request, one cycle, uses one fetch credit
   * - ``fch_queue``
     - out
     - 6
     - local queue
   * - ``fch_slot``
     - out
     - 1
     - slot reserved for the block
   * - ``fch_addr``
     - out
     - 58
     - block address bits 63:6
   * - ``fch_credit``
     - in
     - 1
     - returns one fetch credit
   * - ``deq_valid``
     - in
     - 8
     - dequeue request lane k, from consumer port k
   * - ``deq_queue``
     - in
     - 48
     - 6 bits a lane, local queue
   * - ``deq_credit``
     - in
     - 32
     - 4 bits a lane, descriptors requested
   * - ``out_valid``
     - out
     - 1
     - a descriptor for the top's receive buffer, uses one entry credit and one credit of its port
   * - ``out_port``
     - out
     - 3
     - consumer port of the descriptor
   * - ``out_queue``
     - out
     - 6
     - local queue
   * - ``out_desc``
     - out
     - 128
     - the descriptor
   * - ``out_entry_credit``
     - in
     - 1
     - returns one receive-buffer entry credit
   * - ``out_port_credit``
     - in
     - 8
     - bit k returns one credit of port k
   * - ``sreg_valid``
     - in
     - 1
     - one-cycle pulse, a register access for this slice
   * - ``sreg_write``
     - in
     - 1
     - 1 for a write
   * - ``sreg_addr``
     - in
     - 12
     - {select 2 bits, local queue 6 bits, index 4 bits}
   * - ``sreg_wdata``
     - in
     - 64
     - write data
   * - ``sreg_ack``
     - out
     - 1
     - one-cycle pulse that ends the access
   * - ``sreg_error``
     - out
     - 1
     - valid with ``sreg_ack``
   * - ``sreg_rdata``
     - out
     - 64
     - valid with ``sreg_ack``

The top opens at most one register access in a slice at a time. The select
field of ``sreg_addr`` is 0 for queue registers, 1 for window read-back and 2
for slice registers, with the index of the Register map. Credits start at their
full value after core reset: ``FETCH_CREDITS`` fetch credits, ``RECEIVE_DEPTH``
entry credits and ``PORT_SHARE`` credits for each port.

Fetch and response
------------------

A queue is eligible for a fetch when it is enabled, its next address is valid,
it has no response error, no fetch is outstanding, one of its two window slots
is free and posted is ahead of fetched. With n = 16, posted is ahead when
0 < (posted - fetched) mod 2^16 <= 2^15. At the fetch decision the slot is
reserved, fetched is incremented and fetch-outstanding is set, so at most one
read per queue is outstanding and the global queue number serves as the AXI ID.
The slot reserved is the read slot (READ_SLOT) if it is free, and the other
slot otherwise.

A fetch is decided by the event that makes the queue eligible: a block
arrival, a register access or a slot freed by a grant. A slice sends a decided
fetch at once when it holds a fetch credit and none of its queues waits for
one. Otherwise the queue waits, shown by FETCH_PENDING. While any queue of the
slice waits, every fetch that the slice decides also waits, even when a credit
has come back. Waiting queues are sent one at a time, in cycles without
another context event (see Where requests meet), round-robin over local queue
numbers, starting after the queue picked last. That is the queue sent last,
unless a disable took it back as it was picked. A waiting queue keeps its turn
until it is sent, also when its turn comes while the last credit is being
spent. Once a queue waits, no other queue of its slice is sent twice before
it, so at most ``QUEUES_PER_SLICE`` - 1 (63) fetches of the slice's other
queues go ahead of it.

The reads of one slice leave on AR in the order in which the slice sends them.
Reads that the slice sent before the queue began to wait and that the top has
not yet put on AR go ahead of it as well. There are at most
``FETCH_CREDITS`` + 2 (6) of them, one a queue, in the top's fetch buffer and
the two registers of its AR channel. Counting from the cycle in which a queue
begins to wait, each other queue of its slice therefore comes at most twice on
AR before its read, and at most 69 reads of the slice come ahead of it in all.

Slots freed by grants are handled one a cycle in cycles without a block
arrival or a register access, round-robin over local queue numbers, starting
after the queue whose freed slot was handled last. A fetch that a freed slot
makes possible is decided when the slot is handled, unless an earlier event of
the queue has decided it.

The top issues each read with ``ARID`` = queue, ``ARADDR`` = the queue's next
address, ``ARLEN`` = 1, ``ARSIZE`` = 5 and ``ARBURST`` = INCR. Responses of
different IDs may arrive in any order and their beats may interleave. A read
is outstanding from its AR handshake (``m_axi_arvalid`` and ``m_axi_arready``
high at one edge) until its beat 1. A beat whose ID has no read outstanding is
dropped and counted (STALE_BEATS), also while the ID's read waits to be
presented or accepted on AR. The first beat of an outstanding ID is beat 0,
the next beat 1. On beat 1 the block completes:

- without error on either beat, the slot becomes full with three staged
  descriptors, the next address becomes bits 63:6 of word 6 and
  fetch-outstanding is cleared;
- with an error on either beat, the queue is marked in error (RESP_ERROR), the
  slot is freed, fetch-outstanding is cleared, the next address keeps the
  errored block's address, and the block is not delivered. ERROR_RESPONSES
  counts the block, and LAST_ERROR_ADDR and LAST_ERROR_QUEUE record it. The
  queue fetches nothing more until software reinitialises it;
- for a queue that is disabled, nothing is written to the window or the
  context, the slot is freed and fetch-outstanding is cleared.

``m_axi_rready`` is high whenever the host read port is out of reset, and the
engine never holds responses back.

Doorbells
---------

A write to DOORBELL carries the producer count v in blocks. With f the fetched
count and p the posted count, the doorbell is accepted when
(v - f) mod 2^16 <= 2^15 and (v - f) mod 2^16 >= (p - f) mod 2^16, and then
posted becomes v. Otherwise it moves posted backwards or too far ahead: it is
dropped, DOORBELL_DROPPED is set in STATUS and the queue's DROPPED_DOORBELLS
count is incremented. A dropped doorbell is acknowledged without error.

Credits and dequeue
-------------------

Each queue is bound to one consumer port by the PORT field of CONTROL. A
request on port k for queue q adds its credit to q's counter when q is enabled
and bound to port k. Otherwise, and for a local queue at or above
``QUEUES_PER_SLICE``, the request is dropped and counted in the slice's
DROPPED_REQUESTS. The counter saturates at 255, and a request that would pass
it sets CREDIT_OVERFLOW.

Each cycle a slice grants at most one queue among those that have credit,
staged descriptors and a free credit for their port and an entry credit. A
port holds a descriptor of the slice from its grant until the consumer
accepts it. The slice's fill is what its eight ports hold together, with each
port that holds none counted as one. A port that holds none of the slice's
descriptors always has a free credit. A port that holds one or more has a
free credit while it holds fewer than ``PORT_SHARE`` and the fill stays
within ``RECEIVE_DEPTH`` with the new grant. A grant takes one credit,
delivers the next descriptor of the queue's read slot, and when that is the
third descriptor of the slot frees the slot and moves the read slot to the
other one. Descriptors of one queue leave in block order and in descriptor
order within a block.

Fairness. The arbiter is round-robin over the slice's 64 queues. A queue
with credit and staged descriptors that the round robin passes over for want
of room at its port keeps a claim until it is granted or loses its credit or
its staged descriptors. Each port has at most one waiting queue, the next of
its queues in turn, that is the first with credit and staged descriptors
after the port's last granted queue, or the first of them when none lies
after it. It is set while the port lacks room, while that queue holds a
claim, or while the port is slow. While a port has a waiting queue, no other
queue of that port is granted. A waiting queue that holds a claim goes ahead
of the round robin as soon as its port has room and leaves the round-robin
pointer in place. A port is slow from the point where it holds descriptors of
the slice and has returned none for 32 cycles until it holds none or returns
two within 8 cycles. A slow port's queues hold no claims, none of them is
granted in the cycle after the port's grant, and its waiting queue goes ahead
of the round robin when it was set while the port lacked room or while the
port holds one descriptor or none. Other waiting queues are granted when the
pointer reaches them.

So every queue that has credit and staged descriptors on a port whose
consumer is ready is granted within 64 grants of its slice, for any binding of
queues to ports and beside any number of slow or stalled ports, and a slow or
stalled port serves its queues in turn.

While every consumer is ready, a port's credit returns 7 cycles after the
grant, so the ports hold at most 7 of the slice's descriptors together, the
fill is at most 14 and no limit but ``PORT_SHARE`` applies. The slice then
delivers one descriptor a cycle for any binding of queues to ports, to a
single port too.

Ports that hold ``cons_ready`` low keep what they hold and never stop the
slice's other ports, however many they are. Seven stalled ports hold at most
19 entries, since the eighth port counts as one, and a port that holds none
can always take one. The rate of the k ports that are served depends on the
stalled ports' part of the fill, C, that is what they hold with each stalled
port that holds none counted as one:

.. list-table:: Rate of one slice to the k ports that are served
   :header-rows: 1

   * - stalled ports' part of the fill
     - rate
   * - C <= 14 - k, which holds while the stalled ports hold 8 or fewer
       descriptors, or while at most one of them holds more than one
     - one descriptor a cycle, to a single port too
   * - 14 - k < C < 20 - k
     - the served ports hold at most 20 - C together and each can take one
       whenever it holds none, so k served ports receive at least k
       descriptors in 7 cycles
   * - C = 20 - k
     - no served port holds more than one, and each receives one descriptor
       in each port credit round trip of 7 cycles

A descriptor is in flight from its grant until the consumer accepts it. The
in-flight count of each queue is readable in STATUS.

Queue control
-------------

.. list-table:: Effects of CONTROL writes
   :header-rows: 1

   * - write
     - condition
     - outcome
   * - ENABLE 0 to 1
     - fetch-outstanding clear and in-flight count zero
     - queue enabled
   * - ENABLE 0 to 1
     - otherwise
     - refused with an error acknowledge, nothing changes
   * - ENABLE 1 to 0
     - PORT unchanged or in-flight count zero
     - credit, staged slots, read slot and descriptor index cleared. A fetch that is decided but not yet sent (fetch-pending) is taken back: its slot is freed and fetch-outstanding is cleared, while fetched keeps its increment. A slot reserved for a read already sent stays reserved until its response frees it
   * - PORT change
     - in-flight count zero
     - binding changed, credit cleared
   * - PORT change
     - otherwise
     - refused with an error acknowledge as a whole, also when the write clears ENABLE, so an enabled queue stays enabled

Descriptors already granted when a queue is disabled are still delivered.
Before freeing the buffers of a disabled queue, software waits until STATUS
shows fetch-outstanding clear and an in-flight count of zero.

Writes to NEXT_ADDR and COUNTS are accepted only while the queue is disabled,
and refused with an error acknowledge otherwise. A write to NEXT_ADDR sets the
next address and marks it valid. A write to COUNTS sets posted and fetched and
clears RESP_ERROR, DOORBELL_DROPPED and CREDIT_OVERFLOW. To reinitialise a
queue, software disables it, waits as above, writes NEXT_ADDR and COUNTS, and
enables it.

Register port
-------------

An access opens with a one-cycle pulse on ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` valid. These must stay stable until the
acknowledge. The access closes with a one-cycle pulse on ``cfg_ack``, with
``cfg_error`` and ``cfg_rdata`` valid in that cycle. The next ``cfg_req`` may
come in the cycle after ``cfg_ack``. A ``cfg_req`` while an access is open, or
while ``reg_rst_n`` is low, is ignored.

The request crosses to core_clk by a toggle and returns by an acknowledge
toggle, each through a two-flop synchroniser. A register access in a slice
enters the slice's context pipeline behind block arrivals, so its latency
depends on traffic. An access to an idle slice, once its context memories are cleared after core reset, takes at most 16 reg_clk cycles. Under traffic a slice access waits behind block arrivals, which are bounded by the reads outstanding to that slice.

Register map
------------

``cfg_addr`` is a register index, each register 64 bits wide:
``cfg_addr[15:12]`` is the region, ``cfg_addr[11:4]`` the field (a global
queue number in regions 1 and 2, a slice number in bits 11:10 in region 3) and
``cfg_addr[3:0]`` the index. Unused bits of a field must be zero. An access to
an address that is not in the map, a write to a read-only register and a read
of a write-only register end with an error acknowledge. Write data bits that a
register does not define are ignored. Counters are 32 bits, stop at their
maximum value, and are cleared by any write.

.. list-table:: Region 0, global registers
   :header-rows: 1

   * - index
     - name
     - access
     - content
   * - 0
     - ID
     - RO
     - bits 7:0 ``QUEUES_PER_SLICE``, 15:8 ``SLICES``, 23:16 ``PORTS``, 31:24 ``COUNT_BITS``, 35:32 revision
   * - 1
     - STALE_BEATS
     - RO, write clears
     - R beats dropped because their ID had no read outstanding
   * - 2
     - ERROR_RESPONSES
     - RO, write clears
     - blocks completed with an error response
   * - 3
     - LAST_ERROR_ADDR
     - RO in revision 0, write clears from revision 1
     - address of the last errored block (bits 5:0 zero)
   * - 4
     - LAST_ERROR_QUEUE
     - RO in revision 0, write clears from revision 1
     - bits 7:0 queue, bit 8 set once an error has been seen, bit 9 OVERRUN (revision 2)

LAST_ERROR_ADDR and LAST_ERROR_QUEUE together form the error record. Each
block that completes with an error response overwrites it. The revision in
bits 35:32 of ID tells software which rules apply to the record, and every
other bit of ID is the same in both revisions.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - design
     - error record
   * - 0
     - release 1.2
     - read-only. A write to index 3 or 4 ends with an error acknowledge, and only core reset clears the record
   * - 1
     - release 1.3 (ECO level ``dqe_top_eco1``), release 1.4 (revision B) and the level ``dqe_top`` of releases 1.5, 1.6 and 1.7
     - a write to index 3 or 4 clears the record, so bit 8 and both fields read zero until the next block completes with an error response. The write is acknowledged without error, its data is ignored, and ERROR_RESPONSES is not changed by it
   * - 2
     - release 1.5 (metal revision B1), release 1.6 (metal revision C1) and release 1.7 (metal revision D1), all at the level ``dqe_top_eco2``
     - as revision 1, and bit 9 of LAST_ERROR_QUEUE (OVERRUN) tells that the record was overwritten before it was cleared

Revision B gates the register file clocks and changes no register, port or
timing seen at the ports, so the ID revision stays 1 in release 1.4.
Revisions C and D change no register, so their tops read revision 1 as
revision B does, and metal revisions C1 and D1 make revision 2 on them, as
B1 did on revision B.

OVERRUN
~~~~~~~

In revision 2, bit 9 of LAST_ERROR_QUEUE is set when a block completes with
an error response while bit 8 is set and no clearing write of the record (a
write to index 3 or 4) falls in the same cycle. Core reset and a clearing
write clear it, so it is never set while bit 8 is clear. A block that
completes with an error in the cycle of a clearing write is kept in the
record, as in revision 1, and leaves bit 9 clear. A read returns the state
before the update of its own cycle, as for bit 8. ERROR_RESPONSES counts every
errored block as before.

The two halves of the record are read in separate accesses. Software reads
them in this order:

1. Read index 4 (LAST_ERROR_QUEUE). If bit 8 is clear, the record is empty
   and the steps below are skipped.
2. Read index 3 (LAST_ERROR_ADDR).
3. Read index 4 again. If bit 9 is set, the record was overwritten since the
   last clear, and the address of step 2 and the queue of step 3 may come
   from two different blocks.
4. Write index 4 to clear the record.

Bit 8 must be seen set before index 3 is read, because bit 9 tells only of
errors that found bit 8 set. A block that completes with an error between
the read of step 3 and the write of step 4 is lost from the record without
setting bit 9, because the write clears both. Only ERROR_RESPONSES counts it,
so software compares that counter with the number of records it has read.

.. list-table:: Region 1, queue registers (field = global queue)
   :header-rows: 1

   * - index
     - name
     - access
     - content
   * - 0
     - CONTROL
     - RW
     - bit 0 ENABLE, bits 6:4 PORT
   * - 1
     - NEXT_ADDR
     - RW, write while disabled
     - bits 63:6 next block address, bits 5:0 read 0
   * - 2
     - DOORBELL
     - RW
     - bits 15:0 producer count; a read returns posted
   * - 3
     - COUNTS
     - RW, write while disabled
     - bits 15:0 posted, bits 31:16 fetched
   * - 4
     - STATUS
     - RO
     - see below
   * - 5
     - DROPPED_DOORBELLS
     - RO, write clears
     - doorbells of this queue dropped (16 bits, stops at 65,535)

.. list-table:: STATUS bits
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - ENABLE
     - queue enabled
   * - 1
     - ADDR_VALID
     - next address valid
   * - 2
     - FETCH_OUTSTANDING
     - a fetch of the queue is decided and its block has not yet completed
   * - 3
     - FETCH_PENDING
     - a fetch is decided and not yet sent, waiting for a fetch credit or for its turn
   * - 4
     - RESP_ERROR
     - the queue stopped on an error response
   * - 5
     - DOORBELL_DROPPED
     - a doorbell was dropped since the last COUNTS write
   * - 6
     - CREDIT_OVERFLOW
     - a request passed the credit counter's maximum since the last COUNTS write
   * - 15:8
     - CREDIT
     - credit count
   * - 18:16
     - STAGED
     - staged descriptors (0 to 6)
   * - 22:20
     - IN_FLIGHT
     - descriptors granted and not yet accepted by the consumer
   * - 25:24
     - SLOT0
     - slot 0 state: 0 free, 1 reserved, 2 full
   * - 27:26
     - SLOT1
     - slot 1 state
   * - 28
     - READ_SLOT
     - slot delivered next
   * - 30:29
     - READ_INDEX
     - descriptor delivered next within the read slot

.. list-table:: Region 2, window read-back (field = global queue)
   :header-rows: 1

   * - index
     - name
     - access
     - content
   * - bit 3 slot, bits 2:0 word
     - WINDOW
     - RO
     - word of the block in that slot as last written

A window read takes the window's read port for one cycle, in which the slice
grants nothing.

.. list-table:: Region 3, slice registers (field bits 11:10 = slice)
   :header-rows: 1

   * - index
     - name
     - access
     - content
   * - 0
     - DROPPED_REQUESTS
     - RO, write clears
     - dequeue requests dropped by the slice

Where requests meet
-------------------

Every event that reads or writes a queue's context (block arrival, slot freed,
fetch issue, doorbell and every other queue register access) passes the
slice's context pipeline, one event a cycle, and each event sees the effect of
every earlier one. Their order in one cycle is fixed: block arrival first,
then register access, then slot freed, then fetch issue. The other cases:

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - requests
     - outcome
   * - credit request and disable or rebind of its queue in one cycle
     - the disable or rebind wins, the credit is lost
   * - credit request and enable of its queue in one cycle
     - the request is dropped and counted in DROPPED_REQUESTS
   * - grant and disable of its queue in one cycle
     - the grant stands and the descriptor is delivered
   * - grant and rebind of its queue
     - cannot meet, because a CONTROL write holds the grants of its queue in its cycle. An accepted rebind leaves no descriptor of the queue in flight on the old port
   * - credit requests for one queue from several ports in one cycle
     - only the bound port's request counts, the others are dropped
   * - descriptors of several slices for one port in one cycle
     - one is taken, round-robin over the slices, whose first turn after core reset is slice 0's; the order between queues is free
   * - fetch requests of several slices in one cycle
     - one is granted, round-robin over the slices
   * - two register accesses
     - cannot meet, the register port has one access open at a time
   * - write that clears a counter and an event that the counter counts, in one cycle
     - the event is counted after the clear
   * - write that clears the error record (revision 1) and a block that completes with an error response, in one cycle
     - the error is recorded after the clear, as a counter counts an event in the cycle of its clearing write. After the write the record holds that block, and ERROR_RESPONSES counts it
   * - write that clears the error record (revision 1) and core reset
     - core reset clears the record in any case, and the write ends as any register access at core reset does (section Resets). The record reads zero after the reset until the next error completion

Resets
------

Each clock domain has its own synchronous, active-low reset. A port accepts no
transfer while the logic behind it is in reset.

The top passes ``core_rst_n`` through one register stage before its core_clk
logic sees it, the slices and the reg_clk side's synchroniser included. The
engine therefore enters core reset at the second core_clk edge at which the
pin is low and leaves it at the second edge at which the pin is high again,
in the same cycle for every slice and the top. A transfer at the first edge
of either kind is handled as before that edge. In this document, core reset
is the engine's reset, one cycle after the pin. At the edge at which core
reset begins, a descriptor shown on ``cons_valid`` with ``cons_ready`` high
is delivered, and a request on ``cons_req_valid`` is lost. A slice has no
stage of its own and acts on its ``core_rst_n`` pin at the first edge.

The AXI read manager is the exception. It takes the pin itself, as the host
read port does with ARESETn, so ``m_axi_arvalid`` and ``m_axi_rready`` are low
from the first edge at which the pin is low, as for any synchronous reset,
and ``m_axi_rready`` is high again from the first edge at which the pin is
high. A beat accepted at the next edge reaches the rest of the engine after
it has left core reset.

.. list-table:: Reset latency, core_clk edges from the pin to the logic
   :header-rows: 1

   * - level
     - reset
     - latency
   * - ``dqe_top``
     - ``core_rst_n``, AXI read port (``m_axi_*``)
     - none
   * - ``dqe_top``
     - ``core_rst_n``, all other core_clk logic
     - 1 cycle, on entry and on release
   * - ``dqe_top``
     - ``reg_rst_n``, ``ft_rst_n``
     - none
   * - ``dqe_slice``
     - ``core_rst_n``
     - none

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - clears the slices and the core-clock part of the top: every queue disabled with port 0, no credit, no staged descriptor, no fetch outstanding, outstanding-read vector clear, counters zero. ``m_axi_arvalid``, ``m_axi_rready`` and ``cons_valid`` are low. After release each slice clears its context memories, one entry a cycle for 64 cycles, and register accesses to it wait. The host read port and the AXI read manager are both reset by the pin (ARESETn), so outstanding reads are abandoned on both sides together; a late beat is dropped and counted. ``m_axi_arvalid`` is low from the first edge at which the pin is low. An access open on the register port when core reset begins ends with an error acknowledge. One that the core side finished before the reset can still end with a normal acknowledge, with ``cfg_ack`` raised at one of the first three reg_clk edges of the reset, and the reset clears its effect. The reg_clk side follows the core reset register through two flip-flops, so a ``cfg_req`` sampled at the first reg_clk edge of the reset also ends with an error acknowledge. One sampled at the second or the third edge either ends with an error acknowledge or waits, as the phase of the clocks and metastability decide, and one sampled from the fourth edge on waits. An access that waits is carried out after the reset. An access that ends with an error acknowledge at a reset may or may not have been carried out, and software repeats it.
   * - ``reg_rst_n``
     - clears the register port's reg_clk side and, through a synchroniser, the core side of the handshake. An open access is abandoned without acknowledge. If a slice access was open, the core side discards its reply when it returns and only then takes a new request.
   * - ``ft_rst_n``
     - clears both packet buffer registers to zero; ``pbuf_out`` is zero while it is low

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
   * - ``core_rst_n``
     - 32 core_clk cycles
   * - ``reg_rst_n``
     - 4 reg_clk cycles
   * - ``ft_rst_n``
     - 2 ft_clk cycles

The lengths are counted at the pins. The register stage of ``core_rst_n``
delays its start and its end alike, so the engine is in reset for as many
cycles as the pin is low. The resets may be asserted in any order and
together. The lengths, and the register port's windows at core reset, are
derived for core_clk at 900 MHz and reg_clk at 200 MHz and hold at those
frequencies.

Scan chains
-----------

.. list-table:: Chains of dqe_top
   :header-rows: 1

   * - scan_in bits
     - clock
     - chains
   * - 31:0
     - core_clk
     - slice s chain c at bit 8s + c
   * - 39:32
     - core_clk
     - the top's own eight chains
   * - 41:40
     - ft_clk
     - the packet buffer's two chains
   * - 42
     - reg_clk
     - the register port's chain

In the RTL the scan outputs are driven low, and the chains are stitched in the
layout.
