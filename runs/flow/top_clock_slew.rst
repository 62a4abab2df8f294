Clock pin slew at the slice reset registers
===========================================

The first clean ``make signoff`` of this session, at ``f0dd73d`` (top grid
with the second M8 straps, slice with its tree trims and four repair
rounds), failed two checks, one at each level:

.. code-block:: text

   dqe_slice  FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst hold10289/A 0.3382 ns (at most 0.32)
   dqe_top    FAIL  clocks       20 of 22 items passed
           fail slew/func/TT: 65.58 ps (at most 60), u_slice_reset0.rst_n_out$_DFF_P_/CLK; 1 of 13614 pins over

The slice's miss and its fix (a check of the last round's routes, up to
eight rounds) are in run record Clock tree of the slice: gated branches.

Cause at the top
----------------

The register of the core reset for slice 0 sits under the slice's
``core_rst_n`` pin, away from the band. The south band's tree gave it to a
leaf buffer (``clkbuf_leaf_16_clock_south_out``, BUFx12f) with two other
flip-flops, ``u_core_reset.rst_n_out`` and ``u_response_router.rsp_valid[0]``,
over a long wire. The flow's own final report showed the same:

.. code-block:: text

   TT core_clk: worst clock pin slew 64.3 ps at u_slice_reset0.rst_n_out$_DFF_P_/CLK

At TT the flip-flop arrived at 348.4 ps against the top's mean of 338.9 ps
and latest of 351.9 ps (a scratch script of the clock check's loading, not
committed). The trims of the repair rounds sharpen a slow leaf by resizing
it, and no size of the leaf reached the limit over that wire, so the leaf
was left as it was.

Fix
---

``flow/eco.tcl`` (``f67499c``): a flip-flop that no size of its leaf buffer
reaches within the tree's limit (60 ps, judged at SS in the rounds'
session, so stricter than sign-off's TT) gets a buffer of its own beside it,
fed from the net that feeds the leaf, so it stays at the leaf's depth. Of the
sizes, the one nearest the mean arrival at both corners is kept, provided
the leaf's other flip-flops that met the limit still meet it.

On the top of ``f0dd73d``, its repair rounds and final stage rerun from its
detailed route with the fix (a scratch checkout, four threads):

.. code-block:: text

   clock: u_slice_reset0.rst_n_out$_DFF_P_/CLK behind its own BUFx6f_ASAP7_75t_R from clknet_4_0__f_clock_south_out, edge 40.6 ps instead of 73.9, +9.2 and +1.5 ps from the mean
   TT core_clk: worst clock pin slew 38.7 ps at u_slice_reset3.rst_n_out$_DFF_P_/CLK
   SS core_clk setup: WNS 25.0 ps, TNS 0.0 ps, 0 failing endpoints
   FF core_clk hold: WNS 12.6 ps, TNS 0.0 ps, 0 failing endpoints

That run was of a first version, which also reported
``u_core_reset.rst_n_out`` as not mendable, since its trials counted the
reset register's slow edge against it. The committed version counts only
the flip-flops of the leaf that met the limit, and its rerun on the same
top mended both:

.. code-block:: text

   clock: u_core_reset.rst_n_out$_DFF_P_/CLK behind its own BUFx6f_ASAP7_75t_R from clknet_4_0__f_clock_south_out, edge 45.0 ps instead of 66.8, +4.2 and -2.5 ps from the mean
   clock: u_slice_reset0.rst_n_out$_DFF_P_/CLK behind its own BUFx6f_ASAP7_75t_R from clknet_4_0__f_clock_south_out, edge 18.1 ps instead of 62.0, +23.6 and +6.5 ps from the mean
   TT core_clk: worst clock pin slew 38.7 ps at u_slice_reset3.rst_n_out$_DFF_P_/CLK
   SS core_clk setup: WNS 22.0 ps, TNS 0.0 ps, 0 failing endpoints
   FF core_clk hold: WNS 12.6 ps, TNS 0.0 ps, 0 failing endpoints

It left ``u_slice_reset0.rst_n_out`` 23.6 ps after the mean at SS, which is
likely more than the top's skew check (30 ps among its flip-flops) allows,
since every size that met the slew limit arrived at least that late. The
clock check was not run on that layout. The fix thus mends the edge and
can cost skew, and a far register is better placed near its leaf or given
its own leaf by the tree builder.

At ``ab3406a`` the top's tree came out differently (the slice's views had
changed) and no leaf needed the fix: the flow's worst clock pin slew was
39.9 ps at TT. Its repair rounds and final stage rerun from the detailed
route of the clean build of ``ab3406a`` with the fix gave the same final DEF
as that build (``171487d1019b19700cfce84f5e6ff673``), so the release build
stands for the commit with the fix.
