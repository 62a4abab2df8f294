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
on the release build, each level's release run has its own output folder:

.. code-block:: text

   signoff run signoff/dqe_slice.toml --release -j 10 --out /var/cache/release_slice     # 8 min 33 s
   SIGNOFF FAIL dqe_slice (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dqe_top.toml --release -j 10 --out /var/cache/release_top         # 29 min 5 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dqe_slice: /var/cache/release_slice/report.json says FAIL
   SIGNOFF FAIL dqe_top (not signed off): 27 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults

The release bars let no pending row stand, so the four ``tool:`` rows of
power and ir fail at both levels, with the same message as in the whole
runs ("power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
with a power above zero", and ``fakeregfile_128x64`` at the top), and the
top's levels check fails on the slice's release verdict. Every other check
passed at both levels, the record check among them: the release runs'
figures equal those that the whole runs wrote into ``runs/signoff.csv``
(17 items at the slice, 18 at the top).
