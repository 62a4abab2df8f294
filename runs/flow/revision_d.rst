Revision D
==========

The change
----------

Release 1.6 crowded a port to a share of one descriptor while two other
ports each held two or more of the slice's descriptors. Ports whose
consumers were ready hold two or more in their round trip whenever three or
more ports carry traffic, so plain traffic crowded them too (Design review,
section Revision D, case D1). The layout of release 1.6 also missed the
project's clock report, with the skew among core_clk flip-flops at 35.0 ps
at the slice and 52.6, 40.6 and 41.0 ps at the top against 30 ps (case D2).
Revision D is a new layout of both levels from RTL:

- the credit arbiter keeps the last ``PORT_RESERVE`` = 5 entries of the
  receive buffer for ports that hold none of the slice's descriptors, and
  drops the crowding (``dqe_credit_arbiter``, ``dqe_pkg``);
- the ECO stage trims the clock leaves towards the report's window in its
  rounds of repair (``flow/eco.tcl``, the two levels' settings).

A trial of a less cautious form, which registered the total with the grant
of the previous cycle and allowed one more when a credit came back in the
cycle, gave the same longest waits in ``slow_port_turns`` (116 to 154
grants at seeds 1 to 6). Those waits came the same with the reserve taken
out, since they come from the share, so the rule stayed as laid out.

The run of seed 6 first had the three new tests as a thirteenth run.
Sign-off's design check allows twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 74 s
           fail bench/runs: 13 runs (at most 12)

They joined the run of seed 6, and the release build was started again
from an empty folder.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.6
     - release 1.7
   * - ``dqe_slice``
     - 25,349 cells, 3,365 registers
     - 25,597 cells, 3,358 registers (synthesis's count)
   * - ``dqe_top``
     - 42,768 cells, 18,239 registers
     - 42,774 cells, 18,239 registers (synthesis's count)

The top's RTL is unchanged, and so is its netlist's logic.

Clock trims
-----------

The slice's ECO stage met setup, hold, slew and load after 7 rounds with no
leaf outside its 26 ps window (233.3 to 259.3 ps at SS, 121.8 to 147.8 ps at
FF). The top's met them after 4 rounds with 12 leaves outside its 25 ps
window (540.8 to 565.8 ps at SS, 312.2 to 337.2 ps at FF), which the clock
report's 30 ps still holds. On release 1.6's top (a trial build of
``bd6b195`` with the trims) the stage gave 26.9, 19.4 and 24.7 ps at SS, TT
and FF.

.. list-table:: Skew among core_clk flip-flops, the project's clock report
   :header-rows: 1

   * - level
     - release 1.6 (release build)
     - release 1.7
   * - ``dqe_slice``, SS / TT / FF
     - 35.0 / 25.0 / 23.6 ps
     - 26.5 / 24.4 / 23.1 ps
   * - ``dqe_top``, SS / TT / FF
     - 52.6 / 40.6 / 41.0 ps
     - 28.8 / 23.7 / 29.3 ps
   * - ``dqe_top_eco2``, SS / TT / FF
     - 52.6 / 40.6 / 41.0 ps
     - 28.8 / 23.7 / 29.3 ps

The leaves' padding costs the slice setup margin. The flow's final timing at
SS fell from +49.6 to +16.5 ps at the slice, and at the top from +25.1 to
+30.0 ps, hold at FF +14.1 ps at the slice.

Metal revision D1
-----------------

The top's synthesized nets keep their names, since its RTL is unchanged,
but the layout's repair had renamed or restructured three of the nets that
C1's patch table read:

.. list-table::
   :header-rows: 1

   * - use
     - C1 on release 1.6's top
     - D1
   * - slices' term of result bit 33, rewired to the patch
     - ``_24500_`` from ``_48878_``, at ``_48879_/B``
     - ``net21241`` from ``remap22690``, at ``remap22691/B``
   * - index 0
     - ``_21805_`` from ``remap19713``
     - ``_21805_`` from ``remap24261``
   * - registered core reset
     - ``net9259`` (M1 to M4)
     - ``net10697`` (M2 to M4)

The net that ``error_seen``'s next state reads (``net10725``) reaches M7,
which the level holds, so the reset is taken one buffer earlier. The patch
used 10 spares (9 from cluster 6, bit 9's AOI21 and inverter from cluster
5, 5.3 and 5.9 um from ``result_rdata[9]``) and routed 28 nets, and a
sign-off run of ``dqe_top_eco2`` with frozen, equiv and rtl alone passed
them (13 of 13, 6 of 6, 6 of 6). C1's table stays in the tree as
``flow/dqe_top_eco2/patch_c1.tcl`` with ``start_c1.md5``, run by no target.

Release build
-------------

The release build (run record Release sign-off runs, section Release 1.7)
wrote the same final DEFs as the trial build of ``025cd96`` and
``9a00d9f``, whose layout inputs are the release commit's: ``f5a6cdc9...``
for the slice, ``9a9077a9...`` for the top and ``5b32fd20...`` for
``dqe_top_eco2``. Its three whole sign-off runs passed:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dqe_slice``
     - ``dqe_top``
     - ``dqe_top_eco2``
   * - setup at SS, hold at FF
     - +32.4 ps, +14.0 ps
     - +41.2 ps, +12.1 ps
     - +41.2 ps, +12.1 ps
   * - power, Liberty power
     - 40.81 mW, 10.81 mW
     - 194.00 mW, 68.00 mW
     - 194.00 mW, 68.00 mW
   * - drop VDD, VSS
     - 0.33%, 0.33%
     - 1.01%, 0.92%
     - 1.01%, 0.92%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The slice's two survivors are the fetch fields loaded without
``fch_valid``, as before, and port 2's room check under the reserve with
the pending grant miscounted (Verification, section Revision D, and the
commit after the release build that kills it).


What was not checked
--------------------

- The fairness bound in passes of the round robin is derived by reasoning
  and held at 18 seeds of ``slow_port_turns`` (at most 179 of 192 grants);
  it is not proven.
- A slow port beside ports that hold 14 descriptors took one queue twice
  running in a modified bench; the turns are stated only up to 8.
- The per-port floor of ``stalled_port_rates`` (one in 7 cycles for every
  served port) goes beyond the rate table's first two rows and holds with
  eight queues a port in blocks only.
- Of the bound of 19 entries for seven stalled ports, ``stalled_port_rates``
  reached 18 and 19 in its runs; the rule's margin for the grant of the
  previous cycle is argued in the Design specification, not provoked.
