Timing
======

Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of
``make reports`` in ``build/reports``, made from the build of commit ``8c65dae`` and its sign-off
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
     - +35.5
     - 0.0
     - +24.9
     - 0
     - 0
   * - func
     - TT
     - +175.4
     - 0.0
     - +16.3
     - 0
     - 0
   * - func
     - FF
     - +215.9
     - 0.0
     - +9.5
     - 0
     - 0
   * - shift
     - SS
     - +5552.4
     - 0.0
     - +24.9
     - 0
     - 0
   * - shift
     - TT
     - +5674.9
     - 0.0
     - +16.3
     - 0
     - 0
   * - shift
     - FF
     - +5737.2
     - 0.0
     - +9.5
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
     - +35.5
     - ``u_credit_arbiter.g_queue[2].g_present.u_queue.port[2]$_SDFFE_PP0P_/QN``
     - ``u_credit_arbiter.g_queue[2].g_present.u_queue.overflow$_SDFFE_PP0P_/D``
   * - SS
     - hold
     - +24.9
     - ``rsp_data[205]``
     - ``u_response_writer.beat_data[205]$_DFF_P_/D``
   * - TT
     - setup
     - +175.4
     - ``spare_1_sdfh_1/QN``
     - ``scan_out[7]``
   * - TT
     - hold
     - +16.3
     - ``rsp_data[205]``
     - ``u_response_writer.beat_data[205]$_DFF_P_/D``
   * - FF
     - setup
     - +215.9
     - ``spare_1_sdfh_1/QN``
     - ``scan_out[7]``
   * - FF
     - hold
     - +9.5
     - ``rsp_data[205]``
     - ``u_response_writer.beat_data[205]$_DFF_P_/D``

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
     - +43.2
     - 0.0
     - +31.8
     - 0
     - 0
   * - func
     - TT
     - +190.4
     - 0.0
     - +19.9
     - 0
     - 0
   * - func
     - FF
     - +258.6
     - 0.0
     - +12.3
     - 0
     - 0
   * - shift
     - SS
     - +523.5
     - 0.0
     - +31.8
     - 0
     - 0
   * - shift
     - TT
     - +701.6
     - 0.0
     - +19.9
     - 0
     - 0
   * - shift
     - FF
     - +804.4
     - 0.0
     - +12.3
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
     - +43.2
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[0]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.gen_output[2].desc_q[49]$_DFF_P_/D``
   * - SS
     - hold
     - +31.8
     - ``u_fetch_arbiter.gen_slice[2].u_fetch_buffer.entry_valid_q[3]$_DFF_P_/QN``
     - ``u_fetch_arbiter.gen_slice[2].u_fetch_buffer.entry_valid_q[2]$_DFF_P_/SI``
   * - TT
     - setup
     - +190.4
     - ``core_rst_n``
     - ``u_axi_read_manager.ar_request_q[56]$_SDFF_PP0_/D``
   * - TT
     - hold
     - +19.9
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[5]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.port_open[21]$_DFF_P_/SI``
   * - FF
     - setup
     - +258.6
     - ``ft_rst_n``
     - ``u_pbuf_stage1.data_out[351]$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.3
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[5]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.port_open[21]$_DFF_P_/SI``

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
     - +42.7
     - 0.0
     - +31.8
     - 0
     - 0
   * - func
     - TT
     - +189.1
     - 0.0
     - +19.9
     - 0
     - 0
   * - func
     - FF
     - +258.6
     - 0.0
     - +12.3
     - 0
     - 0
   * - shift
     - SS
     - +523.4
     - 0.0
     - +31.8
     - 0
     - 0
   * - shift
     - TT
     - +701.6
     - 0.0
     - +19.9
     - 0
     - 0
   * - shift
     - FF
     - +804.4
     - 0.0
     - +12.3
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
     - +42.7
     - ``core_rst_n``
     - ``u_axi_read_manager.ar_request_q[56]$_SDFF_PP0_/D``
   * - SS
     - hold
     - +31.8
     - ``u_fetch_arbiter.gen_slice[2].u_fetch_buffer.entry_valid_q[3]$_DFF_P_/QN``
     - ``u_fetch_arbiter.gen_slice[2].u_fetch_buffer.entry_valid_q[2]$_DFF_P_/SI``
   * - TT
     - setup
     - +189.1
     - ``core_rst_n``
     - ``u_axi_read_manager.ar_request_q[56]$_SDFF_PP0_/D``
   * - TT
     - hold
     - +19.9
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[5]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.port_open[21]$_DFF_P_/SI``
   * - FF
     - setup
     - +258.6
     - ``ft_rst_n``
     - ``u_pbuf_stage1.data_out[351]$_SDFF_PP0_/D``
   * - FF
     - hold
     - +12.3
     - ``u_consumer_xbar.gen_buffer[2].u_receive_buffer.u_port_arbiter.after_last[5]$_DFFE_PP_/QN``
     - ``u_consumer_xbar.port_open[21]$_DFF_P_/SI``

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
     - +25.2
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - func
     - hold
     - +30.7
     - 0.0
     - core_clk
   * - ``dqe_top``
     - SS
     - shift
     - setup
     - +510.6
     - 0.0
     - path delay
   * - ``dqe_top``
     - SS
     - shift
     - hold
     - +30.7
     - 0.0
     - core_clk
   * - ``dqe_top``
     - FF
     - func
     - setup
     - +236.6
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
     - +799.3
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
     - +25.2
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - func
     - hold
     - +30.7
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - SS
     - shift
     - setup
     - +510.6
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - SS
     - shift
     - hold
     - +30.7
     - 0.0
     - core_clk
   * - ``dqe_top_eco2``
     - FF
     - func
     - setup
     - +236.5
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
     - +799.3
     - 0.0
     - path delay
   * - ``dqe_top_eco2``
     - FF
     - shift
     - hold
     - +12.7
     - 0.0
     - core_clk
