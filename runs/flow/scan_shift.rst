Scan shift simulation of the routed netlists
============================================

``make scan-shift`` simulates the routed netlists of both levels in shift
mode and checks every chain at its ports. The slice is simulated alone from
``build/flow/dqe_slice/final.v``. The top is simulated from
``build/flow/dqe_top/final.v`` with the slice's routed netlist in each of its
four slice instances. Both levels passed on the final build:

.. code-block:: text

   scan-shift: dqe_slice: PASS, 8 of 8 chains shift (7 x 420, 1 x 416), 3356 flops, 676 cycles, 1 s
   scan-shift: dqe_top: PASS, 43 of 43 chains shift (1 x 1540, 6 x 1538, 1 x 1534, 2 x 576, 28 x 420, 4 x 416, 1 x 155), 27033 flops, 1796 cycles, 3 s

The whole target took 11 to 15 s of wall time on three cores, of which about
7 s is the reading of the Liberty files. The top's simulation used 0.4 GB.

Bench
-----

The cell models are the functions of the TT Liberty files of the RVT, LVT
and SLVT cells, written as Verilog by Yosys (``read_liberty``). Yosys writes
no clock gates, so each ICG cell in the netlists (twelve masters from ICGx4
to ICGx8DC) is a wrapper around the project's ``ICGx1_ASAP7_75t_R`` model,
and the script first checks that the cell's pins and state table are those
of ICGx1. Tap cells have no Liberty entry and are empty modules. The
register files take their models from ``rtl/models``. A master used in
either netlist that has no model stops the run.

The simulation runs in four states without timing, so every flop starts
unknown. ``scan_en`` is high from the start and the resets are held
inactive, although every reset of the design is synchronous and a scan flop
in shift ignores it. The three clocks run together at 10 ns, and the other
inputs are held low. Each ``scan_in`` bit gets its own pseudo-random
sequence, as long as the longest chain plus 256 cycles, and ``scan_out`` is
sampled before each rising edge.

A chain passes when its ``scan_out`` bit equals its ``scan_in`` bit
delayed by exactly the chain's length, at every cycle after the fill.
Every SDFH flop drives only QN, so the bit is inverted when the length is
odd. Of all the chains, only chain 42 (155 flops) is inverted at its port.
A chain that misses is then searched for the delay and polarity that fit
it, and the result is reported as a measured length or as an output that
stays unknown or constant.

The expected lengths come from the stitching reports
(``build/flow/LEVEL/scan_chains.txt``). Chain ``c`` of slice instance
``u_slice<s>`` appears at top bit ``8s + c`` (Interface specification,
section Scan chains). Before it simulates, the bench stops if a
``scan_out`` bit has no chain, or if the scan flops of the netlist and the
flops on the report differ by count or by name.

.. list-table:: Chains checked
   :header-rows: 1

   * - level
     - scan bits
     - clock
     - flops a chain
   * - dqe_slice
     - 6:0
     - core_clk
     - 420
   * - dqe_slice
     - 7
     - core_clk
     - 416
   * - dqe_top
     - 31:0 (the slices' chains)
     - core_clk
     - 420, or 416 at bits 7, 15, 23 and 31
   * - dqe_top
     - 32, 33, 35 to 38
     - core_clk
     - 1538
   * - dqe_top
     - 34
     - core_clk
     - 1540
   * - dqe_top
     - 39
     - core_clk
     - 1534
   * - dqe_top
     - 41:40
     - ft_clk
     - 576
   * - dqe_top
     - 42
     - reg_clk
     - 155

The four-state simulator was used, and no simulator had to stand in for it.
As a one-off cross-check, the same benches were also built in Verilator
(random start state, ``+verilator+rand+reset+2``). Both levels passed, and
once the chains were flushed the Verilator dumps matched the four-state
dumps bit for bit. The Verilator build of the top took 222 s and 2.2 GB.
That run is not part of the target.

Check seen failing
------------------

``make scan-shift-bad`` uses ``tests/cases/scan/break_chains.py`` to copy
the routed slice with two faults. In chain 3 the middle flop is bypassed,
because the next flop takes its scan input from the middle flop's scan
input. In chain 6 the middle flop's scan input is tied low. The same
check, run on the broken copy, reported both faults:

.. code-block:: text

   break_chains: chain 3 of 420 flops skips u_credit_arbiter.g_queue[39].g_present.u_queue.port[0]$_SDFFE_PP0P_
   break_chains: chain 6 of 420 flops is cut at u_dequeue_output.out_desc[36]$_DFF_P_
   scan-shift: dqe_slice: chain 3 (dqe_slice, core_clk) expected 420 flops, true at scan_out, measured 419 flops, inverted at scan_out
   scan-shift: dqe_slice: chain 6 (dqe_slice, core_clk) expected 420 flops, true at scan_out, stays at 0
   scan-shift: dqe_slice: FAIL, 6 of 8 chains shift (5 x 420, 1 x 416), 3356 flops, 676 cycles, 0 s

The target also gives the bench a copy of the slice's chain report without
chain 5. The bench stops with ``scan_out bits [5] have no chain``. The
target passes only when all three messages appear.

Not checked
-----------

The run has no delays. Shift timing and hold along the chains are left to
static timing with the shift constraints. Capture cycles (``scan_en`` low
between shifts) are not simulated. The top's faults are caught by the same code as the slice's,
but only the slice was broken on purpose.
