Timing
======

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``f3c83e1`` and its sign-off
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
     - +30.0
     - 0.0
     - +29.0
     - 0
     - 0
   * - func
     - TT
     - +169.1
     - 0.0
     - +19.6
     - 0
     - 0
   * - func
     - FF
     - +208.2
     - 0.0
     - +12.1
     - 0
     - 0
   * - shift
     - SS
     - +5564.5
     - 0.0
     - +29.0
     - 0
     - 0
   * - shift
     - TT
     - +5685.4
     - 0.0
     - +19.6
     - 0
     - 0
   * - shift
     - FF
     - +5734.3
     - 0.0
     - +12.1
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
     - +30.0
     - ``u_credit_arbiter.request_queue[25]$_DFF_P_/QN``
     - ``u_credit_arbiter.g_queue[33].g_present.u_queue.overflow$_SDFFE_PP0P_/D``
   * - SS
     - hold
     - +29.0
     - ``u_credit_arbiter.request_valid[1]$_SDFF_PP0_/QN``
     - ``u_credit_arbiter.g_queue[19].g_present.u_queue.credit[7]$_SDFF_PP0_/SI``
   * - TT
     - setup
     - +169.1
     - ``u_credit_arbiter.g_fifo[2].u_fifo.tail[2]$_SDFFE_PP0P_/QN``
     - ``scan_out[7]``
   * - TT
     - hold
     - +19.6
     - ``u_credit_arbiter.g_queue[18].g_present.u_queue.port[2]$_SDFFE_PP0P_/QN``
     - ``u_credit_arbiter.g_queue[18].g_present.u_queue.port[0]$_SDFFE_PP0P_/SI``
   * - FF
     - setup
     - +208.2
     - ``u_credit_arbiter.g_fifo[2].u_fifo.tail[2]$_SDFFE_PP0P_/QN``
     - ``scan_out[7]``
   * - FF
     - hold
     - +12.1
     - ``u_credit_arbiter.g_queue[18].g_present.u_queue.port[2]$_SDFFE_PP0P_/QN``
     - ``u_credit_arbiter.g_queue[18].g_present.u_queue.port[0]$_SDFFE_PP0P_/SI``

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
     - +58.0
     - 0.0
     - +31.1
     - 0
     - 0
   * - func
     - TT
     - +202.4
     - 0.0
     - +18.6
     - 0
     - 0
   * - func
     - FF
     - +272.4
     - 0.0
     - +12.1
     - 0
     - 0
   * - shift
     - SS
     - +797.2
     - 0.0
     - +31.1
     - 0
     - 0
   * - shift
     - TT
     - +893.1
     - 0.0
     - +18.6
     - 0
     - 0
   * - shift
     - FF
     - +941.9
     - 0.0
     - +12.1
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
     - +58.0
     - ``cons_ready[3]``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.used[11]$_DFF_P_/D``
   * - SS
     - hold
     - +31.1
     - ``u_consumer_xbar.port_open[27]$_DFF_P_/QN``
     - ``u_consumer_xbar.port_open[25]$_DFF_P_/SI``
   * - TT
     - setup
     - +202.4
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - TT
     - hold
     - +18.6
     - ``u_consumer_xbar.port_open[27]$_DFF_P_/QN``
     - ``u_consumer_xbar.port_open[25]$_DFF_P_/SI``
   * - FF
     - setup
     - +272.4
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.1
     - ``cons_req_queue[15]``
     - ``u_consumer_xbar.request_valid[1]$_DFF_P_/D``

Across the hierarchy
--------------------

The flat runs of ``make flat-timing`` time the routed top with the routed slice netlist and
parasitics in each of its four instances. Each row is the worst clock group of its run.

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - check
     - WNS (ps)
     - TNS (ps)
     - worst group
   * - SS
     - func
     - setup
     - +10.6
     - 0.0
     - core_clk
   * - SS
     - func
     - hold
     - +29.3
     - 0.0
     - core_clk
   * - SS
     - shift
     - setup
     - +799.5
     - 0.0
     - path delay
   * - SS
     - shift
     - hold
     - +29.3
     - 0.0
     - core_clk
   * - FF
     - func
     - setup
     - +265.0
     - 0.0
     - core_clk
   * - FF
     - func
     - hold
     - +12.5
     - 0.0
     - core_clk
   * - FF
     - shift
     - setup
     - +942.8
     - 0.0
     - path delay
   * - FF
     - shift
     - hold
     - +12.5
     - 0.0
     - core_clk
