Release sign-off runs
=====================

The release build is ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``
from a clean checkout of ``ab3406a`` with an empty build folder, at the
flow's four threads. It rebuilt both levels from the RTL, ran the whole
sign-off of the slice and then of the top, wrote the hand-off views, ran the
25 own checks and wrote the reports. It ended with exit status 0 after
52 min 55 s:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS and views
     - 15 min
   * - whole sign-off of the slice
     - 9 min
   * - whole sign-off of the top
     - 26 min
   * - hand-off views, own checks, reports
     - 3 min

Since ``ab3406a`` the flow has changed once (``f67499c``, a trim of the top's
tree for a far flip-flop with a slow clock edge). Rerun from the detailed
route of this build, the top's repair rounds and final stage with that
change gave the same final DEF as this build, so the release build stands
for the later commits too (run record Clock pin slew at the slice reset
registers).

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``619c256b7408ab24b161b9f6a592c80e``
   * - ``dqe_top``
     - ``171487d1019b19700cfce84f5e6ff673``

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN dqe_slice (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dqe_top (not signed off): 26 passed; open: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed at both levels in func and shift, at SS, TT and FF, but
power and ir, which stop on the locked register-file power of 0 mW
(``signoff/pending``, rows ``dqe_slice:power``, ``dqe_slice:ir``,
``dqe_top:power``, ``dqe_top:ir``), and the top's levels check, which
follows the slice's open verdict. The power check still writes its instance
tables, and the project's own drop analysis stands in for ir.

.. list-table:: Figures of the whole runs, against the closure build
   :header-rows: 1

   * - figure
     - slice, closure
     - slice, release
     - top, closure
     - top, release
   * - setup WNS at SS
     - +33.9 ps
     - +30.0 ps
     - +40.9 ps
     - +42.2 ps
   * - hold WNS at FF
     - +12.1 ps
     - +12.1 ps
     - +10.3 ps
     - +11.5 ps
   * - clock skew (sign-off)
     -
     - 27.5 ps
     -
     - 27.6 ps
   * - worst clock pin slew at TT
     -
     - 53.8 ps
     - 41.0 ps
     - 38.0 ps
   * - DRC violations on the drawn windows, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - placed cells
     -
     - 31,262
     -
     - 86,174
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.8%, 99.7%
     - 99.8%, 99.7%

Own checks
----------

All 25 own checks passed, each broken case failing as it must
(``build/signoff/scripts.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result on the release build
   * - scan shift
     - slice 8 of 8 chains, top 43 of 43 chains, 27,038 flip-flops
   * - flat timing, routed slice netlist and SPEF in all four places
     - setup +10.6 ps at SS, hold +12.1 ps at FF, both modes
   * - clock skew among flip-flops (limit 30 ps)
     - slice 27.6 ps SS, 23.3 ps FF; top 26.1 ps SS, 28.4 ps FF
   * - clock skew across the slice boundary (limit 150 ps)
     - 24.1 ps SS, 24.8 ps FF
   * - own drop analysis, slice (limit 1.0%)
     - 0.821% VDD, 0.882% VSS
   * - own drop analysis, top (limit 1.5%)
     - 1.331% VDD, 1.357% VSS
   * - both levels added (limit 2.5%)
     - 2.152% VDD, 2.239% VSS
   * - register files in the instance tables (at least 3 mW)
     - least 4.973 mW (slice), 4.977 mW (top)
   * - SLVT share (limit 32%)
     - slice 12.36%, top 11.37% of all cells
   * - excluded cells in every netlist and layout
     - 0
   * - floorplan, feed points, four-state reset, hand-off pins
     - pass

The flat timing's worst setup slack (+10.6 ps at SS) equals the slice's own
in its flow. The slice alone in sign-off reads +30.0 ps on the same layout;
the two analyses differ in extraction and derates, and the difference was
not traced path by path.

The first clean build of this session
-------------------------------------

``make signoff`` from a clean checkout of ``f0dd73d`` (the same flow without
the last round's check of the slice and with four repair rounds) ended with
SIGNOFF FAIL at both levels:

.. code-block:: text

   SIGNOFF FAIL dqe_slice (not signed off): 25 passed; failed: electrical; open: power, ir
           fail slew/func/SS: 1 pins over; worst hold10289/A 0.3382 ns (at most 0.32)
   SIGNOFF FAIL dqe_top (not signed off): 25 passed; failed: clocks, levels; open: power, ir
           fail slew/func/TT: 65.58 ps (at most 60), u_slice_reset0.rst_n_out$_DFF_P_/CLK; 1 of 13614 pins over

Both come from the repair rounds on the routed layouts. The slice's last
round left its routes unchecked (fixed in ``ab3406a``, run record Clock tree
of the slice: gated branches), and the top's trims could only resize a leaf
that reached a far reset register over a long wire (``f67499c``, run record
Clock pin slew at the slice reset registers). The top of that build passed
DRC with the new M8 straps. A second clean run at ``ab3406a`` was stopped
after its build to look at the top, and its build, finished by hand, gave
the same final DEFs as the release build; its slice's whole run gave
SIGNOFF OPEN with 27 passed (record compared against the former figures).

Release bars
------------

Release 1.0 is commit ``ff9d1ce``, which adds the pending list and the
recorded figures of the release build to ``f67499c``. In a checkout of it,
on the release build, each level's release run has its own output folder,
outside the checkout (named here without their parent folder):

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 10 --out release_slice     # 8 min 33 s
   SIGNOFF FAIL dqe_slice (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 10 --out release_top         # 29 min 5 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dqe_slice: release_slice/report.json says FAIL
   SIGNOFF FAIL dqe_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

The release bars let no pending row stand, so the four ``tool:`` rows of
power and ir fail at both levels (those checks stopped on the macro power
of 0 mW set in the locked limits of that time, not on a fault of the
command; section Release 1.1 below has the corrected limits), with the same message as in the whole
runs ("power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
with a power above zero", and ``fakeregfile_128x64`` at the top), and the
top's levels check fails on the slice's release verdict. Every other check
passed at both levels, the record check among them: the release runs'
figures equal those that the whole runs wrote into ``runs/signoff.csv``
(17 items at the slice, 18 at the top).

Release 1.1
-----------

The power and ir checks of release 1.0 stopped because the locked limits
of that time set the register files' ``macro_mw`` to 0 mW, which sign-off
takes only above zero. The fault was in the limits, not in the command.
The corrected limits have no ``[power]`` table, so every register file
counts at its Liberty power, and are otherwise unchanged
(``signoff run --only lock`` passes at both levels). The four ``tool:``
rows left ``signoff/pending``, the own drop analysis left ``make
signoff``, and ``check-ir`` now adds sign-off's drop of both levels.

The release build of 1.1 is ``make signoff SIGNOFF_CORES=10
SIGNOFF_ARGS=--record`` from a clean checkout of ``40ba1ac`` with an empty
build folder, at the flow's four threads. It ended with exit status 0 after
62 min 5 s, and its final DEFs are those of release 1.0
(``619c256b7408ab24b161b9f6a592c80e`` and
``171487d1019b19700cfce84f5e6ff673``).

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS and the slice's views
     - 14 min
   * - whole sign-off of the slice
     - 10 min
   * - whole sign-off of the top
     - 30 min 30 s
   * - the top's views, hand-off folders and their SDC reads
     - 4 min 30 s
   * - own checks and reports
     - 3 min

The top's run took 4 minutes more than in release 1.0. Its power and ir
checks now run, and it shared the machine with a partial sign-off run and a
layout build of the next flow on other cores.

.. code-block:: text

   SIGNOFF PASS dqe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Power and drop of the whole runs (power check at TT in the workload)
   :header-rows: 1

   * - figure
     - ``dqe_slice``
     - ``dqe_top``
   * - power
     - 55.26 mW
     - 256.24 mW, each slice at 55.26 mW and the top's own cells and tag
       tables at 35.20 mW
   * - worst drop, VDD
     - 0.646%, 4.52 mV at ``clkmacro6012`` (48.114, 31.05)
     - 1.022%, 7.16 mV at ``rebuffer62032`` (434.97, 38.61)
   * - worst drop, VSS
     - 0.711%, 4.98 mV at ``clkmacro6020`` (80.514, 37.26)
     - 1.061%, 7.43 mV at ``clkbuf_leaf_12_ft_clk`` (108.378, 108.0)
   * - limit
     - 1.0%
     - 1.5%
   * - feed
     - 26 VDD and 25 VSS pin shapes on M5
     - 672 points a rail (``power.sources``)

Every other figure equals that of release 1.0 (setup +30.0 and +42.2 ps at
SS, hold +12.1 and +11.5 ps at FF, clock skew 27.5 and 27.6 ps, clock pin
slew 53.8 and 38.0 ps at TT, DRC 0 on the drawn windows, LVS clean).

The 22 own checks passed (the four of the own drop analysis are gone and
the hand-off SDC read is new), and each broken case failed as it must
(``build/signoff/scripts.txt``):

.. code-block:: text

   check_ir: VDD: 0.646% + 1.022% = 1.669% (11.68 mV), limit 2.5%: PASS
   check_ir: VSS: 0.711% + 1.061% = 1.772% (12.41 mV), limit 2.5%: PASS
   flat SS func: setup +10.6 ps, hold +29.3 ps, 0 failing endpoints; 231438 cells with 4 slices
   flat FF func: setup +255.0 ps, hold +12.1 ps, 0 failing endpoints; 231438 cells with 4 slices
   clock dqe_slice SS: largest skew 27.6 ps against 30.0 ps
   clock dqe_top FF: largest skew 28.4 ps against 30.0 ps
   scan-shift: dqe_top: PASS, 43 of 43 chains shift, 27038 flops
   handoff sdc: dqe_top build/handoff/dqe_top/dqe_top.func.sdc SS: read with no warning

The own drop analysis of release 1.0 read 0.821% and 0.882% in the slice
and 1.331% and 1.357% in the top on the same layouts. Sign-off reads less
at both levels. Its network of a level is finer (249,000 segments against
77,000 for the slice's VSS, as the tools notes of release 1.0 give), and in
the top it draws each slice's power at one node at the slice's centre,
where the own analysis drew it where the top's vias land on the slice's
pins. The share of each cause was not measured.

Release 1.1 is commit ``dc48a98``, which adds the figures recorded by
these runs to ``40ba1ac`` (``runs/signoff.csv``).

At ``dc48a98``, on the release build, each level's release run has its own
output folder under the checkout's ``build/``:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 10 --out build/release/dqe_slice   # 10 min 13 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dqe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 10 --out build/release/dqe_top       # 37 min 29 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dqe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs pass, with the record check equal to the figures of
``runs/signoff.csv``. The lock check has nothing to compare in a checkout
outside the project's folder and is not applicable there; ``signoff run
--only lock`` passes at both levels in the project's own checkout. The
release runs shared the machine with a CI run and a layout build of the
next flow.

Release 1.2
-----------

Release 1.2 recovers the top's area (run records Repeaters and hold buffers
of the top and Area recovery of the top). Its release build is ``make
signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of
``f3c83e1`` with an empty build folder, at the flow's four threads. It
ended with exit status 0 after 67 min 45 s.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS and the slice's views
     - 13 min 30 s
   * - whole sign-off of the slice
     - 10 min 10 s
   * - whole sign-off of the top
     - 35 min 35 s
   * - the top's views, hand-off folders and their SDC reads
     - 4 min 40 s
   * - own checks and reports
     - 3 min 20 s

A CI run shared the machine during the build and the slice's run.

An earlier clean checkout of ``56a30cb``, which differs from ``f3c83e1``
only in run records and in the floorplan check, built the same layouts
(``make signoff-build``, 19 min), and a build of ``527484a`` before it gave
the same top. Its ``make signoff`` then ended with SIGNOFF PASS at both
levels but exit status 2: the floorplan check of the top stopped where a
scan chain's next flip-flop stood behind a CKINVDCx20 inverter of its
flip-flop's own logic, a cell that the check did not follow, and reported
1,864 faults, while the scan shift simulation shifted every chain. The check
now follows clock-cell inverters (``f3c83e1``), its broken case still
fails, and the release build above is the whole run on that commit.

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``619c256b7408ab24b161b9f6a592c80e``, that of releases 1.0 and 1.1
   * - ``dqe_top``
     - ``86007c2f863f091e5c8efcc283d5b00a``, the same from ``527484a``,
       ``56a30cb`` and ``f3c83e1``

.. code-block:: text

   SIGNOFF PASS dqe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the top's whole runs
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup WNS at SS, hold WNS at FF
     - +42.2 ps, +11.5 ps
     - +58.0 ps, +12.1 ps
   * - clock skew, clock pin slew at TT
     - 27.6 ps, 38.0 ps
     - 24.0 ps, 36.6 ps
   * - placed cells, cell area
     - 86,174, 11,083.3 um2
     - 48,547, 8,100.9 um2
   * - power in the workload at TT
     - 256.24 mW
     - 250.64 mW
   * - worst drop, VDD
     - 1.022% at ``rebuffer62032``
     - 1.346%, 9.42 mV at ``output15906`` (435.591, 38.07)
   * - worst drop, VSS
     - 1.061% at ``clkbuf_leaf_12_ft_clk``
     - 1.334%, 9.34 mV at ``output16265`` (437.805, 153.36)

The slice's figures are those of release 1.1. The 22 own checks passed,
and each broken case failed as it must:

.. code-block:: text

   check_ir: VDD: 0.646% + 1.346% = 1.992% (13.94 mV), limit 2.5%: PASS
   check_ir: VSS: 0.711% + 1.334% = 2.045% (14.32 mV), limit 2.5%: PASS
   flat SS func: setup +10.6 ps, hold +29.3 ps, 0 failing endpoints; 193811 cells with 4 slices
   flat FF func: setup +265.0 ps, hold +12.5 ps, 0 failing endpoints; 193811 cells with 4 slices
   clock dqe_top SS: largest skew 23.9 ps against 30.0 ps
   clock dqe_top FF: largest skew 22.9 ps against 30.0 ps
   scan-shift: dqe_top: PASS, 43 of 43 chains shift, 27038 flops

Release 1.2 is commit ``6f8f67e``, which adds the figures recorded by
these runs to ``f3c83e1`` (``runs/signoff.csv``).

At ``6f8f67e``, on the release build, each level's release run has its own
output folder under the checkout's ``build/``:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 12 --out build/release/dqe_slice   # 9 min 53 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dqe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 12 --out build/release/dqe_top       # 31 min 53 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dqe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs pass, with the record check equal to the figures of
``runs/signoff.csv``. A CI run shared the machine during the top's run.


Release 1.3
-----------

Release 1.3 delivers the top with the error record change, made as an ECO on
the routed top of release 1.2 (run record ECO of the error record). Its
release build is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` from
a clean checkout of ``4061006`` with an empty build folder, at the flow's
four threads. It builds the slice, the top and the ECO level
``dqe_top_eco1`` and signs off all three. It ended with exit status 0 after
113 min 4 s.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis of both levels and of the patched top, slice and top to GDS and the slice's views, the ECO stage and its GDS
     - 22 min 44 s
   * - whole sign-off of the slice
     - 10 min 19 s
   * - whole sign-off of the top
     - 36 min 52 s
   * - whole sign-off of ``dqe_top_eco1``
     - 30 min 43 s
   * - views, hand-off folders of the three levels and their SDC reads
     - 6 min 54 s
   * - own checks and reports
     - 5 min 32 s

A CI run and a trial sign-off run of the ECO level shared the machine during
the layout build and the slice's run.

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``619c256b7408ab24b161b9f6a592c80e``, that of releases 1.0 to 1.2
   * - ``dqe_top``
     - ``86007c2f863f091e5c8efcc283d5b00a``, that of release 1.2
   * - ``dqe_top_eco1``
     - ``a8aa6a25b1a613b3934c2d9c2aac04dd``, the same from the trial build

.. code-block:: text

   SIGNOFF PASS dqe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dqe_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The ECO level's run adds the frozen check and its goals to those of the top:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 321 s
           note: placement: frozen.except allows 11 changes
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  rtl          6 of 6 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=66 cells_removed=11 cells_resized=0 cells_moved=0 nets_rerouted=159
            setup_slack_ns=0.050798 hold_slack_ns=0.011424 placed_cells=48602 cell_area_um2=8104.98
            lines_percent=99.79 branches_percent=99.69 mutants_percent=96.67 control_mutants_percent=100

.. list-table:: Figures of the whole runs of the top and the ECO level
   :header-rows: 1

   * - figure
     - ``dqe_top``
     - ``dqe_top_eco1``
   * - setup WNS at SS, hold WNS at FF
     - +58.0 ps, +12.1 ps
     - +50.8 ps, +11.4 ps
   * - clock skew, clock pin slew at TT
     - 24.0 ps, 36.6 ps
     - 24.2 ps, 36.6 ps
   * - placed cells, cell area
     - 48,547, 8,100.9 um2
     - 48,602, 8,105.0 um2
   * - cells at synthesis
     - 33,306
     - 34,409 (the patched top, synthesized whole)
   * - power in the workload at TT
     - 250.64 mW
     - 250.64 mW
   * - worst drop, VDD and VSS
     - 1.346%, 1.334%
     - 1.346%, 1.334%
   * - bench time of the twelve runs
     - 
     - 37.8 s (limit 40 s)

The 22 own checks passed, each covering the ECO level beside the top, and
each broken case failed as it must:

.. code-block:: text

   check_ir: dqe_slice and dqe_top_eco1
   check_ir: VDD: 0.646% + 1.346% = 1.992% (13.94 mV), limit 2.5%: PASS
   check_ir: VSS: 0.711% + 1.334% = 2.045% (14.32 mV), limit 2.5%: PASS
   flat dqe_top_eco1 SS func: setup +10.6 ps, hold +29.3 ps, 0 failing endpoints; 193866 cells with 4 slices
   flat dqe_top_eco1 FF func: setup +265.0 ps, hold +12.5 ps, 0 failing endpoints; 193866 cells with 4 slices
   clock dqe_top_eco1 SS: largest skew 24.0 ps against 30.0 ps
   clock dqe_top_eco1 FF: largest skew 22.9 ps against 30.0 ps
   scan-shift: dqe_top_eco1: PASS, 43 of 43 chains shift, 27038 flops
   check_vt: dqe_top_eco1: SLVT 3.94% of all and 4.40% of logic cells, limit 32%: PASS
   floorplan dqe_top_eco1 6_1_final: PASS
   handoff pins: dqe_top_eco1: PASS; 38 RTL ports of 2957 bits against 1 LEF and 3 Liberty views

Release 1.3 is commit ``ddfce9f``, which adds the ECO level's figures
recorded by these runs to ``4061006`` (``runs/signoff.csv``); the rows of
the slice and the top did not change.

At ``ddfce9f``, on the release build, each level's release run has its own
output folder under ``build/``. They ran in the project's own checkout, with
its build folder pointing at the release build, so the lock check ran too:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 12 --out build/release/dqe_slice         # 14 min 35 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 12 --out build/release/dqe_top             # 32 min 8 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/dqe_top_eco1.toml --release -j 12 --out build/release/dqe_top_eco1   # 29 min 38 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 320 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dqe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

All three release runs pass, with the record check equal to the figures of
``runs/signoff.csv``. A CI run shared the machine during the slice's run.

Release 1.4
-----------

Release 1.4 delivers ``dqe_top`` revision B: the register files' clocks
gated, the error record change in the RTL, spare cells in both levels and
the ``pbuf_out`` port buffers spread (run record Revision B). Its release
build is ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record
PNR_CPUS=8-11`` from a clean checkout of ``713bad8`` with an empty build
folder, at the flow's four threads (``PNR_CPUS`` only pins the layout
build's cores, away from a trial run of the top that shared the machine for
the first 30 minutes). It ended with exit status 0 after 89 min 29 s.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS and the slice's views
     - 11 min 53 s
   * - whole sign-off of the slice
     - 13 min 47 s
   * - whole sign-off of the top
     - 41 min 56 s
   * - views, hand-off folders of both levels and their SDC reads
     - 5 min 31 s
   * - own checks and reports
     - 16 min 22 s

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``c83b70b1237bc702c5b5a11113acf794``, the same from a trial build of
       the same flow
   * - ``dqe_top``
     - ``a8961c80941e9be699118e294aa6ccb6``

.. code-block:: text

   SIGNOFF PASS dqe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=40.808 setup_slack_ns=0.048379 hold_slack_ns=0.012591 liberty_power_mw=10.808 register_file_power_mw=5.5716
   SIGNOFF PASS dqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: power_mw=191.68 setup_slack_ns=0.074611 hold_slack_ns=0.012931 liberty_power_mw=65.683
   PASS  goals        6 of 6 items passed, 0 s
           liberty_power_mw 65.683 (at most 125)

.. list-table:: Figures of the whole runs against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - sign-off ``power_mw`` in the workload at TT, block
     - 250.64 mW
     - 191.68 mW (126 mW of it added for the drop)
   * - Liberty power, block
     - 250.64 mW
     - 65.68 mW (expected 66.5 mW)
   * - Liberty power, slice
     - 55.26 mW
     - 10.81 mW (expected 11.10 mW)
   * - Liberty power, top's own cells and tag tables
     - 29.60 mW
     - 22.45 mW (expected 22.08 mW)
   * - register files, block (``check-rf-power``)
     - 209.1 mW
     - 24.72 mW: 5.57 mW a slice, 2.43 mW in the top (expected 24.72 mW)
   * - top's own classes: clock, sequential, combinational
     - 3.40, 5.69, 10.55 mW
     - 3.31, 5.75, 10.96 mW
   * - setup WNS at SS, slice and top
     - +30.0, +58.0 ps
     - +48.4, +74.6 ps
   * - hold WNS at FF, slice and top
     - +12.1, +12.1 ps
     - +12.6, +12.9 ps
   * - worst drop, slice, VDD and VSS
     - 0.65%, 0.71%
     - 0.36%, 0.33%
   * - worst drop, top, VDD and VSS
     - 1.346%, 1.334% (at the ``pbuf_out`` buffers of the east corners)
     - 1.124%, 0.855% (VDD at ``input13092`` on the west edge)
   * - clock skew, clock pin slew at TT, slice
     - 27.6 ps, 53.8 ps
     - 24.8 ps, 49.9 ps
   * - clock skew, clock pin slew at TT, top
     - 24.0 ps, 36.6 ps
     - 27.2 ps, 33.1 ps
   * - placed cells, slice and top
     - 31,262, 48,547
     - 31,810, 51,265 (84 gates, and 316 and 503 spare cells, among them)
   * - cell area, top
     - 8,100.9 um2
     - 8,169.9 um2
   * - cells at synthesis, slice and top
     - 25,107, 33,306
     - 25,286, 34,461
   * - mutants caught, slice and top
     - 28 of 30, 29 of 30 (all 20 control in each)
     - 29 of 30, 30 of 30 (all 20 control in each)
   * - bench time of the twelve runs, slice's and top's run
     - 37.8 s
     - 42.9 s, 42.6 s (a note over 40 s)

The register file gates and the context loop were timed on the release
build's routed slice and top at SS, with the flow's settings and the
extracted parasitics (a timing run beside the sign-off runs, script not
committed). The enables of the 20 gates of the slice have 74.5 ps of slack
or more (``u_window3.u_write_gate``), those of the context read gates 100.0
and 183.6 ps, and those of the tag tables' gates 343.7 ps or more. The
worst path from a context state read, through the bypass and the fetch
decision to the context write data (``write_state_word``), has +91.6 ps,
against +80.6 ps on release 1.3's routed slice.

The expected figures are those of the Design specification, section Register
file clock gating, made from the workload's access counts before the first
layout run. The register files' power came within 0.01 mW of the estimate.

The spare lists of the two levels, from the flow's list of each routed
level:

.. code-block:: text

   spares dqe_slice: 396 cells in 16 clusters (aoi21 32, buf 32, inv 64, nand2 48, nor2 48, oai21 32, sdfh 44, tielo 80, xor2 16), farthest standard cell 21.0 um from a cluster (_27924_)
   spares dqe_top: 623 cells in 40 clusters (aoi21 63, buf 40, inv 80, nand2 80, nor2 80, oai21 40, sdfh 80, tielo 120, xor2 40), farthest standard cell 29.1 um from a cluster (_49765_)

The 27 own checks and bad cases passed, each broken case failing as it
must:

.. code-block:: text

   check_ir: VDD: 0.359% + 1.124% = 1.483% (10.38 mV), limit 2.5%: PASS
   check_ir: VSS: 0.326% + 0.855% = 1.181% (8.27 mV), limit 2.5%: PASS
   check-rf-power: PASS, register files 24.72 mW of Liberty power in the block (4 x 5.57 mW in the slices, 2.43 mW in the top), at most 30.0 mW
   flat SS func: setup +29.5 ps, hold +28.1 ps, 0 failing endpoints; 198721 cells with 4 slices
   flat FF func: setup +280.2 ps, hold +12.7 ps, 0 failing endpoints; 198721 cells with 4 slices
   clock dqe_slice SS: largest skew 24.8 ps against 30.0 ps, largest slew 44.6 ps against 60.0 ps
   clock dqe_top SS: largest skew 17.3 ps against 30.0 ps, largest slew 54.6 ps against 60.0 ps
   scan-shift: dqe_slice: PASS, 8 of 8 chains shift (8 x 425), 3400 flops
   scan-shift: dqe_top: PASS, 43 of 43 chains shift (1 x 1551, 6 x 1549, 1 x 1542, 2 x 576, 32 x 425, 1 x 155), 27294 flops
   check_vt: dqe_slice: SLVT 9.21% of all and 10.53% of logic cells, limit 32%: PASS
   check_vt: dqe_top: SLVT 2.70% of all and 3.00% of logic cells, limit 32%: PASS
   rf-activity: PASS, gating held on 42 register files over +verilator+seed+1 +test=workload +period_ns=1.111

Release 1.4 is commit ``c685c25``, which adds the figures recorded by these
runs to ``713bad8`` (``runs/signoff.csv``); the commits between them change
documents only.

At ``c685c25``, on the release build, each level's release run has its own
output folder under ``build/``. They ran in the project's own checkout, with
its build folder pointing at the release build, so the lock check ran too:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 12 --out build/release/dqe_slice         # 13 min 23 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


   signoff run signoff/dqe_top.toml --release -j 12 --out build/release/dqe_top             # 38 min 33 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs pass, with the record check equal to the figures of
``runs/signoff.csv``. A CI run shared the machine for the last ten minutes
of the top's run.

Release 1.5
-----------

Release 1.5 delivers ``dqe_top_eco2``, metal revision B1 of the top of
release 1.4: revision 2 of the error record made on the routed top with ten
of its spare cells (run record Metal revision B1). Its release build is
``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record PNR_CPUS=8-11`` from a
clean checkout of ``1ead0af`` with an empty build folder, at the flow's four
threads. It ended with exit status 0 after 145 min 57 s. A whole sign-off
run of the ECO level's trial shared the machine for the first 45 minutes,
and a CI run for 20 minutes during the top's sign-off.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS, the slice's views, the patched copy and its synthesis, the ECO stage and its GDS
     - 16 min 5 s
   * - whole sign-off of the slice
     - 16 min 29 s
   * - whole sign-off of the top
     - 45 min 38 s
   * - whole sign-off of the ECO level
     - 39 min 44 s
   * - views, hand-off folders of the three levels and their SDC reads
     - 7 min 39 s
   * - own checks and reports
     - 20 min 0 s

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``c83b70b1237bc702c5b5a11113acf794``, that of release 1.4
   * - ``dqe_top``
     - ``a8961c80941e9be699118e294aa6ccb6``, that of release 1.4, which the
       ECO stage checks before it starts (``make eco-start``)
   * - ``dqe_top_eco2``
     - ``d37e83f1b1c897f573261186ade76ac6``, the same from the trial build
       of ``1b56fa5``

.. code-block:: text

   SIGNOFF PASS dqe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dqe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dqe_top_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   figures: power_mw=191.68 setup_slack_ns=0.076316 hold_slack_ns=0.012931 liberty_power_mw=65.684
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=26

The lock check is not applicable in the build's own checkout, which has no
lock beside it, and ran in the release runs below. The slice's and the
top's figures equal those of release 1.4 row for row in
``runs/signoff.csv``, and the release build added the ECO level's rows.

.. list-table:: Figures of the ECO level against the top of release 1.4
   :header-rows: 1

   * - figure
     - ``dqe_top`` (release 1.4, rebuilt)
     - ``dqe_top_eco2``
   * - setup WNS at SS, sign-off
     - +74.6 ps
     - +76.3 ps
   * - hold WNS at FF, sign-off
     - +12.9 ps
     - +12.9 ps
   * - flat timing, setup at SS and hold at FF
     - +29.5, +12.7 ps
     - +29.5, +12.7 ps
   * - clock skew at SS, TT, FF (clock report)
     - 17.3, 16.9, 20.7 ps
     - 17.3, 16.9, 20.7 ps
   * - worst clock slew at register file pins, buffers and gates, SS, TT, FF
     - 54.6, 43.3, 39.2 ps
     - 54.6, 43.3, 39.3 ps
   * - clock arrivals against the top's (``eco-clock-arrivals``)
     -
     - 13,694 clock pins, largest change +0.24, +0.16, +0.12 ps at SS, TT, FF
   * - sign-off ``power_mw``, Liberty power
     - 191.683, 65.683 mW
     - 191.684, 65.684 mW
   * - drop, VDD and VSS, and with the slice added
     - 1.124%, 0.855%; 1.483%, 1.181%
     - 1.124%, 0.855%; 1.483%, 1.181%
   * - placed cells, cell area
     - 51,265, 8,169.9 um2
     - 51,265, 8,169.9 um2
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 26 (goal at most 26)
   * - wire length
     - 1,153,396 um
     - 1,153,608 um
   * - bench time, coverage of lines and branches
     - 40.6 s, 99.79%, 99.69%
     - 47.7 s (a note over 40 s), 99.79%, 99.69%
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - spare cells used and free, ties aside
     - 0, 503
     - 10, 493

The 30 own checks and bad cases passed, each broken case failing as it
must. The lines of the ECO level:

.. code-block:: text

   check_ir: dqe_slice and dqe_top_eco2
   check_ir: VDD: 0.359% + 1.124% = 1.483% (10.38 mV), limit 2.5%: PASS
   check_ir: VSS: 0.326% + 0.855% = 1.181% (8.27 mV), limit 2.5%: PASS
   flat dqe_top_eco2 SS func: setup +29.5 ps, hold +28.1 ps, 0 failing endpoints; 198721 cells with 4 slices
   flat dqe_top_eco2 FF func: setup +280.1 ps, hold +12.7 ps, 0 failing endpoints; 198721 cells with 4 slices
   clock dqe_top_eco2 SS: largest skew 17.3 ps against 30.0 ps, largest slew 54.6 ps against 60.0 ps
   arrivals SS: 13694 clock pins, 0 lost, 0 new, 0 moved over 0.5 ps, largest change +0.24 ps at u_fetch_arbiter.gen_slice[1].u_fetch_buffer.entry_valid_q[0]$_DFF_P_/CLK: PASS
   scan-shift: dqe_top_eco2: PASS, 43 of 43 chains shift (1 x 1551, 6 x 1549, 1 x 1542, 2 x 576, 32 x 425, 1 x 155), 27294 flops
   check_vt: dqe_top_eco2: RVT 50365, LVT 4837, SLVT 1529 of 56731 standard cells (5747 physical-only), SLVT 2.70% of all and 3.00% of logic cells, limit 32%: PASS
   check-cells-all: dqe_top_eco2: PASS, 0 excluded instances in 3 files
   check-rf-power: PASS, register files 24.72 mW of Liberty power in the block (4 x 5.57 mW in the slices, 2.43 mW in the top), at most 30.0 mW
   spares dqe_top_eco2: 10 used, 613 free (aoi21 2 used 61 free, buf 0 used 40 free, inv 2 used 78 free, nand2 3 used 77 free, nor2 2 used 78 free, oai21 0 used 40 free, sdfh 1 used 79 free, tielo 0 used 120 free, xor2 0 used 40 free)

Release 1.5 is commit ``77bb8ab``, which adds the ECO level's figures
recorded by these runs to ``runs/signoff.csv``. The commits between
``1ead0af`` and it change documents, the records, the patch picture's and
the excerpts' scripts and the tools README, none of which ``make signoff``
runs.

At ``77bb8ab``, on the release build, each level's release run has its own
output folder under ``build/``. They ran one after another in the project's
own checkout, with its build folder pointing at the release build, so the
lock check ran too:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 14 --out build/release/dqe_slice         # 9 min 31 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dqe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 14 --out build/release/dqe_top         # 45 min 25 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dqe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/dqe_top_eco2.toml --release -j 14 --out build/release/dqe_top_eco2         # 36 min 43 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 242 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dqe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

All three release runs pass, with the record check equal to the figures of
``runs/signoff.csv``. A CI run of ``3e01a90`` shared the machine for 20
minutes of the top's run.

Release 1.6, first build
------------------------

The first build of release 1.6 was ``make signoff SIGNOFF_CORES=12
SIGNOFF_ARGS=--record PNR_CPUS=8-11`` in a clean checkout of ``82fdf2b``,
whose RTL held revision 2 of the error record and whose ``dqe_top_eco2`` was
a copy of the routed top. Layout took 25 min 24 s (final DEFs: slice
``8415fbbc...``, top ``ac466353...``, both those of the trial build).

.. code-block:: text

   SIGNOFF PASS dqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dqe_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail dqe_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR frozen       0 of 1 items passed, 36 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL dqe_top_eco2 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

A second whole run of the slice, started in the same build while the top's
ran, emptied the slice's folder, so the top's levels check found no run of
the slice and its power counted the slices at 0 mW. ``dqe_top_eco2``'s frozen
check refused a level whose final layout is its start, so the level was
made a metal revision again (run record Revision C). The top's mutant check
left two survivors, for which ``full_receive_buffer`` and
``control_port_change`` were added, and the own clock report failed on the
flip-flops' skew (slice 35.0 ps at SS, top 32.5, 30.5 and 37.5 ps at SS, TT
and FF). No row of this build was kept in ``runs/signoff.csv``.

Release 1.6
-----------

Release 1.6 delivers ``dqe_top_eco2``, metal revision C1 on ``dqe_top``
revision C (run record Revision C). Its release build is ``make signoff
SIGNOFF_CORES=7 SIGNOFF_ARGS=--record PNR_CPUS=0-3 SYNTH_THREADS=4`` in a
clean checkout of ``4519626`` beside the project's own, with an empty build
folder, on seven cores at the flow's four threads, and nothing else ran
whole sign-offs meanwhile.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis, slice and top to GDS, the slice's views, metal revision C1
     - about 30 min
   * - whole sign-off of the slice
     - about 22 min
   * - whole sign-off of the top
     - 83 min, most of it in sign-off's SDC audit of the slow corner's two
       modes side by side (sdc passed at 4,954 s of the run)
   * - whole sign-off of ``dqe_top_eco2``
     - 83 min (sdc passed at 4,993 s)

.. list-table:: Final layouts
   :header-rows: 1

   * - level
     - final DEF (md5)
   * - ``dqe_slice``
     - ``8415fbbc8ba814395943382b028338f7``, that of the trial build and of the first build
   * - ``dqe_top``
     - ``a3b738da6d6da632c39473bb76783e7c``, that of the trial build
   * - ``dqe_top_eco2``
     - ``bf81547eebc91631d710b3dac722f2f4``, that of the trial build

The make ran the three whole runs with ``--record``:

.. code-block:: text

   SIGNOFF PASS dqe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=25339 ... power_mw=41.089 ... setup_slack_ns=0.056906 hold_slack_ns=0.012751 ... liberty_power_mw=11.089
   SIGNOFF PASS dqe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=42768 ... power_mw=194.74 ... setup_slack_ns=0.033427 hold_slack_ns=0.01248 ... liberty_power_mw=68.739
   SIGNOFF PASS dqe_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... synth_cells=42948 ... power_mw=194.74 ... setup_slack_ns=0.033426 hold_slack_ns=0.01248 ... liberty_power_mw=68.74

``dqe_top_eco2``'s frozen check passed with no cell added, removed,
resized or moved and 29 nets rerouted, M7 to M9 and V6 to V8 unchanged, and
its goals passed (11 of 11, among them ``nets_rerouted`` 29 against at most
29 and Liberty power 68.74 mW against at most 125 mW). Its equiv and rtl
checks proved the patched netlist against the patched copy's synthesis and
RTL, and its bench, coverage (99.79% of lines, 99.70% of branches) and
mutants (30 of 30, 20 of 20) ran on the patched copy. Both top levels drop
1.07% on VDD (7.46 mV at a register file's clock buffer) and 0.82% on VSS
against 1.5%. The top's and ``dqe_top_eco2``'s mutant checks caught every
mutant (30 of 30, 20 of 20), and the slice's left the two survivors named in
Verification, section Revision C.

The hand-off folders and the own checks followed in the same make:

.. code-block:: text

   PASS xcheck                 48 s  build/signoff/script_xcheck.log
   PASS xcheck-case             1 s  build/signoff/script_xcheck-case.log
   PASS check-floorplan         2 s  build/signoff/script_check-floorplan.log
   PASS check-floorplan-top     2 s  build/signoff/script_check-floorplan-top.log
   PASS check-floorplan-bad     2 s  build/signoff/script_check-floorplan-bad.log
   PASS check-cells-all        38 s  build/signoff/script_check-cells-all.log
   PASS check-cells-all-bad     0 s  build/signoff/script_check-cells-all-bad.log
   PASS check-vt                4 s  build/signoff/script_check-vt.log
   PASS check-vt-bad            0 s  build/signoff/script_check-vt-bad.log
   PASS check-feeds             0 s  build/signoff/script_check-feeds.log
   PASS check-feeds-bad         1 s  build/signoff/script_check-feeds-bad.log
   PASS scan-shift            144 s  build/signoff/script_scan-shift.log
   PASS scan-shift-bad         19 s  build/signoff/script_scan-shift-bad.log
   PASS flat-timing            93 s  build/signoff/script_flat-timing.log
   PASS flat-timing-bad        25 s  build/signoff/script_flat-timing-bad.log
   FAIL clock-report           90 s  build/signoff/script_clock-report.log
   FAIL clock-report-bad       17 s  build/signoff/script_clock-report-bad.log
   PASS check-ir                9 s  build/signoff/script_check-ir.log
   PASS check-ir-bad            2 s  build/signoff/script_check-ir-bad.log
   PASS check-rf-power          7 s  build/signoff/script_check-rf-power.log
   PASS check-rf-power-bad      8 s  build/signoff/script_check-rf-power-bad.log
   PASS rf-activity           514 s  build/signoff/script_rf-activity.log
   PASS rf-activity-bad       554 s  build/signoff/script_rf-activity-bad.log
   PASS spare-list-bad          2 s  build/signoff/script_spare-list-bad.log
   PASS spare-list-used         2 s  build/signoff/script_spare-list-used.log
   PASS eco-clock-arrivals     47 s  build/signoff/script_eco-clock-arrivals.log
   PASS eco-clock-arrivals-bad    1 s  build/signoff/script_eco-clock-arrivals-bad.log
   PASS check-handoff-pins      6 s  build/signoff/script_check-handoff-pins.log
   PASS check-handoff-pins-bad    2 s  build/signoff/script_check-handoff-pins-bad.log
   PASS check-handoff-sdc-bad   16 s  build/signoff/script_check-handoff-sdc-bad.log

The clock report fails on the skew among flip-flops against 30 ps: the
slice 35.0 ps at SS (25.0 at TT, 23.6 at FF), ``dqe_top`` and
``dqe_top_eco2`` 52.6, 40.6 and 41.0 ps at SS, TT and FF. Its no-gate
broken case then finds the slice's skew fault beside its own and counts two
faults. Both stand in ``signoff/pending``, and the make ended with exit 1
after 262 min 25 s, as it does while an own check fails. Every other own
check passed: flat timing (setup +27.1 ps at SS, hold +12.6 ps at FF at
``dqe_top_eco2``), scan shift (43 of 43 chains, 31,959 flip-flops, at each top
level), the drop sums (1.368% on VDD and 1.145% on VSS against 2.5%), the
register files' power (24.72 mW) and gating, the spare lists and the spares
that metal revision C1 uses, and the clock arrivals of ``dqe_top_eco2``
against the top's (18,319 clock pins, largest change +0.10 ps at SS). ``make
release-excerpts BUILD_COMMIT=4519626`` then wrote ``runs/release/`` from
the build's reports. The release bars (``signoff run --release``) were not
run.

