Timing
======

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``1ead0af`` and its sign-off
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
     - +48.4
     - 0.0
     - +28.3
     - 0
     - 0
   * - func
     - TT
     - +175.6
     - 0.0
     - +19.9
     - 0
     - 0
   * - func
     - FF
     - +242.2
     - 0.0
     - +12.6
     - 0
     - 0
   * - shift
     - SS
     - +5539.2
     - 0.0
     - +28.3
     - 0
     - 0
   * - shift
     - TT
     - +5664.6
     - 0.0
     - +19.9
     - 0
     - 0
   * - shift
     - FF
     - +5731.2
     - 0.0
     - +12.6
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
     - +48.4
     - ``u_credit_arbiter.g_queue[61].g_present.u_queue.port[0]$_SDFFE_PP0P_/QN``
     - ``u_credit_arbiter.g_queue[31].g_present.u_queue.waiting$_SDFF_PP0_/D``
   * - SS
     - hold
     - +28.3
     - ``u_context_pipeline.stage_queue[1]$_SDFF_PP0_/QN``
     - ``u_credit_arbiter.g_queue[38].g_present.u_queue.read_index[1]$_SDFFE_PP0P_/SI``
   * - TT
     - setup
     - +175.6
     - ``core_rst_n``
     - ``u_credit_arbiter.request_valid[3]$_SDFF_PP0_/D``
   * - TT
     - hold
     - +19.9
     - ``u_context_pipeline.stage_queue[1]$_SDFF_PP0_/QN``
     - ``u_credit_arbiter.g_queue[38].g_present.u_queue.read_index[1]$_SDFFE_PP0P_/SI``
   * - FF
     - setup
     - +242.2
     - ``core_rst_n``
     - ``u_credit_arbiter.request_valid[3]$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.6
     - ``u_context_pipeline.stage_queue[1]$_SDFF_PP0_/QN``
     - ``u_credit_arbiter.g_queue[38].g_present.u_queue.read_index[1]$_SDFFE_PP0P_/SI``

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
     - +74.6
     - 0.0
     - +31.5
     - 0
     - 0
   * - func
     - TT
     - +221.6
     - 0.0
     - +19.4
     - 0
     - 0
   * - func
     - FF
     - +294.1
     - 0.0
     - +12.9
     - 0
     - 0
   * - shift
     - SS
     - +804.7
     - 0.0
     - +31.5
     - 0
     - 0
   * - shift
     - TT
     - +895.9
     - 0.0
     - +19.4
     - 0
     - 0
   * - shift
     - FF
     - +942.8
     - 0.0
     - +12.9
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
     - +74.6
     - ``m_axi_rid[0]``
     - ``u_axi_read_manager.r_id_low_q[13]$_DFF_P_/D``
   * - SS
     - hold
     - +31.5
     - ``u_consumer_xbar.port_open[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[0]$_DFF_P_/SI``
   * - TT
     - setup
     - +221.6
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - TT
     - hold
     - +19.4
     - ``u_consumer_xbar.port_open[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[0]$_DFF_P_/SI``
   * - FF
     - setup
     - +294.1
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.9
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.head[6]$_DFFE_PP_/SI``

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
     - +76.3
     - 0.0
     - +31.5
     - 0
     - 0
   * - func
     - TT
     - +222.3
     - 0.0
     - +19.4
     - 0
     - 0
   * - func
     - FF
     - +293.2
     - 0.0
     - +12.9
     - 0
     - 0
   * - shift
     - SS
     - +804.7
     - 0.0
     - +31.5
     - 0
     - 0
   * - shift
     - TT
     - +895.9
     - 0.0
     - +19.4
     - 0
     - 0
   * - shift
     - FF
     - +942.8
     - 0.0
     - +12.9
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
     - +76.3
     - ``m_axi_rid[0]``
     - ``u_axi_read_manager.r_id_low_q[13]$_DFF_P_/D``
   * - SS
     - hold
     - +31.5
     - ``u_consumer_xbar.port_open[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[0]$_DFF_P_/SI``
   * - TT
     - setup
     - +222.3
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - TT
     - hold
     - +19.4
     - ``u_consumer_xbar.port_open[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[0]$_DFF_P_/SI``
   * - FF
     - setup
     - +293.2
     - ``core_rst_n``
     - ``u_axi_read_manager.r_valid_q$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.9
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.waiting[3]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[0].u_receive_buffer.head[6]$_DFFE_PP_/SI``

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
     - +29.5
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - func
     - hold
     - +28.1
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - shift
     - setup
     - +802.8
     - 0.0
     - path delay
   * - ``dqe_top``
     - SS
     - shift
     - hold
     - +28.1
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - setup
     - +280.2
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - hold
     - +12.7
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - shift
     - setup
     - +941.6
     - 0.0
     - path delay
   * - ``dqe_top``
     - FF
     - shift
     - hold
     - +12.7
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - setup
     - +29.5
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - hold
     - +28.1
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - shift
     - setup
     - +802.8
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - SS
     - shift
     - hold
     - +28.1
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - setup
     - +280.1
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - hold
     - +12.7
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - shift
     - setup
     - +941.6
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - FF
     - shift
     - hold
     - +12.7
     - 0.0
     - core_clk
