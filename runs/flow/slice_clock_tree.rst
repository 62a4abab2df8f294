Clock tree of the slice: gated branches
========================================

The clock check of the closure build (``make clock-report``, one corner a
session, insertion delay midway between early and late at each flip-flop)
read the slice over the tree's 30 ps:

.. code-block:: text

   dqe_slice SS core_clk flip-flops: 3356 clock pins, insertion delay 213.5 to 245.5 ps, mean 225.7 ps, skew 31.9 ps
   clock: core_clk skew 31.9 ps among flip-flops, over the limit of 30.0 ps
   dqe_slice FF core_clk flip-flops: 3356 clock pins, insertion delay 116.2 to 142.1 ps, mean 124.0 ps, skew 25.9 ps

Cause
-----

A script of the same loading as the check (not committed) grouped the
flip-flops by the clock gate above them. Every clock gate of the slice is
clocked by a buffer one level above the leaves, so its flip-flops sit one
cell deeper than the free ones (six cells against five), and the tree
builder balanced the two kinds only coarsely:

.. list-table:: Insertion delay at SS by branch, closure build (ps)
   :header-rows: 1

   * - branch
     - flip-flops
     - earliest
     - latest
     - mean
   * - free
     - 2,749
     - 213.5
     - 241.7
     - 224.0
   * - fetch address gate
     - 58
     - 223.1
     - 224.9
     - 224.0
   * - descriptor gate
     - 128
     - 228.3
     - 232.4
     - 229.6
   * - context write gate
     - 111
     - 229.5
     - 238.0
     - 234.0
   * - context older gate
     - 111
     - 230.2
     - 242.4
     - 235.1
   * - context link gate
     - 58
     - 233.8
     - 237.4
     - 235.1
   * - register read data gate
     - 64
     - 234.1
     - 240.2
     - 237.0
   * - register hold gate (``access_wdata``)
     - 77
     - 237.0
     - 245.5
     - 241.3

The latest flip-flops were the register port's write data behind the hold
gate (245.5 ps), the earliest the credit arbiter's behind one leaf buffer
(213.5 ps).

Fix
---

The repair rounds on the routed slice (``flow/eco.tcl``, stage
``5_3_eco``) now trim the slice's tree in their first two rounds, as they
trim the top's band trees. The settings are in
``flow/dqe_slice/settings.tcl``. Arrivals are read late at SS and early at
FF in the rounds' session with both corners loaded.

* A clock gate whose flip-flops arrive on average more than
  ``clock_gate_lift`` (8 ps) after the mean of all flip-flops is moved onto
  the net that feeds the buffer which clocks it, behind a buffer of its own.
  Of the buffer sizes, the one that brings its flip-flops nearest the mean
  at both corners within the tree's slew limit is kept. Moved alone, without
  a buffer, a gate came 27 to 40 ps early, so the buffer is needed.
* Then each leaf whose flip-flops lie more than ``clock_skew_aim`` (26 ps)
  before the latest flip-flop is resized, or padded at its input, towards
  that floor, within the tree's slew limit, by the same trial of sizes and
  pads as the top's branches.
* The slice has up to eight repair rounds instead of three, and the routes
  of the last round are checked once more. With three, the third round's
  routing left a scan input path at -62.0 ps (``scan_in[6]`` to
  ``request_wdata[59]``, a hold buffer of the second round driving 19 fF)
  that no round repaired. With four, the clean ``make signoff`` of
  ``f0dd73d`` failed sign-off's electrical check on one pin that the fourth
  round's routes had left unchecked (``hold10289/A``, 338 ps at SS against
  320 ps). With five, the check after the fifth round still found one net
  too slow (``load_slew11166/A``, 351 ps in the flow's extraction against
  its 272 ps target, 131.5 um of wire between two cells 22 um apart near the
  pin rows). With up to eight, the slice met setup, hold, slew and load after
  six rounds. Should the last round's routes still miss slew, the driver of
  each slow net takes a faster flavour of the same cell, which keeps its
  footprint and wires; on the five-round layout this brought the slow pin
  from 351 ps to 293 ps only, so the stage then fails rather than hand a
  miss to sign-off.

The first round moved five gates:

.. code-block:: text

   clock: u_context_pipeline.u_link_gate.u_icg moved from clknet_leaf_2_core_clk onto clknet_2_1__f_core_clk behind BUFx10_ASAP7_75t_R, from +9.1 and +6.4 ps to -0.7 and +0.7 ps
   clock: u_context_pipeline.u_older_gate.u_icg moved from clknet_leaf_3_core_clk onto clknet_2_1__f_core_clk behind BUFx12f_ASAP7_75t_R, from +9.6 and +3.7 ps to +0.8 and -0.8 ps
   clock: u_context_pipeline.u_write_gate.u_icg moved from clknet_leaf_1_core_clk onto clknet_2_0__f_core_clk behind BUFx6f_ASAP7_75t_R, from +9.3 and +6.8 ps to -1.4 and +2.4 ps
   clock: u_slice_registers.u_hold_gate.u_icg moved from clknet_leaf_4_core_clk onto clknet_2_1__f_core_clk behind BUFx12f_ASAP7_75t_R, from +18.1 and +13.1 ps to +3.9 and +5.5 ps
   clock: u_slice_registers.u_rdata_gate.u_icg moved from clknet_leaf_4_core_clk onto clknet_2_1__f_core_clk behind BUFx12f_ASAP7_75t_R, from +12.0 and +9.7 ps to +4.6 and +5.3 ps

The two rounds then resized or padded 36 leaves. The routed layout keeps
5 lift buffers (``clock_lift*``) and 28 trim pads (``clock_trim*``).

Results
-------

Built in a scratch checkout from the detailed route of the slice of
``5ec14a4``'s build, with the rounds and the final stage of ``ab3406a`` at
four threads; clock check run on its final layout as ``make clock-report``
runs it, and sign-off's electrical and slack checks alone
(``signoff run signoff/dqe_slice.toml --only electrical,slack,clocks``)
passed on it:

.. list-table::
   :header-rows: 1

   * - figure
     - closure build
     - with the trims
   * - skew among flip-flops, SS
     - 31.9 ps
     - 27.6 ps
   * - skew among flip-flops, FF
     - 25.9 ps
     - 23.3 ps
   * - insertion delay, SS, mean
     - 225.7 ps
     - 236.1 ps
   * - flow setup WNS, SS
     - +14.2 ps (flat)
     - +10.6 ps (slice alone)
   * - flow hold WNS, FF
     - +12.5 ps
     - +12.5 ps
   * - worst clock pin slew, TT (flow)
     -
     - 52.9 ps
   * - routing violations
     - 0
     - 0

.. code-block:: text

   dqe_slice SS core_clk flip-flops: 3356 clock pins, insertion delay 223.2 to 250.8 ps, mean 236.1 ps, skew 27.6 ps
   clock dqe_slice SS: largest skew 27.6 ps against 30.0 ps; 2 s: pass
   dqe_slice FF core_clk flip-flops: 3356 clock pins, insertion delay 119.4 to 142.7 ps, mean 130.1 ps, skew 23.3 ps
   clock dqe_slice FF: largest skew 23.3 ps against 30.0 ps; 2 s: pass

The padding raised the mean insertion delay by about 10 ps. The top
balances its tree to the mean that the slice's views give, so the slices'
registers stay level with the top's in the flat clock check. The figures
of the release build are in run record Release sign-off runs.

What failed on the way
----------------------

* Trims towards a floor alone: the fast corner's early arrivals all lay
  above their floor, and the offsets were signed, so every trial scored
  worse and one leaf was resized in two rounds (skew 32.9 ps). The offsets
  now count only how far a group lies outside the window.
* A gate moved up without a buffer: 27 to 40 ps early at SS.
* Three rounds: the scan input path above.

Not checked: the trims rely on the estimate of the changed nets until they
are routed again, so a round's trial can land a few picoseconds off; the
window's aim of 26 ps leaves that margin under the 30 ps.
