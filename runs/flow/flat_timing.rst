Flat timing and clock trees across the hierarchy
================================================

The top is signed off on the slice's extracted views, which leave out the
paths inside the slices and the two clock trees meeting at each slice pin.
The flat run links the routed slice netlist into all four instances of the
routed top and reads each level's parasitics onto its own part, so every
path from a top register through a slice pin to a slice register, and back,
is timed on real wires at both ends. The clock report gives the insertion
delay and skew of every tree at each level and the skew between the two
trees at each slice boundary. Both ran on the build of ``make
signoff-build`` in this repository:

.. code-block:: text

   make flat-timing clock-report flat-timing-bad clock-report-bad

Set-up
------

Each session loads one corner, since several corners in one session mix the
corners of generated clocks and views. The netlists are
``build/flow/dqe_top/final.v`` and ``build/flow/dqe_slice/final.v``, linked
with the module hierarchy kept, because the router's reader applies a SPEF
to an instance (``read_spef -path``) only in that form. The cell libraries
are the kit's NLDM views of the corner for RVT, LVT and SLVT, all three of
which both netlists use, with the register files' typical views as the flow
reads them. The slice's abstract and timing views are not read.

Parasitics come from ``final.spef`` of each level. The final stage extracts
it with the platform's extraction rules, and these hold one model only, so
no extraction per corner exists and the same SPEF serves SS and FF. Nothing
was extracted again.

A session fails on any negative setup or hold slack, on a leaf cell without
a timing view (taps excepted) or a slice instance without the slice's cells,
on any line that ``check_setup -verbose`` prints, on any warning while a SPEF
is read (a pin or net it cannot find), on a driver whose net has loads but no
parasitics, and on a report line that it cannot parse. The 74 drivers without
parasitics are the register files' unused read data bits, which drive
nothing.

Flat timing
-----------

Every run linked 226,638 cells with all four slices of 34,482 cells each and
read 213,049 nets (85,561 from the top's SPEF and 31,872 onto each slice)
without a warning. No endpoint fails. The top's own figures are those of its
final stage, timed on the slice's views. Its shift mode was not timed there.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - clock
     - flat setup WNS (ps)
     - flat hold WNS (ps)
     - top alone, setup and hold (ps)
   * - SS func
     - core_clk
     - +1.4
     - +27.6
     - +11.2, +27.6
   * - SS func
     - ft_clk
     - +9.0
     - +50.4
     - +8.7, +50.4
   * - SS func
     - reg_clk
     - +1771.1
     - +36.7
     - +1770.6, +36.2
   * - SS func
     - bounded paths between clocks
     - +325.1
     -
     -
   * - FF func
     - core_clk
     - +214.9
     - +13.0
     - +220.8, +13.0
   * - FF func
     - ft_clk
     - +230.8
     - +16.3
     - +230.6, +16.3
   * - FF func
     - reg_clk
     - +2085.0
     - +15.6
     - +2084.5, +15.1
   * - SS shift
     - core_clk, ft_clk, reg_clk
     - +5350.7, +5421.0, +5271.1
     - +27.6, +50.4, +36.7
     - not run
   * - FF shift
     - core_clk, ft_clk, reg_clk
     - +5608.5, +5642.8, +5585.0
     - +13.0, +16.3, +15.6
     - not run

TNS is 0 in every group. The bounded paths (the register port's set_max_delay
paths) meet by +325.1 ps at SS and +669.2 ps at FF in both modes.

The flat core_clk setup figure is 9.8 ps below the top's own. The worst path
is the same in both runs, from ``core_rst_n`` to
``u_axi_read_manager.r_valid_q``, with the same cells and wires (16.3 ps in
the top alone). Its input delay counts from the register nearest the mean
clock arrival, and in the flat run that mean takes in the slices' 13,424
registers, which the top alone sees only as blocks:

.. code-block:: text

   top alone   501.5  501.5   clock network delay (propagated)
   flat        516.5 ^ u_slice0/u_credit_arbiter.g_queue[51].g_present.u_queue.slot_state[3]$_SDFFE_PP0P_/CLK

Every port path of core_clk therefore starts 15 ps later in the flat run.

The worst paths across a slice boundary are:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack (ps)
     - path
   * - SS
     - setup, into a slice
     - +10.5
     - ``u_register_port.u_core.wdata_q[46]`` to ``u_slice3/u_slice_registers.request_wdata[46]``
   * - SS
     - setup, out of a slice
     - +72.0
     - ``u_slice3/u_credit_arbiter.g_fifo[5].u_fifo.entry[34]`` to ``scan_out[31]``
   * - SS
     - hold, into a slice
     - +80.5
     - ``scan_in[27]`` to ``u_slice3/u_fetch_requester.fch_addr[50]`` (SI)
   * - SS
     - hold, out of a slice
     - +104.6
     - ``u_slice2/u_dequeue_output.out_desc[89]`` to a crossbar receive buffer
   * - FF
     - hold, into a slice
     - +32.7
     - ``u_consumer_xbar.request_queue[43]`` to ``u_slice3/u_credit_arbiter.request_queue[43]``
   * - FF
     - hold, out of a slice
     - +43.1
     - ``u_slice2/u_fetch_requester.fch_addr[19]`` to a fetch buffer entry

The worst setup path into a slice at FF, and in shift mode at both corners,
starts at ``core_rst_n``. The reports are
``build/sta/flat_CORNER_MODE.rpt``.

Clock trees
-----------

Insertion delay is the clock arrival at a register's clock pin, midway
between its early and late values, as the port budgets count it. Skew is the
largest less the smallest over a clock's flip-flops. The register files'
clock pins, and at the top the slices' clock pins, are given apart. The limit
is the tree's skew limit of 30 ps from the floorplan document, for every
clock at both corners. At the boundary the limit is the 150 ps between the
top's tree and a slice's that the slice's port budgets allow, applied to
every register pair whose worst path crosses a slice pin.

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - flip-flops
     - insertion delay (ps)
     - skew (ps)
     - register files, blocks (ps)
   * - slice, core_clk
     - SS
     - 3,356
     - 225.9 to 254.7, mean 236.8
     - 28.8
     - 204.9 to 259.9
   * - slice, core_clk
     - FF
     - 3,356
     - 118.2 to 146.1, mean 128.1
     - 27.9
     - 112.3 to 140.1
   * - top, core_clk
     - SS
     - 12,302
     - 446.3 to 486.9, mean 466.0
     - **40.6**
     - 247.3 to 483.9
   * - top, core_clk
     - FF
     - 12,302
     - 258.0 to 293.0, mean 272.8
     - **35.0**
     - 151.1 to 292.8
   * - top, ft_clk
     - SS, FF
     - 1,152
     - 303.6 to 307.2, 180.1 to 184.1
     - 3.6, 4.0
     -
   * - top, reg_clk
     - SS, FF
     - 155
     - 133.3 to 139.4, 67.7 to 75.5
     - 6.0, 7.8
     -

The top's core_clk misses the 30 ps limit at both corners, so
``make clock-report`` fails. Its earliest flip-flops are in the consumer
crossbar (446.3 ps at SS) and its latest in the response router's stage for
slice 2 (486.9 ps). This is left open. No constraint file limits the slew on
clock paths, which the report confirms for each file it reads.

In the flat run each slice's flip-flops lie after the top's mean, by more
than the -8.9 to +10.1 ps that the floorplan document gives for the tree
stage:

.. list-table::
   :header-rows: 1

   * - slice
     - mean against the top's (SS, FF)
     - skew into the slice (SS)
     - skew out of the slice (SS)
   * - u_slice0
     - +14.1, +4.0 ps
     - -14.7 to +39.8 ps
     - -31.7 to -1.9 ps
   * - u_slice1
     - +36.2, +15.0 ps
     - +34.5 to +61.9 ps
     - -58.8 to -29.9 ps
   * - u_slice2
     - +22.8, +10.0 ps
     - -7.3 to +48.5 ps
     - -41.1 to -6.8 ps
   * - u_slice3
     - +42.7, +19.1 ps
     - +25.3 to +68.3 ps
     - -60.9 to -32.4 ps

Skew here is the capture clock less the launch clock, over 442 register
pairs into each slice and 2,077 out of it. The largest is +68.3 ps at SS and
38.6 ps at FF, within the 150 ps limit.

Broken inputs
-------------

Each check must fail on inputs kept under ``tests/cases/sta/``, and its
``-bad`` target passes only when the check fails with the messages named.
With a harmless copy of each case both ``-bad`` targets failed with "the
check passed".

.. list-table::
   :header-rows: 1

   * - target
     - input
     - messages
   * - flat-timing-bad
     - ``late_slice_clock.sdc``: slice 2's root clock buffer assigned 300 ps
     - ``flat: core_clk setup WNS -184.7 ps, TNS -10215.1 ps, 126 failing endpoints``,
       ``flat: core_clk hold WNS -180.8 ps, TNS -187514.8 ps, 2269 failing endpoints``
   * - flat-timing-bad
     - the slice's SPEF through ``break_spef.awk``: its first net left out and
       one pin renamed
     - ``flat: SPEF: [WARNING STA-1647] ... has no pin _25703_:NO_SUCH_PIN``,
       ``flat: no parasitics on the net of u_slice0/u_fetch_requester.fch_addr\[0\]$_DFF_P_/QN, which drives 2 pins``
   * - clock-report-bad
     - ``late_register_clock.sdc``: one leaf buffer of the slice assigned 100 ps
     - ``clock: core_clk skew 83.2 ps among flip-flops, over the limit of 30.0 ps``
   * - clock-report-bad
     - ``late_slice_clock.sdc``
     - ``clock: skew +301.7 ps into u_slice2 ...``, ``clock: skew -294.2 ps out of u_slice2 ...``
   * - clock-report-bad
     - ``bypass_register_gate.tcl`` (``CLOCK_CASE``): the slice's first register
       file read pin buffer moved from its gate onto the gate's leaf net
     - ``clock: no clock gate drives u_context_address.u_macro/rclk``, and no
       other fault (added at ``3530da7``)

Run time and what was not checked
---------------------------------

A flat session takes 6 to 11 s and 0.8 GB on four threads, so
``make flat-timing`` took 32 s for its four sessions and ``make
clock-report`` 23 s for its six. The typical corner was not timed. The clock
gates' own clock pins are not reported, since the register query returns
none of them. The register files and blocks have no skew limit in the
project's documents and are only reported. The broken cases name the tree
builder's root and leaf buffers, so a build that names them otherwise makes
the overlay fail on an unmatched name rather than on the expected message.

Later builds
------------

The figures above are from the build before the top's grid change. The
denser M8 and M9 grid (run record Whole sign-off runs) moved the top's
placement and tree, and on that build the flat run missed setup at SS:

.. code-block:: text

   flat: core_clk setup WNS -1.4 ps, TNS -2.7 ps, 3 failing endpoints
   flat SS func: setup -1.4 ps, hold +27.4 ps, 3 failing endpoints; 226780 cells with 4 slices; 213191 SPEF nets; 18 s: FAIL, 1 faults

The three paths run from ``core_rst_n`` to the top's registers, with the
port budget counted 15 ps later than in the top's own run, as above. The
top's setup repair margin was raised from 10 to 25 ps for this, and two
trial builds gave +4.1 ps flat at 20 ps and +7.9 ps at 25 ps. On the final
build (margin 25 ps, ``make flat-timing clock-report``):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
   * - SS func
     - +7.9 ps
     - +28.9 ps
   * - SS shift
     - +349.9 ps
     - +28.9 ps
   * - FF func
     - +210.5 ps
     - +13.3 ps
   * - FF shift
     - +684.1 ps
     - +13.3 ps

.. list-table::
   :header-rows: 1

   * - level, clock
     - skew at SS
     - skew at FF
     - limit
   * - slice, core_clk
     - 28.8 ps
     - 27.9 ps
     - 30 ps
   * - top, core_clk
     - 48.4 ps
     - 40.9 ps
     - 30 ps, missed
   * - top, ft_clk
     - 4.3 ps
     - 4.8 ps
     - 30 ps
   * - top, reg_clk
     - 2.2 ps
     - 14.5 ps
     - 30 ps
   * - flat, largest boundary register pair
     - 64.4 ps
     - 43.9 ps
     - 150 ps

The top's core_clk skew was 40.6 ps, 64.8 ps, 48.4 ps and 72.3 ps on four
builds that differed only in the grid and the repair margin, so it follows
the repair rounds more than the tree. The slices' flip-flops lie 28.5 to
35.6 ps after the top's mean at SS and 7.5 to 20.2 ps at FF.
