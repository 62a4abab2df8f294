Revision C
==========

The change
----------

Release 1.5 had two faults that only a change of the RTL mends (Design
review, section Revision C). Two ports of one slice that hold
``cons_ready`` low took all 12 entries of its receive buffer, and the slice
stopped for every other port. A stray R beat of a queue whose read still
waited on AR was taken as that read's beat 0, because the ID's outstanding
bit was set at the fetch grant. Revision C is a new layout of both levels
from RTL with the two mends:

- each slice's receive buffer has 20 entries, and a port holds at most one
  descriptor of a slice while two or more other ports each hold two or more
  (``dqe_credit_arbiter``, ``dqe_pkg``);
- the outstanding bit of an ID is set one edge after the AR handshake, from
  the registered handshake and ID (``dqe_axi_read_manager``), and the fetch
  arbiter no longer decodes the granted queue for it.

The first layout of release 1.6 folded revision 2 of the error record into
the RTL and kept ``dqe_top_eco2`` as a copy of the routed top. Sign-off's
frozen check refused that level (``frozen.start is the final layout
itself``), since a metal revision that changes nothing is not one. The RTL
and testbench were then taken back to revision 1 of the record, and revision
2 is made again in metal on the new top as metal revision C1, with the
method of metal revision B1 (section Metal revision C1 below).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.5
     - release 1.6
   * - ``dqe_slice``
     - 25,286 cells
     - 25,349 cells, 3,365 registers
   * - ``dqe_top``
     - 34,461 cells
     - 42,768 cells, 18,239 registers
   * - patched copy of ``dqe_top_eco2``
     - 34,363 cells
     - 42,948 cells, 18,240 registers

Cells are counted as sign-off's size check counts them. The top grows by
8,307 cells, nearly all of them the 32 new receive buffer
entries of 134 bits and their read multiplexers. Synthesis's own estimate
of the layout missed the top's clock by 56 ps, on the path from
``reg_rst_n`` into its reset synchroniser, which the constraints do not
time against core_clk in the layout.

The slice's ECO stage
---------------------

The first build of the slice stopped in the flow's ECO stage after eight
rounds, with setup and hold met and three slew misses left:

.. code-block:: text

   eco: load_slew11534 as BUFx2_ASAP7_75t_L, slew at load_slew11520/A 310.7 and 270.4
   eco: load_slew11534 as BUFx2_ASAP7_75t_SL, slew at load_slew11520/A 286.8 and 256.2
   eco: load_slew9940 as BUFx6f_ASAP7_75t_SL, slew at load_slew9980/A 335.3 and 327.9
   Error: eco.tcl, 676 eco: after 8 rounds of repair: worst setup slack 27.398681,
   worst hold slack 13.043807, slew or load missed, 0 clock branches off

Both nets join two buffers 20 to 23 um apart in the rows along the slice's
south edge, under the ``rsp_`` pins. The route of ``net10315`` ran three
times on M5 from y = 2 um to y = 34 um and back, about 200 um of wire, round
a crowded stretch of M2 to M4 there. A round of the stage routes again only
the nets whose pins changed, so these kept their detours through every
round. The stage now also destroys the routes of the nets that a slew or
load violation names (``flow/eco.tcl``, ``violating_nets``). With that the
stage met setup, hold, slew and load after 7 rounds, and the slice's final
timing was +49.6 ps of setup at SS and +13.0 ps of hold at FF.

Layout
------

The floorplans, grids, trees and settings are those of release 1.5. The
trial build of the working tree at ``ea87cb1`` and the commits after it, at
four threads, and the release build of ``4519626`` wrote the same final
DEFs (``8415fbbc...`` for the slice, ``a3b738da...`` for the top and
``bf81547e...`` for ``dqe_top_eco2``). The slice's is also that of the
first build of release 1.6, whose RTL held revision 2 of the error record
in the top only.

.. list-table:: Flow's final timing at SS and FF (``6_1_final.timing.rpt``)
   :header-rows: 1

   * - level
     - release 1.5 (release build)
     - release 1.6
   * - ``dqe_slice``, setup at SS
     - +48.4 ps (sign-off)
     - +49.6 ps
   * - ``dqe_slice``, hold at FF
     - +12.6 ps (sign-off)
     - +13.0 ps
   * - ``dqe_top``, core_clk setup at SS
     - +64.5 ps (``dqe_top_eco2``), +70.3 ps (``dqe_top``)
     - +25.1 ps (``dqe_top``), +29.2 ps (``dqe_top_eco2``)
   * - ``dqe_top``, core_clk hold at FF
     - +12.9 ps (sign-off)
     - +12.6 ps at both

The top's worst core_clk path at SS in the flow runs from ``core_rst_n``,
whose budget is half the period, through hold buffers into the R valid
register of the AXI read manager. Sign-off, with its own extraction, gives
the top +33.4 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_axi_read_manager.r_valid_q$_SDFF_PP0_
        1   0.6   32.2  103.6 1501.5 v hold29235/Y (HB4xp67_ASAP7_75t_R)
                                 25.1   slack (MET)

The top's ECO stage met setup, hold, slew and load after 4 rounds. In the
first build of release 1.6, with revision 2 of the record in the RTL, the
top's worst path ran from slice 0's receive buffer into port 6's output
register at +32.9 ps. The whole
sign-off runs of the release build are in run record Release sign-off runs,
section Release 1.6.

Metal revision C1
-----------------

The patch table of metal revision B1 named nets of release 1.4's netlist, so
it was made again on the routed top of the trial build of ``ea87cb1``, whose
final DEF the release build reproduces. The read-back multiplexer of the new
netlist keeps each global bit's term apart (bit 32: an OAI22 of the record's
index 3 term and the ID read, bit 33: an OAI21 of the record's term and the
slices' term, bit 9: an AO221 into the result register), so bit 32 takes a
NOR2 of the record's term alone, bit 33 an OAI21 and an inverter that add
the ID read, and bit 9 an AOI21 and an inverter that add OVERRUN at index 4.
The overrun register and its next state take a spare SDFHx1, two NAND2, an
AOI21 and a NOR2 for its read.

The first trial took the reset from ``net9291``, the net that
``error_seen``'s next state reads. Sign-off's frozen check failed on it:

.. code-block:: text

   FAIL  frozen       11 of 13 items passed, 329 s
           fail layer/M7: 1 changes: net9291 (VIA67 gone from 181.264 16.336)
           fail layer/V6: 1 changes: net9291 (VIA67 gone from 181.264 16.336)

The net drives twelve loads and its old wire climbed to M7, which the level
holds, while the patch reroutes a net that gains a pin on M2 to M6 only. The
reset is now taken from ``net9259``, one inverter pair earlier in the same
buffer chain, whose wire stays on M1 to M4. The second trial passed frozen
(13 of 13) and equiv (6 of 6).

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - second trial
   * - spares used
     - 10 from clusters 6, 7 and 15
     - 10 from clusters 6 and 15
   * - nets rerouted
     - 31
     - 29
   * - frozen
     - failed (M7, V6)
     - passed
   * - DRC after the route
     - 0
     - 0
   * - flow setup SS, hold FF
     - +29.2 ps, +12.6 ps
     - +29.2 ps, +12.6 ps

What was not checked
--------------------

- The bound of 19 entries for seven stalled ports is not reached by a test:
  the worst order of ``stalled_in_turn`` fills 18 of slice 1's 20 entries,
  since the second stalled port's output holds one of slice 1's own
  descriptors. The race in which a third port reaches 2 is not provoked,
  and only one, two and seven stalled ports are tested.
- A trial sign-off of the top with ID revision 3, before the RTL went back
  to revision 1 of the record, passed its layout checks (drc, lvs, ir,
  slack among them) and failed gatesim on the old ``slice_collision``; it
  served only to see the layout checks early.
- The first reworked ``slice_collision`` read the crossbar's offers inside
  the design, which sign-off's design check refuses (``bench/inside``); the
  test now judges the order at the ports.
