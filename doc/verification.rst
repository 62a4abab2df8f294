Verification
============

The engine is verified at the ports of ``dqe_top`` by one self-checking
testbench, ``dqe_tb`` in ``tb/``. It was written from the Interface
specification and the Design specification, not from the RTL. The slices are
tested where they stand, as ``dut.u_slice0`` to ``dut.u_slice3``, through the
same bench.

Testbench
---------

The bench drives every input of ``dqe_top`` and checks every output. It is
built from these parts, one module, class or package a file.

.. list-table::
   :header-rows: 1

   * - file
     - part
     - role
   * - ``dqe_tb.sv``
     - module ``dqe_tb``
     - clocks and resets, the engine as ``dut``, the port monitor, the tests and the watchdog
   * - ``dqe_tb_host.sv``
     - module ``dqe_tb_host``
     - host memory behind an AXI4 read slave, reset with ``core_rst_n``
   * - ``dqe_tb_memory.sv``
     - class ``dqe_tb_memory``
     - the descriptor rings in host memory and the blocks that answer with an error
   * - ``dqe_tb_consumer.sv``
     - module ``dqe_tb_consumer``
     - the eight consumer ports: dequeue requests and ``cons_ready`` patterns
   * - ``dqe_tb_cfg.sv``
     - module ``dqe_tb_cfg``
     - the register port driver and its protocol checks
   * - ``dqe_tb_pbuf.sv``
     - module ``dqe_tb_pbuf``
     - random data on ``pbuf_in`` and the two-cycle check of ``pbuf_out``
   * - ``dqe_reference.sv``
     - class ``dqe_reference``
     - the reference model of the engine and the scoreboard checks
   * - ``dqe_reference_queue.sv``
     - class ``dqe_reference_queue``
     - the model's state of one queue
   * - ``dqe_tb_pkg.sv``
     - package ``dqe_tb_pkg``
     - register map, STATUS fields, the count rules, failure reporting and the random generator

The clocks run at their real periods (core_clk 1.111 ns, ft_clk 1.176 ns
and reg_clk 5.0 ns) with unrelated phases. ``+period_ns`` sets the core_clk
period and may come last. Each period is split into halves of whole
picoseconds so that it is kept exactly. The bench changes the engine's inputs
on the falling edge of their clock and, in the register driver, reads outputs
there too. Its monitors sample on the rising edge. This keeps the bench free
of races in both simulators, because one of them lets a process that resumes
on a rising edge change an input before the flip-flops of that edge have
sampled it.

Host memory
~~~~~~~~~~~

Each queue owns rings of 64-byte blocks. A block address encodes the queue,
the ring and the block index, and every word of a block is computed from its
address. Words 0, 2 and 4 hold a tag, the descriptor number, queue, ring and
block index, and words 1, 3 and 5 hold the inverted address. Word 6 is the
link to the next block with junk in bits 5:0, and word 7 is reserved junk. A
descriptor from the wrong queue, ring, block or position therefore differs in
every field. The host writes a block, with its link to the next block already
allocated, before the doorbell that posts it, so every ring is built one block
ahead and can be appended while it runs.

Any block can be set to answer with an error response on beat 0, on beat 1
or on both.

The AXI slave accepts a read when ``m_axi_arready`` is high, answers after a
latency drawn from a range, and keeps ``m_axi_rvalid`` high in every cycle in
which a beat is due. Beats of different reads are chosen at random, so
responses come out of order and interleaved. The slave can hold
``m_axi_arready`` low, hold all responses back, answer in order, and inject
beats for IDs that have no read. It drops every read when ``core_rst_n`` is
low, as a host port on the same ARESETn does.

Reference model and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor passes every transfer at the ports to the reference model: each
AR handshake, each R beat, each dequeue request and each accepted descriptor.
The model keeps each queue's registers, credit, window slots and the stream
of blocks that it has fetched, and checks:

- Each AR must carry the queue as ID, the address taken from the link of the
  queue's previous block, ARLEN 1, ARSIZE 5 and INCR. The queue must be
  enabled with a valid address and no error, have no other read, have posted
  ahead of fetched under the 16-bit rule, and read a block that the host has
  posted. Where the credit makes it certain, a window slot must be free.
- An R beat whose ID has no read is counted as stale. Two beats complete a
  block, with an error when either response has bit 1 set.
- A dequeue request adds its credit when the queue is enabled and bound to
  the port, and is otherwise counted as dropped. The credit stops at 255 and
  sets CREDIT_OVERFLOW.
- Each descriptor must come on the port of the queue's binding, with credit
  given for it, and must be exactly the next descriptor of the queue's stream
  in block and descriptor order, from a block that completed without error.
  A descriptor of an old ring after the queue was reused, a lost one, a
  duplicate and one from another queue all fail this comparison.

Register writes go through the model, which predicts whether the engine
acknowledges them with an error and what they change. A CONTROL write takes
effect at its acknowledge and the others when they open. Register reads are
compared with the model's value for the bits that it knows, which are all
bits once the engine is idle. ``cfg_rdata`` must be zero for a write and for
an error.

Every test ends with an idle check. The bench waits until the host has no read
left, no descriptor is valid and no request is queued, then checks from the
model that no queue holds both credit and staged descriptors and that no
queue with posted blocks ahead and a free slot has stopped fetching. It then
reads STATUS (and COUNTS where the test is small) of every queue that the
test used, the global counters and DROPPED_REQUESTS of each slice, and
compares them with the model.

Protocol and X checks
~~~~~~~~~~~~~~~~~~~~~

The monitor also checks that the AR payload and each port's descriptor are
held until accepted, that ``m_axi_arvalid`` and ``m_axi_rready`` are low
after every edge at which ``core_rst_n`` is low, that ``cons_valid`` is low
in core reset, and that ``m_axi_rready`` is high after every edge at which
the pin is high. It follows core reset as the engine does, one core_clk cycle
after ``core_rst_n``, while the host and consumer drivers follow the pin. The register driver checks
that ``cfg_ack`` comes only for an open access and never while ``reg_rst_n``
is low. Once a domain has been reset, its control outputs must be known in
every cycle: ``m_axi_arvalid``, ``m_axi_rready``, ``cons_valid``,
``cfg_ack``, every bit of ``scan_out`` and ``pbuf_out``, and the payload of
AR, of each valid descriptor and of each acknowledge. These checks find an
unknown value only in the four-state simulator.

Failures and the watchdog
~~~~~~~~~~~~~~~~~~~~~~~~~

Each check that fails prints ``BENCH FAIL`` with the test, the core cycle and
the values seen and expected. A run passes when its last line is
``BENCH PASS``. A watchdog ends a run after 400,000 core cycles, and every
wait for the engine is bounded.

Runs
----

A run is one call of the bench with ``+test=`` and a list of tests, and
optionally ``+seed=``. Sign-off and ``make bench`` (tools/sim.mk) run these
twelve from the project's root with ``+period_ns=1.111`` added last.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - plusargs
     - covers
     - review case
   * - ``+test=workload``
     - 64 queues over every slice and port with all consumers ready, host
       latency of 20 to 80 cycles with responses out of order and
       interleaved, and rings appended while they run. R is measured over a
       steady window of 3,000 cycles. The run gives the activity for power.
     - throughput target, S2
   * - ``+test=latency,stalled_port_holdings``
     - one queue at a time in each slice with a fixed host latency of 30
       cycles. Every uncontended pointer chase and staged dequeue is measured.
       Then ports of slice 0 stall holding set amounts, and the served ports
       must receive a descriptor a cycle, or one in 7 cycles each beside two
       stalled ports that hold 7 each.
     - latency targets, R4
   * - ``+test=drain``
     - 40 queues of each slice on the slice's own two ports, all staged with
       ready held low, then every port ready. Each slice is measured over 192
       cycles.
     - drain target, R4
   * - ``+test=resets,error_record_reset +seed=3`` with the run-time random reset
     - a random start state and all three resets together at their minimum
       lengths, each reset alone in mid-traffic, an access open when core
       reset begins and one opened during it, requests during core reset, a
       request, stale beats and register accesses in the first cycle after
       each reset, a request pulse during register reset, and all resets
       together in mid-traffic
     - R6, R7
   * - ``+test=core_reset_traffic,reg_reset_slice_access +seed=4``
     - core reset with 16 or more reads outstanding, stale beats after it and
       the same queues on new rings, then register reset at its minimum length
       while a slice read waits behind heavy traffic, at 13 offsets, each
       followed by a read of another queue
     - R7, S4
   * - ``+test=reg_handshake_reset +seed=5``
     - register reset in every reg_clk cycle of a write, core reset in every
       core_clk cycle of a write, writes opened at 13 points of a core reset,
       packet buffer reset during a write, and core and register reset together
     - R6
   * - ``+test=port_binding,stalled_port,slow_port_fairness,two_stalled_ports,stalled_in_turn,full_receive_buffer,three_ready_ports,slow_port_turns,stalled_port_rates +seed=6``
     - foreign-port and same-cycle requests, a rebind with credit, requests in
       every cycle of a rebind and of a disable, credit overflow and requests
       for a disabled queue, then port 2 stalled beside
       port 5 of the same slice, then two queues on a port that takes one
       descriptor every 63 cycles beside 62 busy queues, then two stalled
       ports of slice 3 beside six served ones, and seven ports of slice 1
       stalled one after another, then each slice's receive buffer filled,
       then slice 1's 64 queues on three ready ports, a slow port's two
       queues beside seven and beside three busy ports, and two to seven
       ports of slice 2 stalled in turn
     - R1, R4, S5, C1, D1
   * - ``+test=ar_backpressure,pending_disable,fetch_wait,stray_beat,fetch_neighbour_turns +seed=7``
     - 64 queues posted at once, then ``m_axi_arready`` low for 550 cycles,
       then the disable of a queue whose fetch waits for a fetch credit, in
       every slice, then a waiting fetch against one decided as a credit
       comes back, three times in every slice, then a queue that waits
       behind seven busy queues while credits return one at a time, three
       times in every slice, and a held read with two register accesses to
       its queue, then a stray beat while a queue's read waits in each place
       of the AR channel and the fetch buffer, then two waiting queues of
       one group on either side of the one sent last, in every slice
     - R2, R8, F2, F4, C2
   * - ``+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8``
     - counts across the 16-bit wrap, a backward doorbell and doorbells beyond
       and at half the count range, then every error case of the register
       map, read-only writes, writes that need a disabled queue, window
       read-back and the 16-cycle bound of an access without traffic
     - R3
   * - ``+test=all_queues,error_response +seed=9``
     - all 256 queues with a read outstanding at once, then answered out of
       order and interleaved with every port ready at random, then slow ports,
       in-flight counts, an error on beat 0 alone and a refused COUNTS write
       for every queue, then SLVERR on beat 0, DECERR on beat 1, EXOKAY,
       errors on beat 0, beat 1 and both in every slice, and
       reinitialisation after an error
     - R5, S5
   * - ``+test=reinit_outstanding,disable_in_flight,control_port_change,slice_collision,slow_port_neighbours +seed=10``
     - disable, new ring and enable with a read outstanding, then a disable
       with descriptors granted to a stalled port, refused enable and rebind,
       and the queue reused on another port, then two slices meeting in the
       first arbitration of every port after core reset. Then a slow port of
       slice 0 must serve its two queues in turn while the slice delivers a
       descriptor a cycle and every busy queue beside it is granted within 64
       grants.
     - R8, S1, R4, S5
   * - ``+test=event_burst,late_link,slow_ports_turns +seed=11``
     - 64 queues of slice 2 with one descriptor left and a read held each,
       then 64 grants while 64 blocks arrive, then two slots freed behind a
       block arrival, three times in every slice, and two queues appended
       one block at a time as the engine catches up. Then two slow ports of
       slice 0 must each serve their two queues in turn beside six busy ports.
     - S3, S2, S5

The random start state is made in the sign-off simulator by its run-time
random reset of every variable (``+verilator+rand+reset+2`` with a seed in
the plusargs of the resets run). The bench sets every variable of its own
when it starts, so only the engine starts random. In the four-state
simulator the same run starts from a random two-state state of ``dqe_top``
(tools/sim.mk). Every other run in sign-off starts from the simulator's
unique initial values, and ``make bench`` builds the bench the same way.

Directed tests
~~~~~~~~~~~~~~

These tests reach rules that traffic at random seldom reaches, in every
slice, on every port and over many queues.

``all_queues`` runs the following phases on all 256 queues, each bound to
port (q + q/64) mod 8, so that every slice has eight queues on every port.

- Slow ports. One port at a time takes a descriptor every other cycle, while
  eight queues of each slice on it have 9 credits and staged descriptors, and
  the other ports have no credit. In the descriptors of one slice, no queue
  may come twice in a row, and each queue must come again within twice the
  number of the slice's queues on the port, because a slow port serves its
  queues in turn. The first and last eight descriptors of each slice are left
  out of the first check. While every slice offers, the port must not take
  one slice twice in a row.
- In-flight counts. One port at a time is stalled, and two queues of each
  slice on it get one credit at a time, 16 cycles apart, seven in all. Three
  rounds use the orders given by bits 0, 1 and 2 of the grant number plus
  one, so that every pair of grant positions holds the two queues in
  different order in some round. After each round, IN_FLIGHT of the first
  queue is read and compared with its grants. The port then takes a random
  number (1 to 27) of descriptors, and IN_FLIGHT is read again and compared
  with the grants less the descriptors taken.
- Errors. The last block of every queue ends with SLVERR on beat 0 and OKAY
  on beat 1, so every queue stops in error.
- Refused COUNTS. Every queue gets 270 credits, which sets CREDIT_OVERFLOW,
  and a COUNTS write, which must be refused because the queue is enabled.
  Three queues of each slice are then disabled and their COUNTS written,
  which clears CREDIT_OVERFLOW and RESP_ERROR. The idle check reads STATUS of
  every queue.

``pending_disable`` holds ``m_axi_arready`` low and rings doorbells on queues
of each slice until one more queue shows FETCH_PENDING, after the slice's
fetch credits are spent. It disables that queue and expects FETCH_PENDING,
FETCH_OUTSTANDING and IN_FLIGHT to read clear at once. It then writes a new
NEXT_ADDR and COUNTS, expects the enable to be accepted, and raises
``m_axi_arready``. The scoreboard fails on any read of the old ring and checks
that the new ring is delivered in order.

The fetch order phase of ``pending_disable`` starts after a core reset and
runs three rounds in every slice, each on eight new queues of the slice (local
queues 8r to 8r+7 in round r). Queue 8r+7 (B) has its first block read and
held by the host and a second block posted. With ``m_axi_arready`` low, six
queues get one block each, which fills the AR register, its skid register and
the slice's four fetch credits. Queue 8r+6 (A) then gets a block and must read
FETCH_PENDING. The host lets B's block go one, two or three cycles before it
raises ``m_axi_arready``, so that the arrival decides B's next fetch at about
the cycle in which the first credit comes back. A lies after the queue of the
slice whose turn came last, and B after A, so A must be read first.

The freed order phase of ``event_burst`` also starts after a core reset and
runs three rounds in every slice, in group g of eight local queues in round g.
Queues 8g+4 and 8g+6 each have both slots full, a third block posted and one
descriptor left in the read slot. Queue 8g+5 gets the three descriptors of its
only block, so its freed slot is the last one handled. The host holds a read
of queue 8g+1. One credit for 8g+6 and, a cycle later, one for 8g+4 free their
read slots. The held block is let go two cycles before, one cycle before or in
the same cycle as the first credit, so that its arrival can hold both freed
slots back. Both slots make a fetch possible, and with the credits free the
fetches go out in the order in which the slots are handled, so 8g+6 must be
read before 8g+4.

``fetch_wait`` checks the bound on the wait of a fetch (Interface
specification, section Fetch and response) in every slice. The host accepts
a read only in every sixteenth cycle and answers after four cycles, so the
slice's fetch credits come back one at a time. Seven busy queues of the
slice (local queues 0, 9, 18 and so on to 54) have 24 blocks posted and
consumers that take every descriptor, and each of them is ready to fetch
again before the next credit returns. Queue 31 of the slice is then posted
one block at a time, three times, after a random delay of 0 to 15 cycles.
From the acknowledge of each doorbell until its read, the bench counts the
reads of the slice's other queues on AR. A third read of any one of them
fails the run, and so does a queue 31 that is not read within 600 cycles.
Reads that the slice sent before the doorbell's decision are still counted
after the acknowledge, which is why two reads of a queue are allowed. The
total of 69 reads of the specification cannot be reached with seven busy
queues and is not checked. The test then holds the read of queue 49 of each
slice at the host with a second block posted and a slot free, and reads its
STATUS twice. Both reads must show FETCH_OUTSTANDING, and the scoreboard
fails a second read of the queue.

``fetch_neighbour_turns`` checks the round robin of waiting queues
(Interface specification, section Fetch and response) between neighbouring
local queue numbers, in every slice s. With ``m_axi_arready`` low, six busy
queues fill the AR channel and the fetch buffer and spend the slice's fetch
credits, so that local queue 8s+3 waits. ``m_axi_arready`` is then high at
one edge, which returns one credit, and queue 8s+3 must be sent and leave
FETCH_PENDING. Queues 8s+1 and 8s+5 are then posted and wait. Once AR is
released, 8s+5, the next after 8s+3, must be read before 8s+1. A copy of the
RTL whose fetch round robin keeps its member pointer at 0 reads 8s+1 first
in all four slices and fails the run.

``slice_collision`` makes descriptors of two slices reach one port in the
first arbitration of that port after core reset. Queue 30 of slice 0 and
queue 30 of one other slice are bound to the target port, and queue 10 of
the other slice to the next port, each with one block staged. The target
port asks for a credit for the other slice's queue and, one cycle later, for
slice 0's. In the first of these cycles the next port asks for a credit for
queue 10. The other slice grants queue 10 first, because its round robin
starts from queue 0 after reset, so both slices grant to the target port in
the same cycle. The crossbar's first turn after core reset is slice 0's
(Interface specification, section Where requests meet), so slice 0's
descriptor must come first and the other slice's next. Had the other slice
offered a cycle earlier, its descriptor would have come first. Both must be
delivered. This is repeated after a core reset for each of the eight ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - limit
     - result
   * - ``r_beats_per_cycle``
     - R handshakes per core cycle over 3,000 cycles of the workload run,
       after 600 cycles of warm-up
     - at least 1.0
     - 1.00
   * - ``pointer_chase_cycles``
     - worst of 66 uncontended chases: core cycles from the edge that accepts
       beat 1 of a block to the edge that accepts the next block's AR. A chase
       counts as uncontended when the other window slot was emptied 16 or more
       cycles before the beat and posted was ahead.
     - at most 9
     - 8
   * - ``dequeue_latency_cycles``
     - worst of 24 staged dequeues: core cycles from the edge that captures a
       request for a queue with staged descriptors and no credit to the first
       edge at which its descriptor is valid on the port (``cons_valid``
       sampled high)
     - at most 8
     - 8
   * - ``slice_descriptors_per_cycle``
     - descriptors accepted per core cycle by the slowest slice over 192
       cycles of the drain run, after 24 cycles of warm-up
     - at least 1.0
     - 1.00

The dequeue latency is counted to the edge that samples the descriptor, which
is one edge later than the edge that loads the consumer output register.

Four-state check
----------------

``make xcheck`` runs ``+test=xcheck`` in the four-state simulator from an
unknown start: four queues on their ports with a few descriptors, then the
idle check. It fails on any unknown control output once its domain has been
reset. To show that the check can fail, ``make xcheck-case`` runs the same
test with ``tests/cases/bench/xcheck_before_reset.f``, which adds
``+xcheck_from_start`` so that the outputs are checked from time zero, before
any reset. That run must fail, and does, on ``m_axi_arvalid``,
``m_axi_rready``, ``cons_valid``, ``pbuf_out`` and ``cfg_ack``.

Results
-------

Latest results, on the RTL of the checkout in which this bench was committed,
all from ``make bench`` and the four-state runs of tools/sim.mk:

.. list-table::
   :header-rows: 1

   * - run
     - two-state (s)
     - four-state (s)
     - result
   * - workload
     - 2.5
     - 3
     - pass
   * - latency
     - 0.8
     - 2
     - pass
   * - drain
     - 2.8
     - 2
     - pass
   * - resets
     - 0.8
     - 2
     - pass
   * - core_reset_traffic, reg_reset_slice_access
     - 3.9
     - 7
     - pass
   * - reg_handshake_reset
     - 3.4
     - 4
     - pass
   * - port_binding, stalled_port, slow_port_fairness
     - 3.8
     - 4
     - pass
   * - ar_backpressure, pending_disable, fetch_wait
     - 4.9
     - 3
     - pass
   * - count_wrap, register_map
     - 0.6
     - 1
     - pass
   * - all_queues, error_response
     - 7.1
     - 10
     - pass
   * - reinit_outstanding, disable_in_flight, slice_collision
     - 1.3
     - 4
     - pass
   * - event_burst, late_link
     - 3.4
     - 4
     - pass

The twelve runs take 34.8 s together in the two-state simulator, compile
excluded, against the limit of 40 s, measured one after another on a machine
with a load average of 11. The four-state runs shared their two cores with a
coverage run. Sign-off's bench check (``signoff run signoff/dqe_top.toml
--only design,bench -j 2``), which runs them side by side, reports 32.7 s.
Before the order phases it reported 36.3 s on a more loaded machine, and the
phases add 23 us of simulated time to pending_disable's run and 12 us to
event_burst's, about 3 s together at the simulator's speed here. ``make
xcheck`` passes and ``make xcheck-case`` fails as it must. Every run also
passed with seeds 2 and 3 from a random start state, and latency, resets,
port_binding and count_wrap passed from an all-ones start. all_queues also
passed with seed 4, and slice_collision and pending_disable with a core_clk
period of 1.0 ns. After the order phases were added, the runs of
pending_disable and event_burst passed again with seeds 2 and 3 from a random
start state and with a core_clk period of 1.0 ns.

After the fetch turn change of the RTL (``f6cae09``) and with ``fetch_wait``
in the bench, ``make bench`` took 31.6 s for the twelve runs on two cores, and
every run passed in the four-state simulator (tools/sim.mk), in 1 to 3 s a
run. Only the row of ``fetch_wait``'s run above was measured again. Sign-off's
bench check reported 29.1 s at the top and 35.4 s at the slice, in the runs of
section Mutant check. The run of ``fetch_wait`` also passed with seeds 2 and 3
from a random start state and with a core_clk period of 1.0 ns. On the frozen
RTL it failed in every slice in all four cases. ``make xcheck`` passes.

``reg_handshake_reset`` first failed on an earlier text of the Interface
specification, which carried out every access opened while the core side is
in reset. Writes sampled at the first and second reg_clk edges of a core reset
(3.6 to 8.3 core cycles into it) ended with ``cfg_error`` and were not carried
out. The run checks the windows of the Interface specification, section
Resets: a write open when core reset begins ends with ``cfg_error`` unless
its normal acknowledge was raised at one of the first three reg_clk edges of
the engine's reset, writes sampled at the first two reg_clk edges after the
pin's first low edge end with ``cfg_error``, writes sampled at the fourth
edge or later are carried out, and either outcome is taken at the third
edge, where it depends on the phase of the reset within a reg_clk cycle.

Error record change
-------------------

Revision 1 of the register port is verified by this bench from revision B
on. Release 1.3 ran the same bench, made from the one before it by a patch,
for its ECO level ``dqe_top_eco1``. The reference model lets a write to
LAST_ERROR_ADDR or LAST_ERROR_QUEUE clear the record and leave
ERROR_RESPONSES alone, and expects revision 1 in ID bits 35:32. The bench keeps its twelve runs, and three tests join two of
them:

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - test
     - covers
     - run
   * - ``error_record_clear``
     - a write to each of index 3 and 4 with data that must be ignored,
       acknowledged without error, the record reading zero afterwards,
       ERROR_RESPONSES kept, the neighbouring addresses refused and the
       revision in ID
     - ``+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8``
   * - ``error_record_collision``
     - the beat that completes an errored block, held by the host and
       released at offsets of -4 to 6 core cycles from the clearing write,
       with index 3, index 4 and a write to ERROR_RESPONSES at each offset
     - the same run
   * - ``error_record_reset``
     - a clearing write open when core reset begins and another opened
       inside the reset, from a random start state
     - ``+test=resets,error_record_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3``

The clearing cycle cannot be seen at the ports, so the collision test finds
it through the counter. An event in the cycle of a counter's clearing write
is counted after the clear, so the first offset at which ERROR_RESPONSES
keeps its count is the offset at which the completion falls in the write's
cycle. The test asserts that the sweep shows both outcomes and that the
record is kept at exactly the offsets at which the counter keeps its count
(``00000111111`` for all three, the write's cycle at offset 1). A variant of
the RTL in which the clear wins fails at offset 1 alone. With only the test
patch on the RTL of release 1.2, the runs of seed 8 and seed 3 fail (ID
without its revision, a write to LAST_ERROR_ADDR ended with ``cfg_error``,
the record kept after the write), and the other ten pass with the same
figures.

The runs assume that a write clears the record at the same distance from
``cfg_req`` as it clears ERROR_RESPONSES, as the specification ties the two
rules together. Edges of the two clocks that coincide are avoided, not
tested.

Revision 2 of the error record
------------------------------

The tests of revision 2 are in ``eco/tests.patch``, which the level
``dqe_top_eco2`` applies with ``eco/rtl.patch`` to a copy of ``rtl/`` and
``tb/`` under ``build/eco``. In the copy the reference model keeps a
10-bit queue word for the record, sets bit 9 on an error while bit 8 is
set, clears it with the record on a clearing write and on core reset, and
expects revision 2 in ID bits 35:32. The collision trials of
``error_record_collision`` also check bit 9: a write to index 3 or 4 leaves
it clear, and a write to ERROR_RESPONSES lets it be set. Six tests join three
of the twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - test
     - covers
     - run
   * - ``overrun``
     - ID revision 2 with every other field unchanged, a second error while
       bit 8 is set (bit 9 set, the record holding the second block), a
       third error, a write to ERROR_RESPONSES leaving bit 9, clearing writes
       to index 4 (data 0x200) and index 3, and the first error after a
       clear leaving bit 9 clear
     - seed 8
   * - ``overrun_back_to_back``
     - errors completing on consecutive core edges, from two slices, one
       slice and three blocks over two slices, the consecutive edges checked
       at the port
     - seed 8
   * - ``overrun_software_order``
     - a second error between the reads of index 3 and index 4 (the queue
       of the second block with bit 9 set), and an error between the read of
       index 4 and the clearing write (record and bit 9 zero afterwards,
       ERROR_RESPONSES counting it). These are steps 2 to 4 of software's
       order (Interface specification, section OVERRUN); the first read of
       index 4, which finds an empty record, has no case of its own.
     - seed 8
   * - ``overrun_collision``
     - an error in the cycle of a clearing write to index 3 and to index 4,
       with bit 9 set before and with it clear, found through the counter as
       in ``error_record_collision``: the record holds that block with bit 8
       set and bit 9 clear, and one cycle earlier the record is cleared
     - seed 10
   * - ``overrun_read``
     - a read of index 4 swept over offsets -2 to 3 around an error: each
       read returns the whole old or the whole new value, and exactly one
       change falls in the window (``111000``)
     - seed 10
   * - ``overrun_reset``
     - core reset with bit 9 set clears the record, and the next error sets
       bit 8 only
     - seed 3

In release 1.5, on the patched copy, the twelve runs passed in 45.9 s in the simulator's own
run, and sign-off's bench (17 of 17), coverage (99.79% of lines, 99.69% of
branches) and mutants (30 of 30, 20 of 20) passed on the top with both
patches applied at ``2003a95``. Only one of sign-off's mutants fell in the
global registers and none in the bit 9 logic, so nine faults were planted by
hand in copies of the patched RTL and run on the four error record runs in
the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - failing tests
   * - revision 1 in ID
     - ``overrun``, ``error_record_clear``, ``register_map``, ``resets``,
       ``error_record_reset``
   * - bit 9 never set, or never read
     - every new test and the earlier error record tests
   * - bit 9 not cleared by the write
     - ``overrun``, ``overrun_back_to_back``, ``overrun_collision``,
       ``overrun_read``, ``overrun_software_order``,
       ``error_record_clear``, ``error_record_collision``
   * - bit 9 not cleared by core reset
     - ``overrun_reset``
   * - an error in the clearing cycle sets bit 9
     - ``overrun_collision``, ``error_record_collision``
   * - bit 9 set from bit 8 one cycle late
     - ``overrun_back_to_back``, ``error_record_collision``
   * - the read passing the same cycle's bit 9 through
     - ``overrun_read``
   * - any error sets bit 9
     - most of the new tests and the earlier error record tests

The read's cycle can be found only from the read results, so a design that
reads one cycle later looks the same at the ports. An error one cycle after
the clearing write is covered by ``error_record_collision`` alone. The
planted faults were not run in the simulator that sign-off uses.

Revision C
----------

Three tests cover the faults that revision C mends (Design review, section
Revision C), and ``slice_collision`` makes its collision in another way,
since stalled ports can no longer fill a slice's receive buffer. Each new
test failed on the RTL of release 1.5 and passes on that of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test
     - covers
     - run
   * - ``two_stalled_ports``
     - every queue of slice 3 with 40 blocks posted, queues 192 to 199 on
       port 0, 200 to 207 on port 6 and the other 48 spread over ports 1 to 5
       and 7, host latency 3 cycles. After 600 cycles ports 0 and 6 hold
       ``cons_ready`` low, their queues get 30 credits each, and 200 cycles
       later the others get 60 each. Over 2,900 cycles each of the six other
       ports must take one descriptor of slice 3 in 7 cycles, within one
       descriptor, and ports 0 and 6 none. The IN_FLIGHT sum of each stalled
       port must be 7, and CREDIT plus IN_FLIGHT of each of its queues the
       credit given. The stall is then released and the idle check runs.
     - seed 6
   * - ``stalled_in_turn``
     - ports of slice 1 stall one after another once they hold their share
       (2, 5, 7, 0, 3, 6, 1, then 4 served). Beside stalled port 2, port 5
       must take at least 199 descriptors in 200 cycles. Once seven ports
       are stalled, port 4 must take 50 descriptors in 350 cycles, within
       one. The IN_FLIGHT sums must be 7, 7, 1, 1, 1, 1 and 1. Each port
       first holds a descriptor of slice 0 at its output, so that its share
       of slice 1 stays in slice 1's buffer.
     - seed 6
   * - ``stray_beat``
     - 16 trials. With ``m_axi_arready`` low, the read of queue B waits in
       the AR register, in its second register, or in the slice's fetch
       buffer with two or three reads ahead of it, and one R beat with B's
       ID arrives 32, 33, 34 or 35 cycles after B's enabling write is
       acknowledged. AR is then released and the host answers every read.
       STALE_BEATS must rise by exactly one, B's three descriptors must be
       those of its block, and B's next read must go to the address in word
       6 of the block.
     - seed 7

On the RTL of release 1.5, in the simulator that sign-off uses, ports 1 to 5
and 7 took no descriptor of slice 3 in ``two_stalled_ports`` (414 expected),
port 5 took 167 of 200 beside stalled port 2 and port 4 none in
``stalled_in_turn``, and ``stray_beat`` failed all eight trials in the AR
register and in its second register. Its trials in the fetch buffer passed,
as they should on that RTL, which set the ID's bit when a read entered the
AR registers.

In the whole sign-off run of the top in the release build of ``4519626``,
sign-off's bench passed all twelve runs (17 of 17 items, 53 s), with these
notes:

.. code-block:: text

   two stalled ports: ports 1 to 5 and 7 took 415 415 414 414 414 414 descriptors in 2900 cycles, 6.00 in 7 cycles together
   two stalled ports: IN_FLIGHT of ports 0 and 6 sums to 7 7
   stalled in turn: port 5 took 200 descriptors in 200 cycles beside stalled port 2
   stalled in turn: port 4 took 50 descriptors in 350 cycles beside seven stalled ports
   stalled in turn: IN_FLIGHT of ports 2, 5, 7, 0, 3, 6 and 1 sums to 7 7 1 1 1 1 1
   stray beat with the read in the AR register: failures at offsets 32 to 35: 0 0 0 0
   stray beat with the read in the AR spare register: failures at offsets 32 to 35: 0 0 0 0
   stray beat with the read in the fetch buffer with two reads ahead: failures at offsets 32 to 35: 0 0 0 0
   stray beat with the read in the fetch buffer with three reads ahead: failures at offsets 32 to 35: 0 0 0 0
   slice collision: slice 0 first in the first arbitration of 8 of 8 ports

Sign-off's mutant check of the top in the first build of release 1.6
(``82fdf2b``) left two survivors: bit 44 of entry 17 of slice 0's receive buffer inverted, and
``port_change`` inverted in slice 2's context pipeline. Two tests were then
added for them:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test
     - covers
     - run
   * - ``full_receive_buffer``
     - in each slice in turn, every port's output register first holds a
       descriptor of the next slice, then two stalled ports take their
       share of 7 and six take 1, so that the IN_FLIGHT sums read 7, 7 and
       six of 1, 20 in all, with every output register still holding the
       other slice's descriptor. The stalls are then released and every
       descriptor is compared in full.
     - seed 6
   * - ``control_port_change``
     - in each slice, a CONTROL write that keeps PORT and ENABLE while three
       descriptors are in flight must be acknowledged without error with
       STATUS unchanged, and a rebind of a queue with credit 9 and nothing
       in flight must clear the credit
     - seed 10

On copies of the RTL with exactly those mutations, ``full_receive_buffer``
failed (``queue 40 delivered {... queue 56 ...}, expected {... queue 40
...}``) and ``control_port_change`` failed four times (the same-port write
ended with ``cfg_error`` 1, and the rebound queue kept credit 9), while the
earlier runs passed on both copies. The twelve runs passed on the RTL in
51.5 s with ``make bench``, after the revision 2 tests had moved back into
``eco/tests.patch``. With these tests, sign-off's function checks in a CI
run of ``4519626`` (a clean clone with an empty HOME) caught 30 of 30 and
20 of 20 mutants at the top and at ``dqe_top_eco2``, with 99.79% of lines
and 99.70% of branches covered at both, and the top's whole sign-off run in
the release build of ``4519626`` gave the same. Of the slice's two
survivors, one inverts bit 0 of a port count only where it is compared
with 5, which changes no outcome (counts 4 and 5 are both at most 5, 6 and 7 both above),
and the other is the fetch fields loaded without ``fch_valid``, as before.

With the credit of the other slice's queue 10 left out, so that the two
slices offer a cycle apart, ``slice_collision`` failed at every port, for
example ``port 0 took queue 94 before queue 30``, in the simulator that
sign-off uses on a copy of the bench. The figures of the mutant check and
coverage of release 1.6 are those of the release record (run record Release
sign-off runs, section Release 1.6); the survivors' table below is of an
earlier RTL.

Revision D
----------

Three tests cover the port rule that revision D mends (Design review,
section Revision D). They join the run of seed 6, since sign-off allows
twelve runs. Each failed on the RTL of release 1.6 and passes on that of
revision D, in the simulator that sign-off uses.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test
     - covers
     - run
   * - ``three_ready_ports``
     - slice 1's 64 queues bound to ports 0, 2 and 4 in turn, 80 blocks
       posted each, host latency 3 cycles, every consumer ready. After 600
       cycles eight rounds of 15 credits go to every queue on its port's
       lane. Over 3,000 cycles the slice must deliver a descriptor a cycle
       (within 2), and no queue may wait more than 64 of the slice's
       descriptors between two of its own.
     - seed 6
   * - ``slow_port_turns``
     - port 3 takes one descriptor in 63 cycles and carries slice 0's queues
       0 and 32. The other 62 queues are bound in blocks to seven busy
       ports, then to three. Over 1,512 cycles the slow port's descriptors
       must alternate between its two queues, at least 20 of them, the slice
       must deliver a descriptor a cycle (within 2), and each busy queue must
       be granted within 64 grants. Revision D checked ceil(n / 7) + 1
       passes of 64 for n queues on the port (192 and 256 grants).
     - seed 6
   * - ``stalled_port_rates``
     - slice 2's queues bound in blocks of eight, all ports ready, then ports
       2, 5, 7, 0, 3, 6 and 1 stall 30 cycles apart, two to seven of them.
       Over 420 cycles after each, the stalled ports must take nothing, hold
       at most 7 each and 19 together, the served ports must receive what
       the rate table states for that sum, and every served port at least
       59. The table states a rate for each served port only from 14 held
       descriptors up, so the last check goes beyond it where the stalled
       ports hold less.
     - seed 6

On the RTL of release 1.6, ``three_ready_ports`` saw ports 0, 2 and 4 take
1,501, 66 and 1,433 descriptors and queue 65 wait 967 grants.
``slow_port_turns`` gave 1,501 descriptors in 1,512 cycles with three busy
ports, and a busy queue waited 405 grants. In ``stalled_port_rates`` the two
stalled ports held 7 and 1, and the six served ports took 416 descriptors in
420 cycles, port 6 only 38. On revision D, run alone at seed 6, the figures
were these:

.. code-block:: text

   three ready ports: ports 0, 2 and 4 took 1031 985 984 descriptors of slice 1 in 3000 cycles, 3000 in all
   three ready ports: longest wait 64 grants of slice 1, queue 64
   slow port turns: 7 busy ports, port 3 took 24 in 1512 cycles, 12 of queue 0 and 12 of queue 32, 0 twice running
   slow port turns: 3 busy ports, port 3 took 24 in 1512 cycles, 12 of queue 0 and 12 of queue 32, 0 twice running
   stalled port rates: two to seven stalled ports held 9, 13, 14, 14, 18 and 18; every served port took 60 in 420 cycles

The fairness paragraph of the Interface specification said before that a
queue held back by a waiting queue of its port waits up to about 128
grants. A first version of ``slow_port_turns`` checked 128 and failed at 5
of 18 seeds, with up to 179 grants on busy ports whose 8 or 9 queues lie
next to each other. The same waits came with the port reserve taken out of
the RTL, so they come from the share of 7, which such a port reaches within
one pass. The paragraph now states the bound in passes, and the check
follows it. At seeds 1 to 18 the longest busy wait was 116 to 179 of 192
grants with seven busy ports and 91 of 256 with three. The bound is derived
by reasoning about the round robin, not proven. Each of the new checks was
seen to fail on a copy of the bench with a fault planted: a queue never
served, a slow queue without credit, a slower slow port, a stalled port that
accepts 2% of the time, a served port that accepts one descriptor in 10
cycles, a doubled served-port count, the share and sum limits one lower, and
the fairness bound forced to 116 (seed 3, 154 grants). In a copy with a
second port as slow as port 3, so that two slow ports held up to 14, port 3
took the same queue twice running 12 times in 24. Release 1.7's Interface
specification therefore stated the turns only while the ports that hold
``cons_ready`` low hold 8 or fewer of the slice's descriptors. Release 1.8
drops that condition and the bound in passes (section Release 1.8 port
rule).

Sign-off's mutant check of the slice in the release build of release 1.7
(``6fe3905``) caught 28 of 30 and 20 of 20. One survivor is the fetch
fields loaded without ``fch_valid``, as before. The other inverted
``!returned`` in port 2's room check under the port reserve, so that port 2
took a second descriptor in consecutive cycles. Every stall test had
stalled port 2 first, with its full share, never as a port that may hold
one. ``full_receive_buffer`` now turns its stall order by two places from
slice to slice, so that every port is one of the six that hold one in
three slices. A bench on a copy of the RTL with that mutation failed the run
of seed 6 (``stalled port 2 shows 2 descriptors of slice 1 in flight over
its queues, expected 1``, and the same in slices 2 and 3) and passed on the
RTL, and CI's mutant check of the slice at ``49e122a`` caught 29 of 30. The
top and ``dqe_top_eco2`` caught 30 of 30 and 20 of 20 in both, with
coverage of 99.64% and 99.53% at the slice and 99.79% and 99.70% at the
top.

Release 1.8 port rule
---------------------

Three tests carry the inputs of the issue raised against release 1.7's port
reserve (Design review, section Release 1.8 port rule). Sign-off allows
twelve runs, so each joins an existing run. In all three the host answers
every read 3 cycles after its AR, and each port's lane keeps the credit of
its queues at 200 or more, so no queue runs out of credit or staged blocks.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - test
     - covers
     - run
   * - ``stalled_port_holdings``
     - slice 0, local queue i on port i mod 8 with 250 blocks. After 600
       cycles the stalled ports hold ``cons_ready`` low and their first
       queues get exactly the credit that they are to hold. Ten rows from
       7 and 1 to 7 and 7 held, two to seven stalled ports. Over 2,100
       cycles the served ports must take 2,100 (within 2), or 300 each
       (within 1) beside 7 and 7, and each stalled port must hold exactly
       its credit.
     - latency run
   * - ``slow_ports_turns``
     - slice 0, queues 0 and 32 on port 0, 16 and 48 on port 1, both
       ready one cycle in 63 at phases 0 and 31, the other 60 queues in
       blocks of ten on ports 2 to 7, then in turn, and once more in slice 1
       with local queues 26 and 58 on port 0. Over 3,024 cycles no
       slow port may take one queue twice running, and each must accept 47
       or more. The slice's total is noted only, since the rule states no
       rate beside two slow ports that hold up to 7 each.
     - seed 11
   * - ``slow_port_neighbours``
     - slice 0, queues 0 and 32 on a port ready one cycle in 63, the other
       62 in blocks of neighbours over seven, five and three ready ports,
       and the slow port at port 7 once. Over 6,048 cycles every queue of
       the ready ports must be granted within 64 of the slice's
       descriptors, the slice must deliver 6,046 or more, and the slow port
       must serve its queues in turn and accept 95 or more.
     - seed 10

``slow_port_turns`` now holds every busy queue to 64 grants, and
``stalled_port_rates`` follows the rate table of the Interface
specification, section Credits and dequeue. It counts each stalled port that
holds none as one, checks one descriptor a cycle while the stalled ports'
part of the fill exceeds their number by at most 6, and at least one a round
trip for every served port otherwise, and when that part is full it checks,
in a second window of 420 cycles, that no served port takes more than one a
round trip. Its rings are 160 blocks, so that no queue runs dry in that
window. Each new check was seen to fail on a copy with a fault planted: one
more credit on a stalled port, served ports that accept one descriptor in 9
cycles (233 against 300), a slow port ready one cycle in 70 (43 against
48), the fill limit one higher (at most 16 held, 17 seen) and the fill rule
switched off (61 to 76 taken in a window where 59 was the most).

.. list-table:: The port-rule tests on the RTL of release 1.7 and of release 1.8, simulator that sign-off uses
   :header-rows: 1

   * - test
     - release 1.7
     - release 1.8
   * - ``stalled_port_holdings``
     - fails: 1,837, 1,837, 1,575, 1,313, 1,401 and 526 of 2,100 in the
       first six rows
     - passes: 2,100 of 2,100 in rows 1 to 9, 300 on each served port in
       row 10
   * - ``slow_ports_turns``
     - fails: one queue twice running 6 and 32 times in 48
     - passes: no repeat, 48 accepts on each slow port, 3,023 and 2,640
       descriptors in 3,024 cycles
   * - ``slow_port_neighbours``
     - fails: longest waits 115, 191, 187 and 115 grants
     - passes: 6,048 in 6,048 cycles, longest wait 63 in all four cases
   * - ``slow_port_turns``
     - fails: longest waits 116 and 91 grants
     - passes: longest wait 64 and 64, 1,510 in 1,512 cycles
   * - ``stalled_port_rates``
     - passes
     - passes, the stalled ports' part of the fill 11, 15, 16, 17, 18 and
       19 for two to seven stalled ports, 60 a served port in 420 cycles
   * - ``three_ready_ports``
     - passes
     - passes: 1,031, 985 and 984 of 3,000, longest wait 64

The slice's unit bench passes its three tests on release 1.8, with the
longest wait of a queue that is ready in every cycle at 64 grants. Sign-off's
function checks of the slice (lock, design, bench, coverage, mutants) passed
on the RTL of release 1.8 with release 1.7's bench, in a run of the build
folder of the layout trial; the mutant check caught 29 of 30 and 19 of 20.
Its survivors were the fetch fields loaded without ``fch_valid``, as before,
and control mutant 107, the constant 0 of the read slot after a disabling
CONTROL write in the context pipeline inverted. Read in the RTL, that read
slot only chooses the slot of a fetch decided in the same cycle, and a
disabling write leaves the queue disabled, so no fetch is decided and the
mutant is equivalent to the design; no test can tell it apart.

In CI's run of sign-off's function checks on ``4e1beac`` the mutant checks of
the top and of ``dqe_top_eco2``, whose draws hold the four slices as separate
instances, passed with three survivors in the new arbiter: ``~room``
inverted in the urgency of slice 0's queue 34 (a slow port's waiting queue
set without room then waits for the pointer), port 0 of slice 1 always
judged to hold none (mutant 100), and queue 58 of slice 1 always taken to
lie after its port's last grant (mutant 105). ``slow_ports_turns`` now has a
third case in slice 1 with local queues 26 and 58 on slow port 0. On copies
of the RTL with mutant 100 or 105 applied in slice 1 alone it fails, queue
58 taken twice running 2 and 1 times in 48, and on the design it passes at
seeds 3, 7 and 11, and CI's run on ``f9609c2`` caught 29 of 30 and 20 of 20
at the top and at ``dqe_top_eco2``. The first survivor has no test yet: it only delays a slow
port's refill until the pointer comes, and a check of what a slow port holds
through STATUS reads did not get samples between its accepts. The whole bench of release 1.8 took
143 s on a loaded machine against 69 s before.

Revision E rewrites the arbiter so that it grants the same queue in every
cycle with fewer cells (Design specification, section Credit arbiter). The
twelve runs of the bench and the slice's unit bench write the same logs on
it as on the first arbiter of release 1.8, line for line apart from the
simulator's wall times, so every figure in the table above holds for
revision E. In the release build of release 1.8 sign-off's mutant check of
the slice caught 29 of 30 and 20 of 20, with the fetch fields loaded
without ``fch_valid`` as its survivor, as before. CI's run of the function
checks on ``fa68575`` caught 29 of 30 and 20 of 20 at the slice, the top and
``dqe_top_eco2``; the survivor at the top levels is the urgency of slice 0's
queue 34 with ``~room`` inverted, described above.

No proof covers the fairness bound of 64 grants beside slow ports or the
turns of slow ports. Both rest on the tests above and on reasoning about the
claims and waiting queues (Design specification, section Credit arbiter).
With two slow ports that hold up to 7 each, the six busy ports took 2,640
descriptors in 3,024 cycles with their queues bound in turn, against 2,683
on release 1.7. The rule states no rate for slow ports. Counted as stalled
ports with full shares, the table's lower bound for six served ports is
2,592 descriptors in 3,024 cycles.

Mutant check
------------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, at each level, and counts a mutant as caught when a run fails or hangs.
The slice's draw is made in ``dqe_slice``, which all four slices of the top
instantiate, so a slice mutant sits in every slice. A top mutant sits in one
instance, which is why the directed tests cover every slice, every port and
every queue. The check was run with the same draw five times: before the
directed tests were added, after them, after the fetch order and freed order
phases were added, after the workload test took the host's latency range
as plusargs, which changes none of the twelve runs, and after the fetch turn
change with ``fetch_wait``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first
     - second
     - third
     - fourth
     - needed
   * - ``dqe_top``
     - all
     - 23 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 26
   * - ``dqe_top``
     - control
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 14
   * - ``dqe_slice``
     - all
     - 24 of 30
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - ``dqe_slice``
     - control
     - 18 of 20
     - 19 of 20
     - 20 of 20
     - 20 of 20
     - 14

The first two checks were run with ``signoff run signoff/dqe_top.toml -j 6
--only mutants``, which took 16 minutes, and the same with
``signoff/dqe_slice.toml``, which took 9 minutes. Before the order phases,
``signoff run signoff/dqe_slice.toml --only mutants -j 2`` gave the second
check's figures again, with the same four survivors, in 19 minutes. The third
check was ``signoff run signoff/dqe_slice.toml --only mutants -j 2``, which
took 14 minutes, and the same with ``signoff/dqe_top.toml``, which took 36
minutes. The fourth check was ``signoff run signoff/dqe_slice.toml --only
lock,design,bench,mutants -j 2``, whose mutant check took 25 minutes, and the
same with ``signoff/dqe_top.toml``, whose mutant check took 38
minutes. Top mutant 8 and slice mutants 3 and 11 are the survivors left. Line
and branch coverage (``signoff run CONFIG --only coverage -j 2``) is still
99.8 % and 99.7 % on the top and 99.6 % and 99.5 % on the slice.

The fourth check was ``signoff run signoff/dqe_slice.toml --only
lock,design,bench,coverage,mutants -j 2``, whose mutant check took 18
minutes, and the same with ``signoff/dqe_top.toml``, 38 minutes. It left the
same three survivors, and coverage stayed at 99.8 % and 99.7 % on the top and
99.6 % and 99.5 % on the slice. A first run of the slice, before
``fetch_wait`` held a read, caught 27 of 30. Slice mutant 29 clears
fetch-outstanding of one queue at any event of that queue that decides
nothing, and the bench had caught it only through a fetch issue that found no
credit, which the change removed. The held read with two STATUS reads catches
it again.

.. list-table:: Survivors of the first and second checks
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - change
     - outcome
   * - top 12
     - the round-robin of port 2 over the slices grants two slices when slice
       0 and another offer in the first arbitration after core reset
     - caught by slice_collision
   * - top 14
     - slice 3's receive buffer releases a descriptor toward port 4 while
       port 4's output register is full and not accepted
     - caught by all_queues (random ready)
   * - top 16
     - an error on beat 0 alone is forgotten for one queue of slice 2
     - caught by all_queues (beat-0 errors)
   * - top 24
     - an entry of the in-flight list of port 6 in slice 3 is written at the
       wrong grant position
     - caught by all_queues (in-flight counts)
   * - top 27
     - a refused COUNTS write clears CREDIT_OVERFLOW in slice 2
     - caught by all_queues (refused COUNTS)
   * - top 28
     - queue 29 of slice 1 stays the waiting queue of its port after its grant
     - caught by all_queues (slow ports)
   * - top 8
     - the write port of tag table 0 is clocked on the falling edge
     - not visible, see below
   * - slice 2, control 91
     - IN_FLIGHT of port 5, and of port 7, counts an entry wrongly
     - caught by all_queues (in-flight counts)
   * - slice 12
     - queue 4 becomes its port's waiting queue only when it has room
     - caught by all_queues (slow ports, queue 4 served last)
   * - slice 16
     - port 4 is left with 3 of its 7 credits
     - caught by slice_collision and all_queues (in-flight counts)
   * - slice 3, slice 11
     - ``fch_queue``, ``fch_slot`` and ``fch_addr`` also load in cycles
       without ``fch_valid``
     - not visible, see below
   * - slice 23
     - the picker of slot-freed events may take queue 8g+4 again before its
       turn
     - caught by event_burst (freed order)
   * - slice control 100
     - a new fetch decision goes out while other queues of the slice wait for
       a fetch credit
     - caught by pending_disable (fetch order)

.. list-table:: Survivors of the fourth check
   :header-rows: 1
   :widths: 12 44 44

   * - mutant
     - change
     - why no port shows it
   * - top 8
     - the write port of tag table 0 is clocked on the falling edge of
       core_clk
     - the entry is written with the same value half a cycle earlier, and no
       read falls between the two edges
   * - slice 3
     - ``fch_queue`` and ``fch_slot`` also load in cycles without a fetch
       request
     - the top takes them only with ``fch_valid``, and the interface makes no
       rule for them between requests
   * - slice 11
     - ``fch_addr`` loads in every cycle instead of with every context event
     - as for slice 3, and ``fch_addr`` already changes without
       ``fch_valid`` in the design

Top mutant 8 moves the write of ``u_axi_read_manager.u_tag_table0`` to the
falling edge of core_clk. The write enable, address and data come from
flip-flops of the fetch arbiter and the read manager, which change only at
rising edges, so the entry is written with the same value half a cycle
earlier. The table is read only at rising edges. An entry is read three
cycles after its write at the earliest, because the AR leaves in the cycle
after the write, the host can answer no earlier than the cycle after the AR
handshake, and the beat is registered before the table is read. A read at the
rising edge that ends the cycle of a write to the same entry returns an
unknown value in the register file model with either clock, and only a stale
beat, whose entry is not used, can make one. A simulation without delays
therefore cannot tell the mutant from the design at any port. It would only
show in gate-level timing.

The shortest response was tried all the same. The workload test takes the
host's latency range from ``+latency_min`` and ``+latency_max``, and with
both at 0 the host answers each read in the cycle after its AR handshake. A
copy of the RTL with the mutant written in by hand passed the twelve runs and
three workload runs at a latency of 0 to 2 cycles. A monitor added to a copy
of the bench for this trial alone measured the shortest time from a write of
a tag table 0 entry to a read of it: 7 cycles in the twelve runs and 3 cycles
in the short-latency runs, the least that the interface allows.

Slice mutants 3 and 11 change ``fch_queue``, ``fch_slot`` and ``fch_addr``
only in cycles in which ``fch_valid`` is low. Each entry of the top's fetch
buffer is clocked through a gate enabled by ``fch_valid`` and the entry's
turn, so nothing changes at the ports of ``dqe_top``. The Interface
specification describes these fields only as parts of a fetch request, which
``fch_valid`` marks, and makes no rule for them between requests, so a bench
of the slice alone, kept within its rules, could not fail the mutants either. The design itself loads ``fch_addr`` with every context event,
because the send decision comes too late for its clock gate. In the trial
above, ``fch_addr`` of slice 0 changed without ``fch_valid`` in 1,568 cycles
of the workload run, and in 2,794 with mutant 11. ``fch_queue`` and
``fch_slot`` never changed without ``fch_valid`` in any run of the design,
and changed 3,929 times in the workload run with mutant 3. Only a rule that
they hold between requests, which the interface does not make and the top
does not need, would let a bench of the slice catch mutant 3. Both mutants,
each written in by hand, passed the same fifteen runs as top mutant 8.

Slice mutant 23 and control mutant 100 change only the order of reads on AR.
Under both, every event and every fetch was still served in every run of the
second check, and the throughput and latency figures stayed within their
limits. The Interface specification then left this order free. It now states
the order that the slice keeps (section Fetch and response), and the fetch
order and freed order phases check it. In the bench, in both simulators, with
each mutant built alone into all four slices, mutant 100 fails the fetch order
rounds in which B's block leads AR by one or two cycles, eight of twelve, and
mutant 23 fails the freed order round in which the block leads by one cycle,
one in each slice.

Register file clock gating
--------------------------

The gating of the register files' clocks in revision B is checked by
``tb/dqe_tb_rf_activity.sv``, a checker bound into both register file
wrappers beside the locked testbench. It fails a run when a port clock rises
in a cycle other than one whose enable is set, or more than once in one,
and when ``read_data`` changes while the read port is idle. At the end of
the run it prints each macro's reads, writes and cycles, from which
``scripts/rf_power.py`` gives the expected power. It is not part of
sign-off's bench, whose gate-level runs have no wrappers to bind it to.
``make rf-activity`` runs it on the workload. In the release build of
release 1.4 gating held on all 42 register files, and the held-open read
gate, then the only broken case, failed at its first idle cycle.

``make rf-activity-bad`` runs the workload on one broken copy of the RTL, in
which the 64x64 wrappers and their macro model carry three faults, each
armed by its own plusarg (``+rf_fault=NAME``). A case passes only when its
run stops on its own assertion and reports no other error of the checker,
the simulator or the bench, and the target fails on any case that does not.

.. list-table:: Broken cases of the gating checker, ``make rf-activity-bad`` at commit f7a1ba4
   :header-rows: 1

   * - case
     - fault
     - message, with the log's time stamp
   * - ``read_gate``
     - read gate's enable held high
     - ``[1000] ... 1 rclk edges in a cycle with read_enable 0``
   * - ``write_gate``
     - write gate's enable held high
     - ``[1000] ... 1 wclk edges in a cycle with write_enable 0``
   * - ``read_data``
     - the macro's read data follows each write
     - ``[143000] ... read_data changed from 0000000000000000 to 06d5000000000000 with the read port idle``

Each case failed in ``u_slice0.u_context_address``, and the target took
6 minutes, nearly all of it the build. Run without a fault
(``+rf_fault=none``), the broken build passes the workload, and the case's
rule rejects that run.

In the layout the clock report (``make clock-report``) faults every register
file clock pin that no clock gate drives, directly or through buffers. Its
broken case (``make clock-report-bad``) moves the buffer of the slice's first
register file read pin from its gate onto the leaf net that clocks the gate,
after the parasitics are read, and the slice at SS must then fail on that
fault alone. At commit 3530da7 it did::

   clock: no clock gate drives u_context_address.u_macro/rclk
   clock dqe_slice SS: largest skew 24.8 ps against 30.0 ps, largest slew 44.6 ps against 60.0 ps; 2 s: FAIL, 1 faults

In the release build of release 1.4 sign-off caught 29 of 30 mutants and 20
of 20 in control logic at the slice, and 30 of 30 and 20 of 20 at the top.
The slice's survivor loads ``fch_queue`` without a fetch request, the class
of slice mutant 3 above.

Not covered
-----------

These points are not exercised: a local queue number at or above
``QUEUES_PER_SLICE`` (none exists while it is 64), the 32-bit counters and the
16-bit DROPPED_DOORBELLS at their maximum, an error response for a queue that
is disabled while its read is out, reserved bits in CONTROL, DOORBELL and
COUNTS writes, and the window words of a slot whose block ended with an error.
COUNTS of a queue that stopped on an error is not compared, because the
specification does not say whether the errored block stays counted as fetched.
The order of reads within a slice is checked only in the fetch order, freed
order and fetch wait rounds, and the bound on the wait of a fetch only with
seven busy queues, far below its total of 69 reads. IN_FLIGHT is compared at
the counts that the in-flight rounds reach (0 to 4 for the queue that is
read), not at every count from 0 to 7.
