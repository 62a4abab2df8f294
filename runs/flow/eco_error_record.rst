ECO of the error record
=======================

Release 1.3 changes the error record of the global registers on the routed
top of release 1.2, which stays as it was. A write to LAST_ERROR_ADDR or
LAST_ERROR_QUEUE now clears the record, an error completion in the cycle of
that write is kept, and ID bits 35:32 read revision 1 (Interface
specification, sections Register map and Where requests meet). The result
is the level ``dqe_top_eco1``, whose database, DEF, GDS and netlist sit
beside the top's in ``build/flow/dqe_top_eco1/``.

Patch
-----

``eco/rtl.patch`` adds the input ``clear_record`` to the global registers,
driven in the decode cycle of a write to index 3 or 4 of region 0. On that
input ``error_seen`` takes the error completion of the same cycle instead of
holding, so the record reads zero unless that completion is an error. The
two fields keep their clock gate and need no change, because they read as
zero while ``error_seen`` is low. The register port takes index 3 and 4 off
the read-only list, so the write is acknowledged without error, and the ID
read gains the revision field. No register is added.

``eco/tests.patch`` holds the testbench, reference model and directed
tests. ``make`` applies both patches, in that order, to a copy of ``rtl/``,
``tb/`` and ``design.json`` under ``build/eco/``.

Cones taken
-----------

The patched copy was synthesized with the top's own script and settings:
34,409 cells against 33,306, since the flat synthesis rebuilds much of the
top's logic in other gates. The equivalence checker then compared the frozen
and the patched netlists register by register, with the slices and register
files as boxes, and named three registers whose next state differs::

    eco_points: 3 registers differ
    eco_points:   u_register_port.u_core.result_error$_DFF_P_/D
    eco_points:   u_register_port.u_core.result_rdata[32]$_DFF_P_/D
    eco_points:   u_register_port.u_core.u_global_registers.error_seen$_DFFE_PP_/D

Their fan-in cones in the patched netlist hold 51 gates (15 INVxp67, 5
NAND2xp5, 3 OAI21xp5, 3 OR3x1 and 25 others) and end on 34 leaves: the 16
address bits, ``write_q``, the state and target registers of the register
port, the reset stage, ``error_seen``, ``last_addr[26]``, the AXI read
manager's ``error_block``, and ``sreg_error`` and ``sreg_rdata[32]`` of each
slice. The same names reach the same registers and block pins in the routed
top.

Stage
-----

``flow/eco_function.tcl`` reads the routed database of the top, creates the
51 gates, connects their leaves to the nets of the same register and block
pins, and moves the three data pins onto the new cones. The old cones then
drive nothing and lose 11 cells, five of them repair buffers of the slices'
long nets::

    eco: 51 cells added, 11 cells removed as dead logic
    eco: removed rebuffer2368 (BUFx4_ASAP7_75t_R)
    eco: removed remap19357 (AO221x1_ASAP7_75t_L)

Repair runs on the new cells at the mean places of their pins, with every
start cell locked and held from sizing and every net outside the cones held.
It added 15 buffers. Each new cell then goes to the nearest stretch of
abutting fillers in its row or one near it, and only the fillers under it
go (200), so no start cell moves. The gaps are filled again under names
of the ECO's own (82 fillers). Only the nets whose pins changed lose their
wires before the incremental global and detailed routes.

Results
-------

From the whole sign-off runs of the release build of release 1.3, a clean
``make signoff`` of ``4061006`` (run record Release sign-off runs, section
Release 1.3). A trial build of the same inputs gave the same final DEF of
the ECO level and the same figures, and the stage's run time is the
trial's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dqe_top``, release 1.2
     - ``dqe_top_eco1``
   * - cells added
     -
     - 66 (51 of the cones, 15 repair buffers)
   * - cells removed
     -
     - 11
   * - cells resized, cells moved
     -
     - 0, 0
   * - nets rerouted
     -
     - 159 (111 whose pins changed, the rest moved by the router)
   * - setup WNS, SS
     - +58.0 ps
     - +50.8 ps, ``u_slice3/sreg_error`` to ``result_rdata[42]``
   * - setup WNS, FF
     - +272.4 ps
     - +271.7 ps
   * - hold WNS, SS
     - +31.1 ps
     - +31.1 ps
   * - hold WNS, FF
     - +12.1 ps
     - +11.4 ps
   * - cell area
     - 8,100.9 um2
     - 8,105.0 um2
   * - wire length
     - 1,143,795 um
     - 1,144,924 um
   * - drop of the top, VDD and VSS
     - 1.346%, 1.334%
     - 1.346%, 1.334%
   * - power in the workload at TT
     - 250.64 mW
     - 250.64 mW
   * - stage run time
     -
     - 1.0 min on four threads

The equivalence checks of sign-off prove the final netlist against the
patched synthesis and against the patched RTL, and the frozen check finds
no change to ports, pins, pin order, outline, placement or clock tree
beyond the 11 removed cells that the configuration lists.

What failed on the way
----------------------

- The first trial stopped in the dead-logic sweep, which reached one net
  twice and read it after destroying it. The sweep now goes by net name.
- A search for free sites within a fixed window found no room for the
  first inverter. Stretches of abutting fillers in every row replaced it.
- Without repair the trial routed clean but missed setup by 519.3 ps at SS
  on 65 endpoints: ``u_slice3/sreg_error`` drove 40.8 fF over the die with
  a slew of 996 ps, since its old repair buffers had gone with the old cone.
- The first repair kept timing but moved one start buffer (``rebuffer3048``)
  and 20 fillers by a site while it legalized its buffers, which the frozen
  check counts. Start cells are now locked while repair runs.
- The whole sign-off run of the trial build used the testbench of release 1.2 and
  failed its bench, gatesim, coverage and mutant checks in ``register_map``
  (ID reads ``0000000110080440`` against ``0000000010080440``) and
  ``resets``, as it should against the patched RTL. The record check had no
  row for the level yet.

Not checked
-----------

- The goals on added, removed and moved cells and rerouted nets were set
  from the cones' 51 gates after the first trials of the stage had shown
  62 added, 11 removed, 1 moved and 158 rerouted, not before any run.
- Setup at SS fell by 7.2 ps on the slices' ``sreg_error`` nets, which the
  new cones load, and hold at FF by 0.7 ps on a crossbar input path that
  the ECO does not touch. Neither was repaired or traced further.
- The new gates keep the sizes and threshold flavours of synthesis, apart
  from what repair changed, and no spare cells were set aside for later
  ECOs.
