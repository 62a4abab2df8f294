Own static drop analysis
========================

The checks stopped because the locked limits of that time set the register
files' ``macro_mw`` to 0 mW, which sign-off takes only above zero; the
command itself was not at fault. The corrected limits have no ``[power]``
table, sign-off's power and ir checks run at both levels, and the analysis
below was taken out of the project after release 1.0 (``scripts/drop_analysis.tcl``
at ``918a110``). This record keeps its history.

With the locked ``macro_mw`` of 0 mW, sign-off's power check stops after
its analysis at both levels, and its ir check does not run. The power step
still writes ``power/instances.tsv``, so the project's own analysis takes
that table and stands in for both checks. The runs below were made on the
layouts of the final build (RTL ``f33790d``, flow ``147af16``), with the
analysis script of this branch.

Instance power
--------------

The top's table comes from a power run of its own. The slice's comes from
the run recorded under Static drop with the register files at their
Liberty power, whose table is byte for byte that of the last whole slice
run.

.. code-block:: text

   signoff run signoff/dqe_top.toml --only power --out so_top -j 2

   ERROR power        0 of 1 items passed, 463 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - power in the table
     - register files
   * - slice
     - 160,694
     - 55.094 mW
     - ten at 4.973 to 4.984 mW
   * - top
     - 746,266
     - 35.134 mW, each slice at 0 W
     - two tag tables at 4.977 and 4.978 mW

Method
------

``scripts/drop_analysis.tcl`` runs the router once a level
(``make drop-slice``, ``make drop-top``). It reads the routed layout
(``6_1_final.odb``) with the TT Liberty, sets every instance's power from
the table with ``set_pdnsim_inst_power``, and runs ``analyze_power_grid``
on VDD and VSS at 0.7 V. Every instance must have a row and every row an
instance. The total power that the analysis reports must equal the power
that was set within 1%, which shows that the instance power is used.
Resistances are the database's, with M8 and M9 at the extraction rules'
8.4e-3 and 8.9e-3 (``set_layer_rc``), since the kit gives them none.

The slice is fed over its supply pins, which are its 26 VDD and 25 VSS
pin shapes on M5. The top is fed at exactly the ``[power]`` sources of its
sign-off configuration, each a square as wide as the M9 strap it lies on
(1.6 um). A source that is not on the net's top layer or on none of its
wires stops the run.

Each slice counts 0 W at the top. Its power is drawn instead where the
top's vias land on its M5 pins, which are the crossings of the top's M6
straps with the slice's M5 straps (232 places on VDD and 237 on VSS a
slice). The slice's run writes its current map: each instance's
power split evenly along its supply pin shapes, in pieces of at most
1 um. The top's run moves the map into each slice instance by its place
and orientation, gives every piece to its nearest landing, and puts a
current tap on each landing. A tap is an instance of a master that the
run writes as LEF, a square of the pin's width (0.12 um) on M5, with
the landing's power. The taps are never saved. A landing draws up to
1.076 mW on VDD and 0.880 mW on VSS. Given the pin shapes' centres alone,
a register file's 5 mW went to fewer landings, and one landing drew
1.936 mW.

The worst drop of a net is the worst terminal of its cells, its macros and
the taps. A slice's own terminal draws nothing and is left out. Each
run writes one line a net to ``build/drop/LEVEL/summary.txt``, with
the digests of its inputs, and prints the worst terminal of each kind.

Figures
-------

.. code-block:: text

   make drop-slice drop-top PNR_CPUS=8,14 PNR_THREADS=2

   drop: dqe_slice VDD 0.526% (3.68 mV) at clkbuf_leaf_55_core_clk (31.6440, 26.7300), 0.05509 W, fed over 26 pin shapes on M5, limit 1.0%: PASS
   drop: dqe_slice VSS 0.873% (6.11 mV) at clkmacro4967 (80.5140, 104.2200), 0.05509 W, fed over 25 pin shapes on M5, limit 1.0%: PASS
   drop: dqe_top VDD 2.931% (20.52 mV) at u_axi_read_manager.u_tag_table0.u_macro (212.2420, 21.3600), 0.25551 W, fed at 160 sources, limit 1.5%: FAIL
   drop: dqe_top VSS 2.379% (16.65 mV) at u_axi_read_manager.u_tag_table1.u_macro (229.5220, 20.9760), 0.25551 W, fed at 160 sources, limit 1.5%: FAIL

The slice passes its 1.0%. The top misses its 1.5% on both nets, and its
worst terminals are the tag tables in the south band. The rows below are
the worst of each kind at the top. The second column is the same run
with every slice at 0 W, from a map with all its power set to zero.

.. list-table::
   :header-rows: 1

   * - top, worst of
     - slices spread over their landings
     - slices at 0 W
   * - tag tables, VDD
     - 2.931% (20.52 mV), tag table 0
     - 2.811% (19.68 mV), tag table 0
   * - own cells, VDD
     - 2.102% at FILLER_2_3898 (212.706, 2.970)
     - 2.093%, same cell
   * - slice landings, VDD
     - 1.902% at u_slice0 (6.492, 130.000)
     - 0.227%
   * - tag tables, VSS
     - 2.379% (16.65 mV), tag table 1
     - 2.322% (16.25 mV), tag table 1
   * - own cells, VSS
     - 1.645% at clkbuf_leaf_8_core_clk (111.942, 87.480)
     - 1.357%, same cell
   * - slice landings, VSS
     - 1.842% at u_slice0 (64.812, 48.400)
     - 0.268%

The top's own 35.1 mW thus reads 2.8% on VDD and 2.3% on VSS at the tag
tables by itself, and the cells under tag table 0 read 2.1%. The slices
add little there. On their own landings they read 1.9% and 1.8%, which is
also over the limit.

For comparison, a copy of the script that left each slice at its 55.09 mW
as one instance, which the router draws at the vias on its pins, read 2.35% on VDD
(16.44 mV at u_slice0's terminal) and 2.77% on VSS (19.35 mV at
u_slice3's). The last whole sign-off run read 8.9% and 13.1% with each
slice at 85.09 mW drawn at the centres of its pin shapes.

Both levels added, as ``make check-ir`` now reads them:

.. code-block:: text

   check_ir: VDD: 0.526% + 2.931% = 3.457% (24.20 mV), limit 2.5%: FAIL
   check_ir: VSS: 0.873% + 2.379% = 3.252% (22.76 mV), limit 2.5%: FAIL

Slice against sign-off's analysis
---------------------------------

The slice's analysis was run once more with 3 mW added to each register
file, the power of the last whole slice run (85.09 mW), and its voltage
files were compared terminal by terminal with those of that run.

.. list-table::
   :header-rows: 1

   * - net
     - sign-off, whole run
     - own analysis
     - terminal by terminal
   * - VDD
     - 0.625% (4.37 mV) at u_context_address.u_macro
     - 0.644% (4.51 mV), same terminal
     - -0.62 to +0.76 mV, mean +0.01 mV
   * - VSS
     - 0.702% (4.91 mV) at clkmacro4967
     - 0.873% (6.11 mV), same terminal
     - -1.47 to +1.20 mV, mean +0.01 mV

At the register files' Liberty power alone, sign-off's run on a copy of
the limits read 0.479% and 0.702%, and the own analysis reads 0.526% and
0.873%. The worst places agree, and the own analysis reads higher at both.
The router's network of the slice has fewer nodes than sign-off's, which
may account for the spread at single terminals.

Broken cases
------------

``make drop-slice-bad`` and ``make drop-top-bad`` pass only if each case
fails with its message.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - slice at ten times its power (``tests/cases/ir/power_times_ten.tcl``)
     - 5.262% on VDD and 8.733% on VSS, FAIL
   * - slice with a table that is not there
     - ``drop: cannot read tests/cases/ir/missing_instances.tsv``
   * - top fed from the west quarter of its die alone (``tests/cases/ir/west_sources.tcl``)
     - 76 of 320 sources kept, 75.5% on VDD and 74.1% on VSS, FAIL
   * - top with the slice's table
     - ``is not of this layout: 720998 instances without a row``

The check of both levels added (``make check-ir-bad``) now reads summaries
of the own analysis, and must also fail on a summary without VSS whose
input digest is stale.

What it models and what it leaves out
-------------------------------------

The analysis is static, at TT and at the activity of sign-off's workload
as the tables give it. It models the grids as routed, the feed points as
configured, and each slice's power where the slice's own cells and
register files draw it, carried to the nearest place where the top's grid
meets the slice. It leaves out the resistance of the slice's own grid
between a cell and that place, which the slice's analysis counts in its
own 1.0%, and the sharing of one cell's current among several landings.
A register file's power is spread evenly along its pin shapes, since its
inner distribution is not known. Current density, dynamic drop and the
register files' 3 mW bound are not judged here (the last is in
``make check-ir``).

Not checked
-----------

The router's ``-vsrc`` squares were taken as sign-off's point sources. In
an earlier version of the script with the slices' power spread evenly
over their landings, squares of 0.1, 0.8, 1.6 and 4.0 um read 10.5, 10.4,
10.3 and 10.1 mV on VDD, so the choice moves the figure by about 0.1% of
the supply. The top's figures were not compared with a sign-off run,
which cannot run with the locked limits. The tag tables' terminal is the
router's, at the mean place of their pin shapes, and how it is joined to
the pins was not looked into.
