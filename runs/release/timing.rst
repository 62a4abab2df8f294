Timing
======

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``4519626`` and its sign-off
runs. It is regenerated from each build, never edited by hand.

Each level is timed in its sign-off run on its routed layout at every mode and corner, the top
with its slices as their Liberty views. TNS adds the negative slack of every endpoint.

``dqe_slice``
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - failing setup endpoints
     - failing hold endpoints
   * - func
     - SS
     - +56.9
     - 0.0
     - +30.0
     - 0
     - 0
   * - func
     - TT
     - +159.9
     - 0.0
     - +19.4
     - 0
     - 0
   * - func
     - FF
     - +215.3
     - 0.0
     - +12.8
     - 0
     - 0
   * - shift
     - SS
     - +5545.9
     - 0.0
     - +30.0
     - 0
     - 0
   * - shift
     - TT
     - +5648.9
     - 0.0
     - +19.4
     - 0
     - 0
   * - shift
     - FF
     - +5704.3
     - 0.0
     - +12.8
     - 0
     - 0

The worst path of each functional corner:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack (ps)
     - from
     - to
   * - SS
     - setup
     - +56.9
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[8].g_present.u_queue.port[2]$_SDFFE_PP0P_/D``
   * - SS
     - hold
     - +30.0
     - ``u_context_pipeline.freed_last_member[2]$_SDFFE_PP0P_/QN``
     - ``u_context_pipeline.freed_flag[38]$_SDFF_PP0_/SI``
   * - TT
     - setup
     - +159.9
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[8].g_present.u_queue.port[2]$_SDFFE_PP0P_/D``
   * - TT
     - hold
     - +19.4
     - ``u_credit_arbiter.g_queue[1].g_present.u_queue.port[0]$_SDFFE_PP0P_/QN``
     - ``u_credit_arbiter.g_queue[1].g_present.u_queue.port[2]$_SDFFE_PP0P_/SI``
   * - FF
     - setup
     - +215.3
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[8].g_present.u_queue.port[2]$_SDFFE_PP0P_/D``
   * - FF
     - hold
     - +12.8
     - ``u_credit_arbiter.port_pending[3]$_SDFF_PP0_/QN``
     - ``u_credit_arbiter.g_queue[48].g_present.u_queue.port[2]$_SDFFE_PP0P_/SI``

``dqe_top``
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - failing setup endpoints
     - failing hold endpoints
   * - func
     - SS
     - +33.4
     - 0.0
     - +29.6
     - 0
     - 0
   * - func
     - TT
     - +181.6
     - 0.0
     - +19.3
     - 0
     - 0
   * - func
     - FF
     - +251.0
     - 0.0
     - +12.5
     - 0
     - 0
   * - shift
     - SS
     - +762.5
     - 0.0
     - +29.6
     - 0
     - 0
   * - shift
     - TT
     - +872.0
     - 0.0
     - +19.3
     - 0
     - 0
   * - shift
     - FF
     - +930.4
     - 0.0
     - +12.5
     - 0
     - 0

The worst path of each functional corner:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack (ps)
     - from
     - to
   * - SS
     - setup
     - +33.4
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - SS
     - hold
     - +29.6
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.u_port_arbiter.after_last[4]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[1].u_receive_buffer.head[29]$_DFFE_PP_/SI``
   * - TT
     - setup
     - +181.6
     - ``core_rst_n``
     - ``u_slice_reset0.rst_n_out$_DFF_P_/D``
   * - TT
     - hold
     - +19.3
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[2]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[3]$_DFFE_PP_/SI``
   * - FF
     - setup
     - +251.0
     - ``core_rst_n``
     - ``u_slice_reset0.rst_n_out$_DFF_P_/D``
   * - FF
     - hold
     - +12.5
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[2]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[3]$_DFFE_PP_/SI``

``dqe_top_eco2``
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - failing setup endpoints
     - failing hold endpoints
   * - func
     - SS
     - +33.4
     - 0.0
     - +29.6
     - 0
     - 0
   * - func
     - TT
     - +184.2
     - 0.0
     - +19.3
     - 0
     - 0
   * - func
     - FF
     - +251.0
     - 0.0
     - +12.5
     - 0
     - 0
   * - shift
     - SS
     - +762.4
     - 0.0
     - +29.6
     - 0
     - 0
   * - shift
     - TT
     - +872.0
     - 0.0
     - +19.3
     - 0
     - 0
   * - shift
     - FF
     - +930.3
     - 0.0
     - +12.5
     - 0
     - 0

The worst path of each functional corner:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack (ps)
     - from
     - to
   * - SS
     - setup
     - +33.4
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - SS
     - hold
     - +29.6
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.u_port_arbiter.after_last[4]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[1].u_receive_buffer.head[29]$_DFFE_PP_/SI``
   * - TT
     - setup
     - +184.2
     - ``core_rst_n``
     - ``u_slice_reset0.rst_n_out$_DFF_P_/D``
   * - TT
     - hold
     - +19.3
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[2]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[3]$_DFFE_PP_/SI``
   * - FF
     - setup
     - +251.0
     - ``core_rst_n``
     - ``u_slice_reset0.rst_n_out$_DFF_P_/D``
   * - FF
     - hold
     - +12.5
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[2]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[3]$_DFFE_PP_/SI``

Across the hierarchy
--------------------

The flat runs of ``make flat-timing`` time each routed top with the routed slice netlist and
parasitics in each of its four instances. Each row is the worst clock group of its run.

.. list-table::
   :header-rows: 1

   * - top
     - corner
     - mode
     - check
     - WNS (ps)
     - TNS (ps)
     - worst group
   * - ``dqe_top``
     - SS
     - func
     - setup
     - +26.9
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - func
     - hold
     - +30.1
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - shift
     - setup
     - +751.3
     - 0.0
     - path delay
   * - ``dqe_top``
     - SS
     - shift
     - hold
     - +30.1
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - setup
     - +246.7
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - hold
     - +12.6
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - shift
     - setup
     - +927.4
     - 0.0
     - path delay
   * - ``dqe_top``
     - FF
     - shift
     - hold
     - +12.6
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - setup
     - +27.1
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - hold
     - +30.3
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - shift
     - setup
     - +751.2
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - SS
     - shift
     - hold
     - +30.3
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - setup
     - +246.7
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - hold
     - +12.6
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - shift
     - setup
     - +927.3
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - FF
     - shift
     - hold
     - +12.6
     - 0.0
     - core_clk
