Timing
======

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``6fe3905`` and its sign-off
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
     - +32.4
     - 0.0
     - +31.6
     - 0
     - 0
   * - func
     - TT
     - +168.0
     - 0.0
     - +19.7
     - 0
     - 0
   * - func
     - FF
     - +235.5
     - 0.0
     - +14.0
     - 0
     - 0
   * - shift
     - SS
     - +5521.4
     - 0.0
     - +31.6
     - 0
     - 0
   * - shift
     - TT
     - +5657.0
     - 0.0
     - +19.7
     - 0
     - 0
   * - shift
     - FF
     - +5724.5
     - 0.0
     - +14.0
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
     - +32.4
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[14].g_present.u_queue.slot_state[3]$_SDFFE_PP0P_/D``
   * - SS
     - hold
     - +31.6
     - ``u_context_pipeline.stage_queue[4]$_SDFF_PP0_/QN``
     - ``u_context_pipeline.stage_queue[5]$_SDFF_PP0_/SI``
   * - TT
     - setup
     - +168.0
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[4].g_present.u_queue.port[0]$_SDFFE_PP0P_/D``
   * - TT
     - hold
     - +19.7
     - ``u_context_pipeline.stage_queue[4]$_SDFF_PP0_/QN``
     - ``u_context_pipeline.stage_queue[5]$_SDFF_PP0_/SI``
   * - FF
     - setup
     - +235.5
     - ``core_rst_n``
     - ``u_credit_arbiter.g_queue[4].g_present.u_queue.port[0]$_SDFFE_PP0P_/D``
   * - FF
     - hold
     - +14.0
     - ``u_fetch_requester.credit_return$_SDFF_PP0_/QN``
     - ``u_context_pipeline.write_queue[2]$_SDFF_PP0_/SI``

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
     - +41.2
     - 0.0
     - +32.6
     - 0
     - 0
   * - func
     - TT
     - +184.2
     - 0.0
     - +19.4
     - 0
     - 0
   * - func
     - FF
     - +258.0
     - 0.0
     - +12.1
     - 0
     - 0
   * - shift
     - SS
     - +760.5
     - 0.0
     - +32.6
     - 0
     - 0
   * - shift
     - TT
     - +881.2
     - 0.0
     - +19.4
     - 0
     - 0
   * - shift
     - FF
     - +937.8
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
     - +41.2
     - ``core_rst_n``
     - ``u_axi_read_manager.u_ar_clock_gate.u_icg/ENA``
   * - SS
     - hold
     - +32.6
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``
   * - TT
     - setup
     - +184.2
     - ``core_rst_n``
     - ``u_axi_read_manager.u_ar_clock_gate.u_icg/ENA``
   * - TT
     - hold
     - +19.4
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``
   * - FF
     - setup
     - +258.0
     - ``core_rst_n``
     - ``u_axi_read_manager.ar_request_q[31]$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.1
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``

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
     - +41.2
     - 0.0
     - +32.6
     - 0
     - 0
   * - func
     - TT
     - +185.2
     - 0.0
     - +19.4
     - 0
     - 0
   * - func
     - FF
     - +258.4
     - 0.0
     - +12.1
     - 0
     - 0
   * - shift
     - SS
     - +760.5
     - 0.0
     - +32.6
     - 0
     - 0
   * - shift
     - TT
     - +881.2
     - 0.0
     - +19.4
     - 0
     - 0
   * - shift
     - FF
     - +937.8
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
     - +41.2
     - ``core_rst_n``
     - ``u_axi_read_manager.u_ar_clock_gate.u_icg/ENA``
   * - SS
     - hold
     - +32.6
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``
   * - TT
     - setup
     - +185.2
     - ``core_rst_n``
     - ``u_axi_read_manager.u_ar_clock_gate.u_icg/ENA``
   * - TT
     - hold
     - +19.4
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``
   * - FF
     - setup
     - +258.4
     - ``core_rst_n``
     - ``u_axi_read_manager.ar_request_q[31]$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.1
     - ``u_consumer_xbar.port_open[31]$_DFF_P_/QN``
     - ``u_consumer_xbar.gen_buffer[3].u_receive_buffer.u_port_arbiter.after_last[7]$_DFFE_PP_/SI``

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
     - +16.5
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - func
     - hold
     - +31.6
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - shift
     - setup
     - +750.4
     - 0.0
     - path delay
   * - ``dqe_top``
     - SS
     - shift
     - hold
     - +31.6
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - setup
     - +259.9
     - 0.0
     - ft_clk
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
     - +934.4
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
     - +16.5
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - hold
     - +31.6
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - shift
     - setup
     - +750.4
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - SS
     - shift
     - hold
     - +31.6
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - setup
     - +259.9
     - 0.0
     - ft_clk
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
     - +934.4
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - FF
     - shift
     - hold
     - +12.7
     - 0.0
     - core_clk
