{
  "top": "dqe_slice",
  "files": [
    "rtl/dqe_pkg.sv",
    "rtl/dqe_clock_gate.sv",
    "rtl/dqe_grouped_picker.sv",
    "rtl/dqe_context_pipeline.sv",
    "rtl/dqe_credit_queue.sv",
    "rtl/dqe_inflight_fifo.sv",
    "rtl/dqe_credit_arbiter.sv",
    "rtl/dqe_dequeue_output.sv",
    "rtl/dqe_fetch_requester.sv",
    "rtl/dqe_response_writer.sv",
    "rtl/dqe_rf_128x64.sv",
    "rtl/dqe_rf_64x64.sv",
    "rtl/dqe_slice_registers.sv",
    "rtl/dqe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dqe_tb",
    "files": [
      "rtl/dqe_axi_read_manager.sv",
      "rtl/dqe_xbar_arbiter.sv",
      "rtl/dqe_receive_buffer.sv",
      "rtl/dqe_consumer_xbar.sv",
      "rtl/dqe_fetch_buffer.sv",
      "rtl/dqe_fetch_arbiter.sv",
      "rtl/dqe_pbuf_stage.sv",
      "rtl/dqe_sync.sv",
      "rtl/dqe_register_port_cfg.sv",
      "rtl/dqe_global_registers.sv",
      "rtl/dqe_register_port_core.sv",
      "rtl/dqe_register_port.sv",
      "rtl/dqe_response_router.sv",
      "rtl/dqe_reset_stage.sv",
      "rtl/dqe_top.sv",
      "tb/dqe_tb_pkg.sv",
      "tb/dqe_tb_memory.sv",
      "tb/dqe_reference_queue.sv",
      "tb/dqe_reference.sv",
      "tb/dqe_tb_host.sv",
      "tb/dqe_tb_consumer.sv",
      "tb/dqe_tb_cfg.sv",
      "tb/dqe_tb_pbuf.sv",
      "tb/dqe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency,stalled_port_holdings",
      "+test=drain",
      "+test=resets,error_record_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=core_reset_traffic,reg_reset_slice_access +seed=4",
      "+test=reg_handshake_reset +seed=5",
      "+test=port_binding,stalled_port,slow_port_fairness,two_stalled_ports,stalled_in_turn,full_receive_buffer,three_ready_ports,slow_port_turns,stalled_port_rates +seed=6",
      "+test=ar_backpressure,pending_disable,fetch_wait,stray_beat,fetch_neighbour_turns +seed=7",
      "+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8",
      "+test=all_queues,error_response +seed=9",
      "+test=reinit_outstanding,disable_in_flight,control_port_change,slice_collision,slow_port_neighbours +seed=10",
      "+test=event_burst,late_link,slow_ports_turns +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dqe_reference.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dqe_slice/settings.tcl",
    "sdc": [
      "constraints/dqe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
