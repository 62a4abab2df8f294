module dqe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dqe_tb_pkg::*;

  // clocks and resets
  logic core_clk = 0;
  logic ft_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic ft_rst_n = 0;
  logic reg_rst_n = 0;
  real core_period = 1.111;
  real ft_period = 1.176;
  real reg_period = 5.0;

  // ports of the engine
  logic          scan_en = 0;
  logic [42:0]   scan_in = '0;
  logic [42:0]   scan_out;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [7:0]    m_axi_arid;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [7:0]    m_axi_rid;
  logic [255:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic [7:0]    cons_req_valid;
  logic [63:0]   cons_req_queue;
  logic [31:0]   cons_req_credit;
  logic [7:0]    cons_valid;
  logic [7:0]    cons_ready;
  logic [63:0]   cons_queue;
  logic [1023:0] cons_desc;
  logic          cfg_req;
  logic          cfg_write;
  logic [15:0]   cfg_addr;
  logic [63:0]   cfg_wdata;
  logic          cfg_ack;
  logic          cfg_error;
  logic [63:0]   cfg_rdata;
  logic [575:0]  pbuf_in;
  logic [575:0]  pbuf_out;

  dqe_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ft_clk          (ft_clk),
    .ft_rst_n        (ft_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .cons_req_valid  (cons_req_valid),
    .cons_req_queue  (cons_req_queue),
    .cons_req_credit (cons_req_credit),
    .cons_valid      (cons_valid),
    .cons_ready      (cons_ready),
    .cons_queue      (cons_queue),
    .cons_desc       (cons_desc),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .pbuf_in         (pbuf_in),
    .pbuf_out        (pbuf_out)
  );

  dqe_tb_host u_host (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  dqe_tb_consumer u_consumer (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .request_valid  (cons_req_valid),
    .request_queue  (cons_req_queue),
    .request_credit (cons_req_credit),
    .valid          (cons_valid),
    .ready          (cons_ready),
    .queue          (cons_queue)
  );

  dqe_tb_cfg u_cfg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_error (cfg_error),
    .cfg_rdata (cfg_rdata)
  );

  dqe_tb_pbuf u_pbuf (
    .ft_clk   (ft_clk),
    .ft_rst_n (ft_rst_n),
    .pbuf_in  (pbuf_in),
    .pbuf_out (pbuf_out)
  );

  dqe_tb_memory memory;
  dqe_reference reference;

  // clocks with unrelated phases; a period in whole picoseconds is split
  // into unequal halves so that it is kept exactly
  task automatic run_clock(ref logic clock, input real period, input real phase);
    real high;
    real low;
    high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    low = period - high;
    #(phase);
    forever begin
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(low);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      run_clock(core_clk, core_period, 0.37);
      run_clock(ft_clk, ft_period, 0.813);
      run_clock(reg_clk, reg_period, 2.291);
    join_none
  end

  // monitor state
  int queues_per_slice = dqe_pkg::QUEUES_PER_SLICE;
  bit checking = 0;
  int core_reset_edges = 0;
  bit core_reset_seen = 0;
  longint beats_accepted = 0;
  longint reads_accepted = 0;
  longint delivered_port[8];
  longint delivered_slice[4];
  longint delivered_slice_port[4][8];
  longint delivered_total = 0;
  longint delivered_queue[256];
  longint read_cycle[256];

  // grants of one slice from each descriptor of a queue to its next
  int gap_slice = -1;
  longint gap_serial = 0;
  longint gap_last[256];
  longint gap_worst[256];

  bit ar_waiting = 0;
  logic [84:0] ar_held = '0;
  bit cons_waiting[8];
  logic [135:0] cons_held[8];
  longint watchdog_cycles = 400000;
  bit xcheck_from_start = 0;
  bit trace = 0;

  // latency records
  bit chase_armed[256];
  longint chase_complete[256];
  int chase_window[256];
  longint chase_gap[256];
  bit chase_ahead[256];
  int chase_queue[$];
  int chase_cycles[$];
  bit chase_qualified[$];
  bit dequeue_watch[256];
  bit dequeue_armed[256];
  longint dequeue_request[256];
  int dequeue_queue[$];
  int dequeue_cycles[$];

  // reads of a slice on AR while one of its queues waits
  int wait_queue = -1;
  int wait_reads[256];
  int wait_others = 0;
  bit wait_passed = 0;
  longint wait_start = 0;

  // port order records for the fairness tests
  int port_trace_port = -1;
  int port_trace[$];
  bit log_deliveries = 0;
  int delivery_log[8][$];

  // descriptors of one queue as delivered, and the address of each queue's
  // last read on AR
  int watch_queue = -1;
  logic [127:0] watch_descriptors[$];
  logic [63:0] last_read_address[256];

  initial begin
    for (int port = 0; port < 8; port++) begin
      delivered_port[port] = 0;
      cons_waiting[port] = 0;
      cons_held[port] = '0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      delivered_slice[slice] = 0;
      for (int port = 0; port < 8; port++) begin
        delivered_slice_port[slice][port] = 0;
      end
    end
    for (int q = 0; q < 256; q++) begin
      delivered_queue[q] = 0;
      gap_last[q] = -1;
      gap_worst[q] = 0;
      read_cycle[q] = 0;
      last_read_address[q] = '0;
      chase_armed[q] = 0;
      chase_complete[q] = 0;
      chase_window[q] = 0;
      chase_gap[q] = 0;
      chase_ahead[q] = 0;
      dequeue_watch[q] = 0;
      dequeue_armed[q] = 0;
      dequeue_request[q] = 0;
    end
  end

  // control outputs must be known once their domain has been reset
  always @(posedge core_clk) begin
    if (core_reset_seen || xcheck_from_start) begin
      if ($isunknown(m_axi_arvalid) || $isunknown(m_axi_rready) || $isunknown(cons_valid)
          || $isunknown(scan_out[39:0])) begin
        fail($sformatf("unknown core_clk control output: arvalid %b rready %b cons_valid %b scan_out %b",
                       m_axi_arvalid, m_axi_rready, cons_valid, scan_out[39:0]));
      end
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})) begin
        fail("unknown AR payload with m_axi_arvalid high");
      end
      for (int port = 0; port < 8; port++) begin
        if (cons_valid[port] === 1'b1 && $isunknown({cons_queue[8 * port +: 8], cons_desc[128 * port +: 128]})) begin
          fail($sformatf("unknown descriptor on port %0d with cons_valid high", port));
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (u_cfg.reset_seen || xcheck_from_start) begin
      if ($isunknown(cfg_ack) || $isunknown(scan_out[42])) begin
        fail($sformatf("unknown reg_clk control output: cfg_ack %b scan_out[42] %b", cfg_ack, scan_out[42]));
      end
      if (cfg_ack === 1'b1 && $isunknown({cfg_error, cfg_rdata})) begin
        fail("unknown cfg_error or cfg_rdata with cfg_ack high");
      end
    end
  end

  always @(posedge ft_clk) begin
    if (u_pbuf.armed || xcheck_from_start) begin
      if ($isunknown(scan_out[41:40]) || $isunknown(pbuf_out)) begin
        fail("unknown ft_clk output (pbuf_out or scan_out[41:40])");
      end
    end
  end

  // The monitor sees the pin one core_clk cycle late. The host read port is
  // reset by the pin itself and must be low from the first such edge, the
  // engine's other ports follow a register stage and are low from the second.
  logic engine_rst_n = 1'b1;

  always @(posedge core_clk) begin
    engine_rst_n <= core_rst_n;
  end

  // every transfer seen at the ports goes to the reference model
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
      $fatal(1, "BENCH FAIL watchdog");
    end

    if (!engine_rst_n) begin
      core_reset_edges++;
      core_reset_seen = 1;
      reference.reset();
      if (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0) begin
        fail($sformatf("core reset: arvalid %b rready %b after an edge with core_rst_n low, both must be low",
                       m_axi_arvalid, m_axi_rready));
      end
      if (core_reset_edges > 1 && cons_valid !== 8'd0) begin
        fail($sformatf("core reset: cons_valid %b, must be low", cons_valid));
      end
      ar_waiting = 0;
      for (int port = 0; port < 8; port++) begin
        cons_waiting[port] = 0;
      end
      for (int q = 0; q < 256; q++) begin
        chase_armed[q] = 0;
        dequeue_armed[q] = 0;
      end
    end else if (core_reset_seen) begin
      core_reset_edges = 0;
      if (m_axi_rready !== 1'b1) begin
        fail("m_axi_rready low out of core reset");
      end

      // R beats
      if (m_axi_rvalid && m_axi_rready) begin
        int code;
        int id;
        id = int'(m_axi_rid);
        beats_accepted++;
        code = reference.read_beat(id, m_axi_rresp);
        if (trace) $display("trace %0d R id %0d resp %0d result %0d", core_cycle, id, m_axi_rresp, code);
        if (code == 2) begin
          chase_armed[id] = 1;
          chase_complete[id] = core_cycle;
          chase_window[id] = reference.queues[id].window_at_complete;
          chase_gap[id] = core_cycle - reference.queues[id].block_done_cycle;
          chase_ahead[id] = count_ahead(reference.queues[id].posted, reference.queues[id].fetched);
        end
      end

      // descriptors
      for (int port = 0; port < 8; port++) begin
        int id;
        logic [127:0] value;
        id = int'(cons_queue[8 * port +: 8]);
        value = cons_desc[128 * port +: 128];
        if (cons_valid[port] === 1'b1) begin
          if (cons_waiting[port] && {cons_queue[8 * port +: 8], value} !== cons_held[port]) begin
            fail($sformatf("port %0d changed its descriptor before cons_ready", port));
          end
          if (dequeue_armed[id]) begin
            dequeue_armed[id] = 0;
            dequeue_queue.push_back(id);
            dequeue_cycles.push_back(int'(core_cycle - dequeue_request[id]));
          end
          if (cons_ready[port]) begin
            if (trace) $display("trace %0d port %0d queue %0d %s", core_cycle, port, id, memory.describe(value));
            reference.deliver(port, id, value);
            delivered_port[port]++;
            delivered_slice[id / 64]++;
            delivered_slice_port[id / 64][port]++;
            if (id / 64 == gap_slice) begin
              gap_serial++;
              if (gap_last[id] >= 0 && gap_serial - gap_last[id] > gap_worst[id]) begin
                gap_worst[id] = gap_serial - gap_last[id];
              end
              gap_last[id] = gap_serial;
            end
            delivered_queue[id]++;
            delivered_total++;
            cons_waiting[port] = 0;
            if (port == port_trace_port) begin
              port_trace.push_back(id);
            end
            if (log_deliveries) begin
              delivery_log[port].push_back(id);
            end
            if (id == watch_queue) begin
              watch_descriptors.push_back(value);
            end
          end else begin
            cons_waiting[port] = 1;
            cons_held[port] = {cons_queue[8 * port +: 8], value};
          end
        end else begin
          if (cons_waiting[port]) begin
            fail($sformatf("port %0d dropped cons_valid before cons_ready", port));
          end
          cons_waiting[port] = 0;
        end
      end

      // AR
      if (m_axi_arvalid === 1'b1) begin
        logic [84:0] payload;
        payload = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
        if (ar_waiting && payload !== ar_held) begin
          fail("AR payload changed while m_axi_arready was low");
        end
        if (m_axi_arready) begin
          int id;
          id = int'(m_axi_arid);
          reads_accepted++;
          read_cycle[id] = core_cycle;
          last_read_address[id] = m_axi_araddr;
          if (trace) $display("trace %0d AR id %0d %s", core_cycle, id, reference.block_text(m_axi_araddr[63:6]));
          reference.read_address(id, m_axi_araddr, int'(m_axi_arlen), int'(m_axi_arsize), int'(m_axi_arburst));
          if (wait_queue >= 0 && id / 64 == wait_queue / 64) begin
            if (id == wait_queue) begin
              wait_queue = -1;
            end else begin
              wait_reads[id]++;
              wait_others++;
              if (wait_reads[id] == 3 && !wait_passed) begin
                wait_passed = 1;
                fail($sformatf("fetch wait: queue %0d read a third time on AR while queue %0d waited (%0d reads of its slice in %0d cycles)",
                               id, wait_queue, wait_others, core_cycle - wait_start));
              end
            end
          end
          if (chase_armed[id]) begin
            chase_armed[id] = 0;
            chase_queue.push_back(id);
            chase_cycles.push_back(int'(core_cycle - chase_complete[id]));
            chase_qualified.push_back(chase_window[id] == 1 && chase_gap[id] >= 16 && chase_ahead[id]);
          end
          ar_waiting = 0;
        end else begin
          ar_waiting = 1;
          ar_held = payload;
        end
      end else begin
        if (ar_waiting) begin
          fail("m_axi_arvalid dropped before m_axi_arready");
        end
        ar_waiting = 0;
      end

      // dequeue requests
      for (int port = 0; port < 8; port++) begin
        if (cons_req_valid[port]) begin
          int id;
          id = int'(cons_req_queue[8 * port +: 8]);
          if (trace) $display("trace %0d request port %0d queue %0d credit %0d", core_cycle, port, id, cons_req_credit[4 * port +: 4]);
          reference.request(port, id, int'(cons_req_credit[4 * port +: 4]));
          if (dequeue_watch[id]) begin
            dequeue_watch[id] = 0;
            dequeue_armed[id] = 1;
            dequeue_request[id] = core_cycle;
          end
        end
      end
    end
  end

  // register access through the reference model
  task automatic register_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                                 output logic [63:0] value, output bit error, output bit acked,
                                 input bit immediate = 0);
    int serial;
    serial = u_cfg.submit(write, address, data, immediate);
    while (u_cfg.finished <= serial) begin
      @(posedge reg_clk);
    end
    u_cfg.take(serial, value, error, acked);
    if (trace) $display("trace %0d %s %s %h: ack %0d error %0d data %h", core_cycle, write ? "write" : "read",
                        reference.register_name(address), data, acked, error, value);
  endtask

  // a register reset of the given length, and an access submitted so that
  // the engine samples it in the first reg_clk cycle after the reset
  task automatic reg_reset_first_access(input int cycles, input bit write, input logic [15:0] address,
                                        input logic [63:0] data, output logic [63:0] value, output bit error,
                                        output bit acked, input bit park = 0);
    int serial;
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    if (park) begin
      u_cfg.park(1'b1, queue_register(32, NEXT_ADDR), 64'h0000_7A70_0000_0040);
    end
    repeat (cycles) @(posedge reg_clk);
    serial = u_cfg.submit(write, address, data, 1'b1);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    while (u_cfg.finished <= serial) begin
      @(posedge reg_clk);
    end
    u_cfg.take(serial, value, error, acked);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [63:0] data, input int expected = OUTCOME_MODEL);
    logic [63:0] value;
    bit error;
    bit acked;
    int predicted;
    predicted = reference.write_begin(address, data);
    register_access(1'b1, address, data, value, error, acked);
    reference.write_done(expected == OUTCOME_MODEL ? predicted : expected, acked, error, value);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [63:0] value, output bit error);
    bit acked;
    register_access(1'b0, address, 64'd0, value, error, acked);
    reference.read_done(address, acked, error, value);
  endtask

  task automatic register_check(input logic [15:0] address);
    logic [63:0] value;
    bit error;
    register_read(address, value, error);
    reference.check_read(address, error, value);
  endtask

  task automatic read_status(input int queue, output logic [63:0] value);
    bit error;
    register_read(queue_register(queue, STATUS), value, error);
    if (error) begin
      fail($sformatf("read of STATUS of queue %0d ended with cfg_error", queue));
    end
  endtask

  // software's wait before it reuses a disabled queue
  task automatic wait_queue_quiet(input int queue, input int polls = 400);
    logic [63:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(queue, status);
      if (!status[STATUS_FETCH_OUTSTANDING] && status[STATUS_IN_FLIGHT +: 3] == 0) begin
        reference.queues[queue].quiet();
        return;
      end
    end
    fail($sformatf("queue %0d never showed fetch-outstanding clear and nothing in flight: %s", queue, status_text(status)));
  endtask

  // rings
  int ring_of[256];
  int ring_count[256];
  int ring_length[256];
  logic [15:0] ring_start[256];

  initial begin
    for (int q = 0; q < 256; q++) begin
      ring_of[q] = 0;
      ring_count[q] = 0;
      ring_length[q] = 0;
      ring_start[q] = 0;
    end
  end

  function automatic bit queue_exists(int queue);
    return (queue % 64) < queues_per_slice;
  endfunction

  function automatic logic [63:0] control_value(bit enable, int port);
    return {57'd0, 3'(port), 3'd0, enable};
  endfunction

  function automatic void new_ring(int queue, int blocks, logic [15:0] start);
    ring_of[queue] = ring_count[queue] % 255;
    ring_count[queue]++;
    ring_length[queue] = blocks;
    ring_start[queue] = start;
    memory.write_blocks(queue, ring_of[queue], blocks);
  endfunction

  // a block of the ring that the next new_ring of the queue will create
  function automatic logic [57:0] upcoming_block(int queue, int index);
    return memory.block_address(queue, ring_count[queue] % 255, index);
  endfunction

  function automatic logic [63:0] ring_head(int queue);
    return {memory.block_address(queue, ring_of[queue], 0), 6'd0};
  endfunction

  // a new ring with blocks posted, enabled on its port
  task automatic start_queue(input int queue, input int port, input int blocks, input logic [15:0] start = 16'd0,
                             input bit write_counts = 0);
    new_ring(queue, blocks, start);
    register_write(queue_register(queue, NEXT_ADDR), ring_head(queue));
    if (write_counts) begin
      register_write(queue_register(queue, COUNTS), {32'd0, start, start});
    end
    if (blocks > 0) begin
      register_write(queue_register(queue, DOORBELL), 64'(start + 16'(blocks)));
    end
    register_write(queue_register(queue, CONTROL), control_value(1'b1, port));
  endtask

  // the host writes the blocks, each linked to the next one already
  // allocated, before it rings the doorbell
  task automatic post(input int queue, input int blocks);
    ring_length[queue] += blocks;
    memory.write_blocks(queue, ring_of[queue], ring_length[queue]);
    register_write(queue_register(queue, DOORBELL), 64'(ring_start[queue] + 16'(ring_length[queue])));
  endtask

  task automatic reinit_queue(input int queue, input int port, input int blocks);
    register_write(queue_register(queue, CONTROL), control_value(1'b0, reference.queues[queue].port));
    wait_queue_quiet(queue);
    new_ring(queue, blocks, 16'd0);
    register_write(queue_register(queue, NEXT_ADDR), ring_head(queue));
    register_write(queue_register(queue, COUNTS), 64'd0);
    register_write(queue_register(queue, CONTROL), control_value(1'b1, port));
    if (blocks > 0) begin
      register_write(queue_register(queue, DOORBELL), 64'(blocks));
    end
  endtask

  function automatic void credit(int queue, int amount);
    u_consumer.push(int'(reference.queues[queue].port), queue, amount);
  endfunction

  function automatic void auto_credit(int queue);
    int port;
    port = int'(reference.queues[queue].port);
    u_consumer.auto_queues[port].push_back(queue);
    u_consumer.auto_credit[port] = 1;
  endfunction

  function automatic void ready_all(int mode);
    for (int port = 0; port < 8; port++) begin
      u_consumer.ready_mode[port] = mode;
    end
  endfunction

  function automatic bit engine_quiet();
    return u_host.idle() && m_axi_arvalid !== 1'b1 && cons_valid == 8'd0 && u_consumer.pending() == 0
           && cons_req_valid == 8'd0;
  endfunction

  task automatic wait_idle(input int quiet_cycles = 64, input int limit = 200000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      waited++;
      quiet = engine_quiet() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("engine not idle after %0d cycles: host reads %0d, arvalid %b arready %b, cons_valid %b, requests %0d",
                       limit, u_host.read_serial.size(), m_axi_arvalid, m_axi_arready, cons_valid, u_consumer.pending()));
        return;
      end
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // idle check: liveness from the model, then the registers
  task automatic idle_check(input int queues[$], input bit counts = 1);
    wait_idle();
    u_consumer.auto_stop();
    wait_idle(16);
    foreach (queues[i]) begin
      reference.check_idle_queue(queues[i]);
    end
    foreach (queues[i]) begin
      register_check(queue_register(queues[i], STATUS));
      if (counts && !reference.queues[queues[i]].response_error) begin
        register_check(queue_register(queues[i], COUNTS));
      end
    end
    for (int index = 1; index <= 4; index++) begin
      register_check(global_register(4'(index)));
    end
    for (int slice = 0; slice < 4; slice++) begin
      register_check(slice_register(slice, DROPPED_REQUESTS));
    end
  endtask

  // resets, each driven on the falling edge of its own clock and sampled
  // low by exactly the given number of rising edges
  task automatic core_reset(input int cycles = 32);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic reg_reset(input int cycles = 4);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  task automatic ft_reset(input int cycles = 2);
    @(negedge ft_clk);
    ft_rst_n <= 1'b0;
    repeat (cycles) @(posedge ft_clk);
    @(negedge ft_clk);
    ft_rst_n <= 1'b1;
  endtask

  task automatic all_resets();
    fork
      core_reset(32);
      reg_reset(4);
      ft_reset(2);
    join
  endtask

  function automatic void defaults();
    u_host.latency_min = 16;
    u_host.latency_max = 64;
    u_host.arready_percent = 100;
    u_host.arready_low = 0;
    u_host.arready_every = 1;
    u_host.hold = 0;
    u_host.hold_last = 0;
    u_host.interleave = 1;
    u_host.in_order = 0;
    u_consumer.auto_stop();
    ready_all(READY_ALWAYS);
    port_trace_port = -1;
    port_trace.delete();
    log_deliveries = 0;
    for (int port = 0; port < 8; port++) begin
      delivery_log[port].delete();
    end
  endfunction

  // the slices clear their context memories after core reset
  task automatic fresh_start();
    defaults();
    all_resets();
    wait_core(80);
  endtask

  function automatic int spread_port(int queue);
    return (queue + queue / 64) % 8;
  endfunction

  function automatic int own_port(int queue);
    return 2 * (queue / 64) + (queue % 2);
  endfunction

  function automatic void list_queues(ref int queues[$], input int first, input int last, input int step = 1);
    queues.delete();
    for (int q = first; q <= last; q += step) begin
      if (queue_exists(q)) begin
        queues.push_back(q);
      end
    end
  endfunction

  function automatic real rate(longint count, longint cycles);
    return cycles > 0 ? real'(count) / real'(cycles) : 0.0;
  endfunction

  // sustained traffic

  bit appending = 0;
  bit appender_running = 0;
  int append_queues[$];
  int append_blocks = 16;
  int append_low = 6;

  task automatic appender();
    appender_running = 1;
    while (appending) begin
      bit posted_any;
      posted_any = 0;
      foreach (append_queues[i]) begin
        int q;
        logic [15:0] backlog;
        if (!appending) break;
        q = append_queues[i];
        backlog = reference.queues[q].posted - reference.queues[q].fetched;
        if (backlog < 16'(append_low)) begin
          post(q, append_blocks);
          posted_any = 1;
        end
      end
      if (!posted_any) begin
        wait_core(16);
      end
    end
    appender_running = 0;
  endtask

  task automatic stop_appender();
    appending = 0;
    while (appender_running) begin
      @(posedge core_clk);
    end
    append_queues.delete();
  endtask

  task automatic start_traffic(input int queues[$], input int blocks, input bit append = 0);
    foreach (queues[i]) begin
      start_queue(queues[i], spread_port(queues[i]), blocks);
      auto_credit(queues[i]);
    end
    if (append) begin
      append_queues = queues;
      appending = 1;
      fork
        appender();
      join_none
    end
  endtask

  // workload

  task automatic test_workload();
    int queues[$];
    int count;
    int window;
    int warm;
    int latency_min;
    int latency_max;
    longint beats_start;
    longint cycle_start;
    longint delivered_start;
    real beats_rate;

    count = 64;
    window = 3000;
    warm = 600;
    latency_min = 20;
    latency_max = 80;
    void'($value$plusargs("queues=%d", count));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    for (int i = 0; i < count; i++) begin
      int q;
      q = i * 256 / count;
      if (queue_exists(q)) queues.push_back(q);
    end

    // enough posted to keep R busy through the set-up, then appended
    u_host.latency_min = latency_min;
    u_host.latency_max = latency_max;
    append_blocks = 24;
    append_low = 8;
    foreach (queues[i]) begin
      start_queue(queues[i], spread_port(queues[i]), 60);
      auto_credit(queues[i]);
    end
    append_queues = queues;
    appending = 1;
    fork
      appender();
    join_none

    wait_core(warm);
    beats_start = beats_accepted;
    delivered_start = delivered_total;
    cycle_start = core_cycle;
    wait_core(window);
    beats_rate = rate(beats_accepted - beats_start, core_cycle - cycle_start);
    note($sformatf("workload: %0d queues, %0d beats and %0d descriptors in %0d cycles, peak %0d reads outstanding",
                   queues.size(), beats_accepted - beats_start, delivered_total - delivered_start,
                   core_cycle - cycle_start, u_host.outstanding_peak));
    $display("FIGURE r_beats_per_cycle %0.2f", beats_rate);
    if (beats_rate < 0.995) begin
      fail($sformatf("R accepted %0.3f beats a cycle in the steady window, the target is 1.0", beats_rate));
    end

    stop_appender();
    idle_check(queues);
  endtask

  // latency

  task automatic test_latency();
    int queues[$];
    int ports[$];
    int worst_chase;
    int worst_dequeue;
    int chase_samples;

    queues = '{5, 70, 141, 200, 63, 255};
    ports = '{0, 3, 5, 6, 7, 1};
    u_host.latency_min = 30;
    u_host.latency_max = 30;
    u_host.in_order = 1;
    chase_queue.delete();
    chase_cycles.delete();
    chase_qualified.delete();
    dequeue_queue.delete();
    dequeue_cycles.delete();

    foreach (queues[i]) begin
      int q;
      q = queues[i];
      if (!queue_exists(q)) continue;
      start_queue(q, ports[i], 14);
      wait_idle();
      for (int n = 0; n < 4; n++) begin
        @(negedge core_clk);
        dequeue_watch[q] = 1;
        credit(q, 1);
        wait_idle(32);
      end
      credit(q, 45);
      wait_idle();
    end

    worst_chase = 0;
    chase_samples = 0;
    foreach (chase_cycles[i]) begin
      if (chase_qualified[i]) begin
        chase_samples++;
        if (chase_cycles[i] > worst_chase) worst_chase = chase_cycles[i];
      end
    end
    worst_dequeue = 0;
    foreach (dequeue_cycles[i]) begin
      if (dequeue_cycles[i] > worst_dequeue) worst_dequeue = dequeue_cycles[i];
    end
    note($sformatf("latency: %0d pointer chases (%0d uncontended), %0d staged dequeues",
                   chase_cycles.size(), chase_samples, dequeue_cycles.size()));
    if (chase_samples < 20 || dequeue_cycles.size() < 20) begin
      fail($sformatf("too few latency samples: %0d chases, %0d dequeues", chase_samples, dequeue_cycles.size()));
    end
    $display("FIGURE pointer_chase_cycles %0d", worst_chase);
    $display("FIGURE dequeue_latency_cycles %0d", worst_dequeue);
    if (worst_chase > 9) begin
      fail($sformatf("pointer chase takes %0d core cycles, the limit is 9", worst_chase));
    end
    if (worst_dequeue > 8) begin
      fail($sformatf("staged dequeue takes %0d core cycles, the limit is 8", worst_dequeue));
    end
    idle_check(queues);
  endtask

  // drain: every slice staged, its queues on its own two ports

  task automatic test_drain();
    int queues[$];
    longint start_count[4];
    longint cycle_start;
    int warm;
    int window;
    real slowest;

    for (int slice = 0; slice < 4; slice++) begin
      for (int local_queue = 0; local_queue < 40; local_queue++) begin
        if (queue_exists(64 * slice + local_queue)) queues.push_back(64 * slice + local_queue);
      end
    end
    ready_all(READY_NEVER);
    foreach (queues[i]) begin
      start_queue(queues[i], own_port(queues[i]), 4);
    end
    wait_idle();
    foreach (queues[i]) begin
      credit(queues[i], 15);
    end
    wait_core(150);

    warm = 24;
    window = 192;
    ready_all(READY_ALWAYS);
    wait_core(warm);
    cycle_start = core_cycle;
    for (int slice = 0; slice < 4; slice++) begin
      start_count[slice] = delivered_slice[slice];
    end
    wait_core(window);
    slowest = 2.0;
    for (int slice = 0; slice < 4; slice++) begin
      real slice_rate;
      slice_rate = rate(delivered_slice[slice] - start_count[slice], core_cycle - cycle_start);
      note($sformatf("drain: slice %0d delivered %0.3f descriptors a cycle", slice, slice_rate));
      if (slice_rate < slowest) slowest = slice_rate;
    end
    $display("FIGURE slice_descriptors_per_cycle %0.2f", slowest);
    if (slowest < 0.995) begin
      fail($sformatf("slowest slice delivered %0.3f descriptors a cycle, the target is 1.0", slowest));
    end
    idle_check(queues, 0);
  endtask

  // the X check of the four-state run

  task automatic test_xcheck();
    int queues[$];
    queues = '{3, 68, 133, 198};
    foreach (queues[i]) begin
      start_queue(queues[i], spread_port(queues[i]), 3);
      credit(queues[i], 9);
    end
    idle_check(queues);
  endtask

  // resets alone and together, in mid-traffic

  task automatic check_cleared(input int queues[$]);
    foreach (queues[i]) begin
      register_check(queue_register(queues[i], CONTROL));
      register_check(queue_register(queues[i], NEXT_ADDR));
      register_check(queue_register(queues[i], COUNTS));
      register_check(queue_register(queues[i], STATUS));
    end
  endtask

  task automatic test_resets();
    int queues[$];
    int stale_ids[$];
    logic [63:0] value;
    logic [63:0] trap;
    bit error;
    bit acked;
    bit second_in_reset;

    queues = '{1, 66, 131, 196, 7, 72, 137, 202};
    u_host.latency_min = 40;
    u_host.latency_max = 120;

    // core reset alone: an access open when it begins, one opened during
    // it, requests during it, and a request and stale beats in the engine's
    // first cycle after it, one cycle after the pin's
    start_traffic(queues, 30);
    wait_core(400);
    trap = 64'h0000_0BAD_0000_1C40;
    second_in_reset = 0;
    fork
      begin
        register_access(1'b0, queue_register(66, DOORBELL), 64'd0, value, error, acked, 1'b0);
        if (!acked || !error) begin
          fail($sformatf("read open when core reset began ended with ack %0d cfg_error %0d, expected an error acknowledge",
                         acked, error));
        end
        second_in_reset = !core_rst_n;
        register_access(1'b1, queue_register(9, NEXT_ADDR), trap, value, error, acked, 1'b0);
        if (!acked || error) begin
          fail($sformatf("write opened after the aborted access ended with ack %0d cfg_error %0d", acked, error));
        end else begin
          reference.queues[9].next_address = trap[63:6];
          reference.queues[9].address_valid = 1;
        end
      end
      begin
        repeat (2) @(posedge reg_clk);
        u_consumer.auto_stop();
        @(negedge core_clk);
        foreach (u_host.read_id[i]) begin
          if (!u_host.read_stale[i] && stale_ids.size() < 8) stale_ids.push_back(int'(u_host.read_id[i]));
        end
        core_rst_n <= 1'b0;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        u_consumer.push(3, 4, 7);
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        u_consumer.push(0, 1, 3);
        core_rst_n <= 1'b1;
        foreach (stale_ids[i]) begin
          u_host.inject_stale(stale_ids[i], 2);
        end
      end
    join
    note($sformatf("core reset: %0d IDs outstanding, second access opened %s the reset", stale_ids.size(),
                   second_in_reset ? "during" : "after"));
    if (stale_ids.size() == 0) begin
      fail("no read outstanding when core reset began");
    end
    wait_idle();
    check_cleared(queues);
    register_check(queue_register(9, NEXT_ADDR));
    register_check(global_register(STALE_BEATS));
    register_check(slice_register(0, DROPPED_REQUESTS));
    start_traffic(queues, 30);
    wait_core(400);

    // register reset alone: the open access is abandoned, a request pulse
    // during the reset is ignored, and an access in the first cycle after
    // it returns its own register
    fork
      begin
        register_access(1'b0, queue_register(131, COUNTS), 64'd0, value, error, acked, 1'b0);
        if (acked) begin
          fail("read open when reg_rst_n fell was acknowledged");
        end
      end
      begin
        @(posedge reg_clk);
        fork
          reg_reset_first_access(4, 1'b0, queue_register(72, DOORBELL), 64'd0, value, error, acked);
          begin
            @(posedge reg_clk);
            @(posedge reg_clk);
            u_cfg.pulse(1'b1, queue_register(10, NEXT_ADDR), trap);
          end
        join
        if (!acked || error || value !== 64'(reference.queues[72].posted)) begin
          fail($sformatf("first access after register reset: ack %0d cfg_error %0d DOORBELL of queue 72 %h, expected %h",
                         acked, error, value, 64'(reference.queues[72].posted)));
        end
      end
    join
    register_check(queue_register(10, NEXT_ADDR));
    register_check(queue_register(10, STATUS));
    wait_core(300);

    // packet buffer reset alone
    ft_reset(2);
    wait_core(300);

    // all three together
    u_consumer.auto_stop();
    all_resets();
    fork
      register_access(1'b0, global_register(ID), 64'd0, value, error, acked);
      begin
        @(negedge core_clk);
        u_consumer.push(1, 66, 2);
      end
    join
    if (!acked || error || value !== id_value(queues_per_slice)) begin
      fail($sformatf("first access after all resets: ack %0d cfg_error %0d ID %h", acked, error, value));
    end
    wait_core(100);
    check_cleared(queues);
    register_check(slice_register(1, DROPPED_REQUESTS));
    start_traffic(queues, 12);
    idle_check(queues);
  endtask

  // core reset with reads outstanding; late beats are dropped and counted

  task automatic test_core_reset_traffic();
    int queues[$];
    int stale_ids[$];

    list_queues(queues, 0, 255, 4);
    u_host.latency_min = 150;
    u_host.latency_max = 300;
    start_traffic(queues, 20);
    wait_core(800);
    u_consumer.auto_stop();
    @(posedge core_clk);
    foreach (u_host.read_id[i]) begin
      if (!u_host.read_stale[i] && stale_ids.size() < 16) stale_ids.push_back(int'(u_host.read_id[i]));
    end
    if (stale_ids.size() < 16) begin
      fail($sformatf("only %0d reads outstanding before core reset", stale_ids.size()));
    end
    core_reset(32);
    @(negedge core_clk);
    foreach (stale_ids[i]) begin
      u_host.inject_stale(stale_ids[i], 2);
    end
    wait_idle();
    register_check(global_register(STALE_BEATS));
    check_cleared(stale_ids);

    // the same queues on new rings, with one more late beat for a queue
    // that has no read
    u_host.latency_min = 16;
    u_host.latency_max = 64;
    start_traffic(queues, 10);
    wait_core(200);
    u_host.inject_stale(2, 1);
    idle_check(queues);
  endtask

  // each reset in every cycle of a register transfer

  task automatic handshake_check(input logic [63:0] expected_31, input bit either, input logic [63:0] other_31);
    logic [63:0] value;
    bit error;
    register_read(queue_register(31, NEXT_ADDR), value, error);
    if (error || !(value === expected_31 || (either && value === other_31))) begin
      fail($sformatf("NEXT_ADDR of queue 31 is %h (cfg_error %0d), expected %h%s", value, error, expected_31,
                     either ? $sformatf(" or %h", other_31) : ""));
    end
    if (!error) begin
      reference.queues[31].next_address = value[63:6];
      if (value === expected_31 && expected_31 != 0) begin
        reference.queues[31].address_valid = 1;
      end
    end
    register_check(queue_register(30, NEXT_ADDR));
    register_check(queue_register(32, NEXT_ADDR));
    register_check(queue_register(20, DOORBELL));
  endtask

  task automatic test_reg_handshake_reset();
    logic [63:0] value;
    logic [63:0] write_value;
    logic [63:0] old_31;
    logic [63:0] trap;
    bit error;
    bit acked;
    int offsets[$];
    realtime ack_time;
    realtime reset_time;
    realtime sampled;
    int errors_seen;
    int errors_in_reset;

    trap = 64'h0000_7A70_0000_0040;
    errors_seen = 0;
    errors_in_reset = 0;
    ack_time = 0;
    reset_time = 0;
    register_write(queue_register(20, DOORBELL), 64'd77);

    // register reset at every reg_clk cycle of a write
    for (int offset = 0; offset <= 11; offset++) begin
      write_value = {32'h0000_3100, 26'(offset), 6'd0};
      register_write(queue_register(30, NEXT_ADDR), {32'h0000_3000, 26'(offset), 6'd0});
      if (offset % 2 == 1) register_check(queue_register(20, DOORBELL));
      old_31 = {reference.queues[31].next_address, 6'd0};
      fork
        register_access(1'b1, queue_register(31, NEXT_ADDR), write_value, value, error, acked);
        begin
          logic [63:0] first_value;
          bit first_error;
          bit first_acked;
          repeat (offset) @(posedge reg_clk);
          reg_reset_first_access(4, 1'b0, queue_register(20, DOORBELL), 64'd0, first_value, first_error, first_acked, 1'b1);
          if (!first_acked || first_error || first_value !== 64'(reference.queues[20].posted)) begin
            fail($sformatf("register reset %0d cycles into a write: next access ack %0d cfg_error %0d value %h",
                           offset, first_acked, first_error, first_value));
          end
        end
      join
      if (acked && error) begin
        fail($sformatf("register reset %0d cycles into a write: cfg_error", offset));
      end
      handshake_check(write_value, 1, old_31);
    end

    // core reset in every core_clk cycle of a write, and writes opened while
    // the core side is in reset
    offsets = '{-31, -30, -29, -28, -27, -26, -24, -22, -20, -16, -8, -3, -1};
    for (int offset = 0; offset <= 44; offset++) offsets.push_back(offset);
    foreach (offsets[i]) begin
      int offset;
      offset = offsets[i];
      write_value = {32'h0000_3200, 26'(i), 6'd0};
      register_write(queue_register(20, DOORBELL), 64'(77 + i));
      register_write(queue_register(30, NEXT_ADDR), {32'h0000_3300, 26'(i), 6'd0});
      if (i % 2 == 1) register_check(queue_register(20, DOORBELL));
      fork
        begin
          if (offset < 0) begin
            while (core_rst_n !== 1'b0) @(posedge core_clk);
            repeat (32 + offset) @(posedge core_clk);
          end
          register_access(1'b1, queue_register(31, NEXT_ADDR), write_value, value, error, acked, 1'b0);
          ack_time = $realtime;
          u_cfg.park(1'b1, queue_register(32, NEXT_ADDR), trap);
        end
        begin
          if (offset >= 0) begin
            @(posedge reg_clk);
            repeat (offset) @(posedge core_clk);
          end
          @(negedge core_clk);
          core_rst_n <= 1'b0;
          @(posedge core_clk);
          reset_time = $realtime;
          repeat (31) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n <= 1'b1;
        end
      join
      wait_core(80);
      if (!acked) begin
        fail($sformatf("core reset at offset %0d of a write: no acknowledge", offset));
        continue;
      end
      // The reg_clk side learns of a core reset through a synchroniser, so a
      // write sampled in the first three reg_clk cycles of the reset counts as
      // open when it began and a later one is carried out after it. The third
      // cycle is taken either way, because it depends on where the reset
      // falls within a reg_clk cycle.
      if (offset < 0) begin
        int reg_edges;
        sampled = u_cfg.request_time + reg_period / 2.0;
        reg_edges = $rtoi((sampled - reset_time) / reg_period + 0.999);
        if (reg_edges <= 2 && !error) begin
          fail($sformatf("write sampled at the reg_clk edge %0d of core reset (%0.1f core cycles in) ended without cfg_error",
                         reg_edges, (sampled - reset_time) / core_period));
        end
        if (reg_edges >= 4 && error) begin
          fail($sformatf("write sampled at the reg_clk edge %0d of core reset (%0.1f core cycles in) ended with cfg_error",
                         reg_edges, (sampled - reset_time) / core_period));
        end
        if (error) begin
          errors_in_reset++;
          handshake_check(64'd0, 1, write_value);
        end else begin
          handshake_check(write_value, 0, 64'd0);
        end
      end else begin
        int ack_edges;
        // An acknowledge already on its way when the reset began may still be
        // a plain one, raised at one of the first three reg_clk edges of the
        // engine's reset, a core_clk cycle after the pin. register_access
        // returns two reg_clk edges after the edge that raised cfg_ack.
        ack_edges = $rtoi($ceil((ack_time - 2.0 * reg_period - (reset_time + core_period)) / reg_period));
        if (!error && ack_edges > 3) begin
          fail($sformatf("write open when core reset began (offset %0d) ended without cfg_error, raised at the reg_clk edge %0d of the reset",
                         offset, ack_edges));
        end
        if (error) begin
          errors_seen++;
          handshake_check(64'd0, 1, write_value);
        end else begin
          handshake_check(64'd0, 0, 64'd0);
        end
      end
    end

    note($sformatf("core reset: %0d error acknowledges of writes open when it began, %0d of writes opened during it",
                   errors_seen, errors_in_reset));
    if (errors_seen == 0 || errors_in_reset == 0) begin
      fail("no write was open when core reset began, or none was opened in its first reg_clk cycles");
    end

    // packet buffer reset during a write changes nothing
    for (int offset = 0; offset <= 3; offset++) begin
      write_value = {32'h0000_3400, 26'(offset), 6'd0};
      fork
        register_access(1'b1, queue_register(31, NEXT_ADDR), write_value, value, error, acked, 1'b0);
        begin
          repeat (offset) @(posedge ft_clk);
          ft_reset(2);
        end
      join
      if (!acked || error) begin
        fail($sformatf("ft_rst_n %0d cycles into a write: ack %0d cfg_error %0d", offset, acked, error));
      end
      handshake_check(write_value, 0, 64'd0);
    end

    // core and register reset together during a write
    for (int offset = 0; offset <= 30; offset += 6) begin
      write_value = {32'h0000_3500, 26'(offset), 6'd0};
      fork
        register_access(1'b1, queue_register(31, NEXT_ADDR), write_value, value, error, acked, 1'b0);
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge core_clk);
          fork
            core_reset(32);
            reg_reset(4);
          join
        end
      join
      wait_core(80);
      handshake_check(64'd0, 0, 64'd0);
    end
  endtask

  // a register reset while a slice read waits behind heavy traffic

  task automatic test_reg_reset_slice_access();
    int queues[$];
    logic [63:0] value;
    logic [63:0] value_old;
    bit error;
    bit error_old;
    bit acked;
    bit acked_old;
    int abandoned;

    list_queues(queues, 64, 127);
    u_host.latency_min = 8;
    u_host.latency_max = 24;
    foreach (queues[i]) begin
      start_queue(queues[i], spread_port(queues[i]), 20 + i);
      auto_credit(queues[i]);
    end
    wait_core(200);

    abandoned = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      int a;
      int b;
      a = queues[offset % queues.size()];
      b = queues[(offset + 32) % queues.size()];
      fork
        register_access(1'b0, queue_register(a, DOORBELL), 64'd0, value_old, error_old, acked_old);
        begin
          repeat (offset) @(posedge reg_clk);
          reg_reset_first_access(4, 1'b0, queue_register(b, DOORBELL), 64'd0, value, error, acked);
        end
      join
      if (!acked_old) begin
        abandoned++;
      end else if (error_old || value_old !== 64'(reference.queues[a].posted)) begin
        fail($sformatf("read of DOORBELL of queue %0d before register reset returned %h (cfg_error %0d)", a, value_old, error_old));
      end
      if (!acked || error || value !== 64'(reference.queues[b].posted)) begin
        fail($sformatf("read of DOORBELL of queue %0d after register reset returned %h (ack %0d cfg_error %0d), queue %0d holds %0d",
                       b, value, acked, error, a, reference.queues[a].posted));
      end
    end
    note($sformatf("register reset abandoned %0d of 13 slice reads", abandoned));
    if (abandoned == 0) begin
      fail("no slice read was open when reg_rst_n fell");
    end
    idle_check(queues);
  endtask

  // R1: port binding

  task automatic test_port_binding();
    int queues[$];
    queues = '{5, 70, 72, 73, 140, 141};

    start_queue(5, 1, 4);
    wait_idle();
    u_consumer.push(3, 5, 4);
    wait_idle();
    register_check(queue_register(5, STATUS));
    register_check(slice_register(0, DROPPED_REQUESTS));
    credit(5, 4);
    wait_idle();
    @(negedge core_clk);
    u_consumer.push(0, 5, 2);
    u_consumer.push(1, 5, 2);
    u_consumer.push(2, 5, 2);
    wait_idle();
    register_check(queue_register(5, STATUS));
    register_check(slice_register(0, DROPPED_REQUESTS));

    // rebind with credit outstanding
    start_queue(70, 2, 0);
    credit(70, 10);
    wait_idle();
    register_check(queue_register(70, STATUS));
    register_write(queue_register(70, CONTROL), control_value(1'b1, 6), OUTCOME_OK);
    register_check(queue_register(70, STATUS));
    register_check(queue_register(70, CONTROL));
    u_consumer.push(2, 70, 5);
    post(70, 2);
    wait_idle();
    register_check(queue_register(70, STATUS));
    credit(70, 6);
    wait_idle();

    // credit overflow, cleared by COUNTS
    start_queue(140, 4, 0);
    credit(140, 270);
    wait_idle();
    register_check(queue_register(140, STATUS));
    register_write(queue_register(140, CONTROL), control_value(1'b0, 4));
    register_write(queue_register(140, COUNTS), 64'd0);
    register_check(queue_register(140, STATUS));

    // requests in every cycle of a rebind and of a disable: the credit of a
    // request in the cycle of the change is lost, so none is left after it
    start_queue(72, 1, 0);
    start_queue(73, 2, 0);
    wait_idle();
    for (int n = 0; n < 160; n++) begin
      u_consumer.push(1, 72, 1);
      u_consumer.push(2, 73, 1);
    end
    wait_core(8);
    register_write(queue_register(72, CONTROL), control_value(1'b1, 3), OUTCOME_OK);
    register_write(queue_register(73, CONTROL), control_value(1'b0, 2), OUTCOME_OK);
    wait_idle();
    register_check(queue_register(72, STATUS));
    register_check(queue_register(73, STATUS));
    register_write(slice_register(1, DROPPED_REQUESTS), 64'd0);

    // a disabled queue, and a local queue that does not exist
    u_consumer.push(0, 141, 3);
    if (queues_per_slice < 64) begin
      u_consumer.push(0, 63, 3);
    end
    wait_idle();
    idle_check(queues);
  endtask

  // R4: a stalled port beside a busy one of the same slice

  task automatic test_stalled_port();
    int queues[$];
    int stalled[$];
    int busy[$];
    longint start_count;
    longint cycle_start;
    real busy_rate;

    list_queues(queues, 0, 63);
    foreach (queues[i]) begin
      if (i < 8) stalled.push_back(queues[i]);
      else busy.push_back(queues[i]);
    end
    ready_all(READY_NEVER);
    foreach (stalled[i]) start_queue(stalled[i], 2, 8);
    foreach (busy[i]) start_queue(busy[i], 5, 8);
    wait_idle();
    foreach (queues[i]) credit(queues[i], 15);
    wait_core(200);

    u_consumer.ready_mode[5] = READY_ALWAYS;
    wait_core(32);
    start_count = delivered_port[5];
    cycle_start = core_cycle;
    wait_core(200);
    busy_rate = rate(delivered_port[5] - start_count, core_cycle - cycle_start);
    note($sformatf("stalled port: port 5 took %0.3f descriptors a cycle beside stalled port 2, which took %0d",
                   busy_rate, delivered_port[2]));
    if (busy_rate < 0.995) begin
      fail($sformatf("port 5 took %0.3f descriptors a cycle while port 2 of the same slice was stalled, expected 1.0",
                     busy_rate));
    end
    if (delivered_port[2] != 0) begin
      fail("stalled port 2 took descriptors with ready low");
    end

    u_consumer.ready_mode[2] = READY_ALWAYS;
    idle_check(queues);
  endtask

  // R4 with several stalled ports. A port that holds none of a slice's
  // descriptors can always take one. A port that holds one or more can take
  // another while it holds fewer than PORT_SHARE and the slice's ports, each
  // port that holds none counted as one, hold at most RECEIVE_DEPTH with it.
  // A port's credit returns PORT_ROUND_TRIP cycles after the grant.

  localparam int RECEIVE_DEPTH = 20;
  localparam int PORT_SHARE = 7;
  localparam int PORT_ROUND_TRIP = 7;

  // what a port that holds none takes once the ports hold RECEIVE_DEPTH,
  // counted as above
  localparam int FIRST_ONLY = 1;

  // most that the stalled ports may hold beyond one each while the served
  // ports still get one descriptor a cycle
  localparam int FULL_RATE_EXTRA = 6;

  // one descriptor per round trip, with one of margin at either end of the
  // window
  function automatic bit round_trip_rate_ok(longint count, longint cycles);
    return count >= cycles / PORT_ROUND_TRIP - 1 && count <= cycles / PORT_ROUND_TRIP + 1;
  endfunction

  function automatic void credit_each(int queues[$], int amount);
    foreach (queues[i]) begin
      credit(queues[i], amount);
    end
  endfunction

  // IN_FLIGHT summed over the queues of a stalled port. Nothing is accepted
  // there, so each queue's CREDIT and IN_FLIGHT add up to what was requested.
  task automatic port_held(input int queues[$], output int held);
    logic [63:0] status;
    held = 0;
    foreach (queues[i]) begin
      int q;
      int in_flight;
      q = queues[i];
      read_status(q, status);
      in_flight = int'(status[STATUS_IN_FLIGHT +: 3]);
      held += in_flight;
      if (int'(status[STATUS_CREDIT +: 8]) + in_flight != reference.queues[q].credit) begin
        fail($sformatf("queue %0d on stalled port %0d: %s, credit and in-flight must add up to the %0d requested",
                       q, reference.queues[q].port, status_text(status), reference.queues[q].credit));
      end
    end
  endtask

  // Slice 3 with ports 0 and 6 stalled, each holding its share, and the six
  // other ports busy. The stalled ports hold 14, which leaves one for each
  // other port, so each is served once a round trip.
  task automatic test_two_stalled_ports();
    int queues[$];
    int served[6];
    int stalled[2];
    int on_port[8][$];
    longint taken[8];
    longint cycle_start;
    longint cycles;
    longint total;
    int held;
    string text;

    served = '{1, 2, 3, 4, 5, 7};
    stalled = '{0, 6};
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    list_queues(queues, 192, 255);
    foreach (queues[i]) begin
      int q;
      int port;
      q = queues[i];
      port = q < 200 ? 0 : q < 208 ? 6 : served[(q - 208) % 6];
      start_queue(q, port, 40);
      on_port[port].push_back(q);
    end
    wait_core(600);

    // ports 0 and 6 stall with credit, the others follow
    @(negedge core_clk);
    foreach (stalled[i]) begin
      u_consumer.ready_mode[stalled[i]] = READY_NEVER;
      taken[stalled[i]] = delivered_port[stalled[i]];
      credit_each(on_port[stalled[i]], 30);
    end
    wait_core(200);
    foreach (served[i]) begin
      credit_each(on_port[served[i]], 60);
    end

    // rates once the requests are in
    wait_core(100);
    foreach (served[i]) taken[served[i]] = delivered_port[served[i]];
    cycle_start = core_cycle;
    wait_core(2900);
    cycles = core_cycle - cycle_start;
    text = "";
    total = 0;
    foreach (served[i]) begin
      longint count;
      count = delivered_port[served[i]] - taken[served[i]];
      total += count;
      text = {text, $sformatf(" %0d", count)};
      if (!round_trip_rate_ok(count, cycles)) begin
        fail($sformatf("port %0d took %0d descriptors of slice 3 in %0d cycles beside stalled ports 0 and 6, expected %0d, one per %0d cycles",
                       served[i], count, cycles, cycles / PORT_ROUND_TRIP, PORT_ROUND_TRIP));
      end
    end
    note($sformatf("two stalled ports: ports 1 to 5 and 7 took%s descriptors in %0d cycles, %0.2f in %0d cycles together",
                   text, cycles, PORT_ROUND_TRIP * rate(total, cycles), PORT_ROUND_TRIP));

    // the stalled ports took nothing and hold their share
    text = "";
    foreach (stalled[i]) begin
      if (delivered_port[stalled[i]] != taken[stalled[i]]) begin
        fail($sformatf("stalled port %0d took %0d descriptors with ready low", stalled[i],
                       delivered_port[stalled[i]] - taken[stalled[i]]));
      end
      port_held(on_port[stalled[i]], held);
      text = {text, $sformatf(" %0d", held)};
      if (held != PORT_SHARE) begin
        fail($sformatf("stalled port %0d shows %0d descriptors in flight over its queues, expected %0d", stalled[i], held,
                       PORT_SHARE));
      end
    end
    note($sformatf("two stalled ports: IN_FLIGHT of ports 0 and 6 sums to%s", text));

    ready_all(READY_ALWAYS);
    idle_check(queues);
  endtask

  // Slice 1 in the worst order. Port A stalls holding its share, port B runs
  // at one descriptor a cycle beside it and then stalls holding its share as
  // well. The two hold 14, so ports C to G take one each and stall, and port
  // H must still be served once a round trip.
  task automatic test_stalled_in_turn();
    int order[8];
    int sizes[8];
    int credits[8];
    int queues[$];
    int on_port[8][$];
    longint taken;
    longint cycle_start;
    longint cycles;
    longint count;
    int held;
    string text;

    order = '{2, 5, 7, 0, 3, 6, 1, 4};
    sizes = '{2, 8, 1, 1, 1, 1, 1, 2};
    credits = '{15, 40, 3, 3, 3, 3, 3, 45};
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    ready_all(READY_NEVER);
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < sizes[k]; j++) begin
        int q;
        q = 64 + 8 * k + j;
        start_queue(q, order[k], 16);
        queues.push_back(q);
        on_port[k].push_back(q);
      end
    end
    wait_idle();

    // Each port that will stall first holds a descriptor of slice 0 in its
    // output register, so that all it takes of slice 1 stays in slice 1's
    // receive buffer.
    for (int k = 0; k < 7; k++) begin
      start_queue(8 * k + 3, order[k], 1);
      queues.push_back(8 * k + 3);
      credit(8 * k + 3, 1);
    end
    wait_core(100);
    for (int k = 0; k < 7; k++) begin
      if (cons_valid[order[k]] !== 1'b1 || cons_queue[8 * order[k] +: 8] !== 8'(8 * k + 3)) begin
        fail($sformatf("bench: port %0d does not hold the descriptor of queue %0d", order[k], 8 * k + 3));
      end
    end

    // A stalls with its share
    credit_each(on_port[0], credits[0]);
    wait_core(100);

    // B alone beside it
    @(negedge core_clk);
    u_consumer.ready_mode[order[1]] = READY_ALWAYS;
    credit_each(on_port[1], credits[1]);
    wait_core(40);
    taken = delivered_port[order[1]];
    cycle_start = core_cycle;
    wait_core(200);
    cycles = core_cycle - cycle_start;
    count = delivered_port[order[1]] - taken;
    note($sformatf("stalled in turn: port %0d took %0d descriptors in %0d cycles beside stalled port %0d", order[1], count,
                   cycles, order[0]));
    if (count < cycles - 1) begin
      fail($sformatf("port %0d took %0d descriptors in %0d cycles beside stalled port %0d, expected one a cycle", order[1],
                     count, cycles, order[0]));
    end

    // B stalls, then C to G take one each
    @(negedge core_clk);
    u_consumer.ready_mode[order[1]] = READY_NEVER;
    wait_core(40);
    for (int k = 2; k < 7; k++) begin
      credit_each(on_port[k], credits[k]);
      wait_core(30);
    end

    // H beside seven stalled ports
    @(negedge core_clk);
    u_consumer.ready_mode[order[7]] = READY_ALWAYS;
    credit_each(on_port[7], credits[7]);
    wait_core(60);
    taken = delivered_port[order[7]];
    cycle_start = core_cycle;
    wait_core(350);
    cycles = core_cycle - cycle_start;
    count = delivered_port[order[7]] - taken;
    note($sformatf("stalled in turn: port %0d took %0d descriptors in %0d cycles beside seven stalled ports", order[7],
                   count, cycles));
    if (!round_trip_rate_ok(count, cycles)) begin
      fail($sformatf("port %0d took %0d descriptors in %0d cycles beside seven stalled ports, expected %0d, one per %0d cycles",
                     order[7], count, cycles, cycles / PORT_ROUND_TRIP, PORT_ROUND_TRIP));
    end

    // what the stalled ports hold, in the order they stalled
    text = "";
    for (int k = 0; k < 7; k++) begin
      int expected;
      expected = k < 2 ? PORT_SHARE : FIRST_ONLY;
      port_held(on_port[k], held);
      text = {text, $sformatf(" %0d", held)};
      if (held != expected) begin
        fail($sformatf("stalled port %0d shows %0d descriptors in flight over its queues, expected %0d", order[k], held,
                       expected));
      end
    end
    note($sformatf("stalled in turn: IN_FLIGHT of ports %0d, %0d, %0d, %0d, %0d, %0d and %0d sums to%s", order[0],
                   order[1], order[2], order[3], order[4], order[5], order[6], text));

    ready_all(READY_ALWAYS);
    idle_check(queues);
  endtask

  // Each slice in turn fills its receive buffer. Every port first holds a
  // descriptor of the next slice in its output register, so all that the
  // slice grants to the stalled ports stays in its receive buffer: a full
  // share for the first two ports (A and B), and one for each of ports C to
  // H, which hold none when they take it, 20 in all. The scoreboard then
  // checks every one of them as the ports drain. The port order turns by two
  // places each slice, so every port is one of C to H in three slices, where
  // the 14 that A and B hold leave it room for one.
  task automatic test_full_receive_buffer();
    int ring[8];
    int order[8];
    int queues[$];
    int on_port[8][$];
    int held;
    int total;
    string text;

    ring = '{2, 5, 7, 0, 3, 6, 1, 4};
    for (int slice = 0; slice < 4; slice++) begin
      int other;
      other = (slice + 1) % 4;
      for (int k = 0; k < 8; k++) order[k] = ring[(k + 2 * slice) % 8];
      if (slice > 0) fresh_start();
      queues.delete();
      u_host.latency_min = 3;
      u_host.latency_max = 3;
      ready_all(READY_NEVER);

      for (int k = 0; k < 8; k++) begin
        on_port[k].delete();
        for (int j = 0; j < (k < 2 ? 2 : 1); j++) begin
          int q;
          q = 64 * slice + 8 * k + j;
          start_queue(q, order[k], 4);
          queues.push_back(q);
          on_port[k].push_back(q);
        end
      end
      wait_idle();

      // one descriptor of the next slice in every output register
      for (int k = 0; k < 8; k++) begin
        int q;
        q = 64 * other + 8 * k + 3;
        start_queue(q, order[k], 1);
        queues.push_back(q);
        credit(q, 1);
      end
      wait_core(100);

      // A and B take their share, then C to H one each
      credit_each(on_port[0], 5);
      wait_core(60);
      credit_each(on_port[1], 5);
      wait_core(60);
      for (int k = 2; k < 8; k++) begin
        credit_each(on_port[k], 3);
        wait_core(20);
      end
      wait_core(60);

      for (int k = 0; k < 8; k++) begin
        if (cons_valid[order[k]] !== 1'b1 || cons_queue[8 * order[k] +: 8] !== 8'(64 * other + 8 * k + 3)) begin
          fail($sformatf("bench: port %0d does not hold the descriptor of queue %0d", order[k], 64 * other + 8 * k + 3));
        end
      end
      text = "";
      total = 0;
      for (int k = 0; k < 8; k++) begin
        int expected;
        expected = k < 2 ? PORT_SHARE : FIRST_ONLY;
        port_held(on_port[k], held);
        text = {text, $sformatf(" %0d", held)};
        total += held;
        if (held != expected) begin
          fail($sformatf("stalled port %0d shows %0d descriptors of slice %0d in flight over its queues, expected %0d",
                         order[k], held, slice, expected));
        end
      end
      note($sformatf("full receive buffer: IN_FLIGHT of slice %0d on ports %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d sums to%s, %0d in all",
                     slice, order[0], order[1], order[2], order[3], order[4], order[5], order[6], order[7], text, total));
      if (total != RECEIVE_DEPTH) begin
        fail($sformatf("slice %0d holds %0d descriptors behind the output registers, expected all %0d entries", slice, total,
                       RECEIVE_DEPTH));
      end

      ready_all(READY_ALWAYS);
      idle_check(queues);
    end
  endtask

  // shares of ready, slow and stalled ports of one slice

  localparam int FAIR_GRANTS = 64;

  function automatic void gap_start(int slice);
    gap_slice = slice;
    gap_serial = 0;
    for (int q = 0; q < 256; q++) begin
      gap_last[q] = -1;
      gap_worst[q] = 0;
    end
  endfunction

  // A queue still waiting at the end of the window counts with what it has
  // waited so far, which is less than its whole gap.
  function automatic void gap_stop(int queues[$], output longint worst, output int worst_queue);
    worst = 0;
    worst_queue = -1;
    gap_slice = -1;
    foreach (queues[i]) begin
      int q;
      longint open_gap;
      q = queues[i];
      if (gap_last[q] < 0) begin
        fail($sformatf("queue %0d received no descriptor in the window", q));
        continue;
      end
      open_gap = gap_serial - gap_last[q];
      if (open_gap > gap_worst[q]) gap_worst[q] = open_gap;
      if (gap_worst[q] > worst) begin
        worst = gap_worst[q];
        worst_queue = q;
      end
    end
  endfunction

  // Slice 1 on three ports that are always ready
  task automatic test_three_ready_ports();
    int ports[3];
    int queues[$];
    longint taken[3];
    longint cycle_start;
    longint cycles;
    longint total;
    longint worst;
    int worst_queue;
    string text;

    ports = '{0, 2, 4};
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    list_queues(queues, 64, 127);
    foreach (queues[i]) begin
      start_queue(queues[i], ports[(queues[i] - 64) % 3], 0, 16'd0, 1'b1);
      post(queues[i], 80);
    end
    wait_core(600);

    // eight rounds of 15, one request a lane a cycle
    for (int round = 0; round < 8; round++) begin
      credit_each(queues, 15);
    end
    wait_core(150);

    foreach (ports[i]) taken[i] = delivered_slice_port[1][ports[i]];
    gap_start(1);
    cycle_start = core_cycle;
    wait_core(3000);
    cycles = core_cycle - cycle_start;
    gap_stop(queues, worst, worst_queue);

    text = "";
    total = 0;
    foreach (ports[i]) begin
      longint count;
      count = delivered_slice_port[1][ports[i]] - taken[i];
      total += count;
      text = {text, $sformatf(" %0d", count)};
    end
    note($sformatf("three ready ports: ports 0, 2 and 4 took%s descriptors of slice 1 in %0d cycles, %0d in all",
                   text, cycles, total));
    note($sformatf("three ready ports: longest wait %0d grants of slice 1, queue %0d", worst, worst_queue));
    if (total < cycles - 2) begin
      fail($sformatf("slice 1 delivered %0d descriptors in %0d cycles to three ready ports, expected one a cycle", total,
                     cycles));
    end
    if (worst > FAIR_GRANTS) begin
      fail($sformatf("queue %0d waited %0d grants of slice 1 for its next descriptor, at most %0d allowed", worst_queue,
                     worst, FAIR_GRANTS));
    end

    idle_check(queues);
  endtask

  // Slice 0 with local queues 0 and 32 on port 3, which takes one descriptor
  // every SLOW_PERIOD cycles, and the other queues in blocks on busy ports,
  // so that the round robin grants runs of one port and fills its share.
  // The rate check alone would pass with seven busy ports even if each took
  // only one descriptor a round trip, so the case is repeated with the busy
  // queues on three ports.

  localparam int SLOW_PERIOD = 63;

  task automatic slow_port_case(input int busy_count);
    int slow_port;
    int busy_ports[7];
    int slow_queues[2];
    int queues[$];
    int busy[$];
    int trace_start;
    int accepts;
    int repeats;
    int counts[2];
    longint taken[8];
    longint cycle_start;
    longint cycles;
    longint total;
    longint worst;
    int worst_queue;
    int busy_port[$];
    int port_queues[8];
    int worst_index;
    int over;
    string text;

    slow_port = 3;
    busy_ports = '{0, 1, 2, 4, 5, 6, 7};
    slow_queues = '{0, 32};
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    u_consumer.ready_mode[slow_port] = READY_PERIOD;
    u_consumer.ready_period[slow_port] = SLOW_PERIOD;
    list_queues(queues, 0, 63);
    foreach (queues[i]) begin
      if (queues[i] != slow_queues[0] && queues[i] != slow_queues[1]) busy.push_back(queues[i]);
    end
    port_queues = '{default: 0};
    foreach (busy[i]) begin
      busy_port.push_back(busy_ports[i * busy_count / busy.size()]);
      start_queue(busy[i], busy_port[i], 40);
      port_queues[busy_port[i]]++;
    end
    foreach (slow_queues[i]) begin
      start_queue(slow_queues[i], slow_port, 16);
    end
    wait_core(600);

    port_trace_port = slow_port;
    port_trace.delete();
    foreach (queues[i]) auto_credit(queues[i]);
    wait_core(300);

    trace_start = port_trace.size();
    for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[0][port];
    gap_start(0);
    cycle_start = core_cycle;
    wait_core(24 * SLOW_PERIOD);
    cycles = core_cycle - cycle_start;
    gap_stop(busy, worst, worst_queue);
    accepts = port_trace.size() - trace_start;
    port_trace_port = -1;

    // the slow port in turn
    repeats = 0;
    counts = '{0, 0};
    for (int i = trace_start; i < port_trace.size(); i++) begin
      if (port_trace[i] == slow_queues[0]) counts[0]++;
      if (port_trace[i] == slow_queues[1]) counts[1]++;
      if (i > 0 && port_trace[i] == port_trace[i - 1]) begin
        repeats++;
        if (repeats == 1) begin
          fail($sformatf("slow port %0d took queue %0d twice running at accept %0d of the window instead of alternating with queue %0d",
                         slow_port, port_trace[i], i - trace_start,
                         port_trace[i] == slow_queues[0] ? slow_queues[1] : slow_queues[0]));
        end
      end
    end
    note($sformatf("slow port turns: %0d busy ports, port %0d took %0d in %0d cycles, %0d of queue %0d and %0d of queue %0d, %0d twice running",
                   busy_count, slow_port, accepts, cycles, counts[0], slow_queues[0], counts[1], slow_queues[1], repeats));
    if (accepts < 20 || accepts < cycles / SLOW_PERIOD - 1) begin
      fail($sformatf("slow port %0d took %0d descriptors in %0d cycles, expected one every %0d cycles", slow_port, accepts,
                     cycles, SLOW_PERIOD));
    end

    // busy ports, every queue within FAIR_GRANTS
    text = "";
    total = 0;
    for (int port = 0; port < 8; port++) total += delivered_slice_port[0][port] - taken[port];
    for (int i = 0; i < busy_count; i++) begin
      text = {text, $sformatf(" %0d:%0d", busy_ports[i], delivered_slice_port[0][busy_ports[i]] - taken[busy_ports[i]])};
    end
    worst_index = 0;
    foreach (busy[i]) if (busy[i] == worst_queue) worst_index = i;
    note($sformatf("slow port turns: %0d busy ports, busy ports took%s, %0d with the slow port in %0d cycles, longest wait %0d grants (queue %0d on port %0d with %0d queues, at most %0d)",
                   busy_count, text, total, cycles, worst, worst_queue, busy_port[worst_index],
                   port_queues[busy_port[worst_index]], FAIR_GRANTS));
    if (total < cycles - 2) begin
      fail($sformatf("slice 0 delivered %0d descriptors in %0d cycles, %0d to %0d busy ports beside slow port %0d, expected one a cycle",
                     total, cycles, total - accepts, busy_count, slow_port));
    end

    over = 0;
    foreach (busy[i]) if (gap_worst[busy[i]] > FAIR_GRANTS) over++;
    if (worst > FAIR_GRANTS) begin
      fail($sformatf("queue %0d on busy port %0d waited %0d grants of slice 0 for its next descriptor, at most %0d allowed (%0d queues over)",
                     worst_queue, busy_port[worst_index], worst, FAIR_GRANTS, over));
    end

    u_consumer.ready_mode[slow_port] = READY_ALWAYS;
    idle_check(queues);
  endtask

  task automatic test_slow_port_turns();
    slow_port_case(7);
    fresh_start();
    slow_port_case(3);
  endtask

  // Slice 2 in blocks of eight, local queues 8k to 8k + 7 on port k. For
  // each count n from 2 to 7, every port is served, then n ports stall in
  // turn STALL_SPACING cycles apart and the other k = 8 - n are measured.
  // What the stalled ports hold, each that holds none counted as one, sets
  // the rate: one descriptor a cycle while it is at most n + FULL_RATE_EXTRA,
  // at least k a round trip above that, and one a round trip for each served
  // port once it is RECEIVE_DEPTH - k.

  localparam int STALL_SPACING = 30;
  localparam int STALL_WINDOW = 420;

  function automatic int stalled_count(int held[8], int n);
    int count;
    count = 0;
    for (int k = 0; k < n; k++) count += held[k] > 0 ? held[k] : 1;
    return count;
  endfunction

  task automatic test_stalled_port_rates();
    int order[8];
    int queues[$];
    int on_port[8][$];
    bit stalled[8];
    longint taken[8];
    longint counts[8];
    longint cycle_start;
    longint cycles;

    order = '{2, 5, 7, 0, 3, 6, 1, 4};
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    list_queues(queues, 128, 191);
    foreach (queues[i]) begin
      int port;
      port = (queues[i] - 128) / 8;
      start_queue(queues[i], port, 160);
      on_port[port].push_back(queues[i]);
    end
    wait_core(600);
    foreach (queues[i]) auto_credit(queues[i]);

    for (int n = 2; n <= 7; n++) begin
      int served;
      int held[8];
      int count;
      longint round_trips;
      longint total;
      string text;
      string row;

      ready_all(READY_ALWAYS);
      wait_core(150);
      for (int port = 0; port < 8; port++) stalled[port] = 0;
      for (int k = 0; k < n; k++) begin
        @(negedge core_clk);
        u_consumer.ready_mode[order[k]] = READY_NEVER;
        stalled[order[k]] = 1;
        wait_core(STALL_SPACING);
      end
      wait_core(120);

      for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[2][port];
      cycle_start = core_cycle;
      wait_core(STALL_WINDOW);
      cycles = core_cycle - cycle_start;
      for (int port = 0; port < 8; port++) counts[port] = delivered_slice_port[2][port] - taken[port];
      round_trips = cycles / PORT_ROUND_TRIP;

      // Stalled ports can still take descriptors in the window, so what they
      // hold is read after it, where it is largest. The lower bounds below
      // are weakest there, so a late grant cannot fail them.
      for (int k = 0; k < n; k++) port_held(on_port[order[k]], held[k]);
      count = stalled_count(held, n);

      // served ports
      served = 8 - n;
      total = 0;
      for (int port = 0; port < 8; port++) begin
        if (stalled[port]) begin
          if (counts[port] != 0) begin
            fail($sformatf("stalled port %0d took %0d descriptors of slice 2 with ready low", port, counts[port]));
          end
          continue;
        end
        total += counts[port];
        if (counts[port] < round_trips - 1) begin
          fail($sformatf("port %0d took %0d descriptors of slice 2 in %0d cycles beside %0d stalled ports, expected %0d or more, one per %0d cycles",
                         port, counts[port], cycles, n, round_trips - 1, PORT_ROUND_TRIP));
        end
      end

      // stalled ports
      for (int k = 0; k < n; k++) begin
        if (held[k] > PORT_SHARE) begin
          fail($sformatf("stalled port %0d holds %0d descriptors of slice 2, more than its share of %0d", order[k], held[k],
                         PORT_SHARE));
        end
      end
      if (count > RECEIVE_DEPTH - served) begin
        fail($sformatf("%0d stalled ports hold %0d descriptors of slice 2, each that holds none counted as one, at most %0d allowed beside %0d served ports",
                       n, count, RECEIVE_DEPTH - served, served));
      end

      // rate row
      if (count - n <= FULL_RATE_EXTRA) begin
        row = "one a cycle";
        if (total < cycles - 2) begin
          fail($sformatf("%0d served ports took %0d descriptors of slice 2 in %0d cycles beside %0d stalled ports holding %0d, expected one a cycle",
                         served, total, cycles, n, count));
        end
      end else begin
        row = "at least k in 7";
        if (total < served * (round_trips - 1)) begin
          fail($sformatf("%0d served ports took %0d descriptors of slice 2 in %0d cycles beside %0d stalled ports holding %0d, expected %0d or more",
                         served, total, cycles, n, count, served * (round_trips - 1)));
        end
      end

      text = "";
      for (int k = 0; k < n; k++) text = {text, $sformatf(" %0d:%0d", order[k], held[k])};
      text = {text, $sformatf(", count %0d (%s), served", count, row)};
      for (int port = 0; port < 8; port++) begin
        if (!stalled[port]) text = {text, $sformatf(" %0d:%0d", port, counts[port])};
      end
      note($sformatf("stalled port rates: n %0d, held%s, %0d in all in %0d cycles", n, text, total, cycles));

      // At RECEIVE_DEPTH - k the count can grow no further, so a second
      // window that starts after the read sees it all along.
      if (count == RECEIVE_DEPTH - served) begin
        for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[2][port];
        cycle_start = core_cycle;
        wait_core(STALL_WINDOW);
        cycles = core_cycle - cycle_start;
        text = "";
        for (int port = 0; port < 8; port++) begin
          if (stalled[port]) continue;
          counts[port] = delivered_slice_port[2][port] - taken[port];
          text = {text, $sformatf(" %0d:%0d", port, counts[port])};
          if (!round_trip_rate_ok(counts[port], cycles)) begin
            fail($sformatf("port %0d took %0d descriptors of slice 2 in %0d cycles beside %0d stalled ports holding %0d, expected %0d, one per %0d cycles",
                           port, counts[port], cycles, n, count, cycles / PORT_ROUND_TRIP, PORT_ROUND_TRIP));
          end
        end
        note($sformatf("stalled port rates: n %0d, count %0d (one in 7 each), served%s in %0d cycles", n, count, text, cycles));
      end
    end

    ready_all(READY_ALWAYS);
    idle_check(queues);
  endtask

  // CONTROL writes in every slice: one that keeps PORT while descriptors are
  // in flight, and one that changes PORT with credit and nothing in flight
  task automatic test_control_port_change();
    int queues[$];
    logic [63:0] previous;
    logic [63:0] current;

    for (int slice = 0; slice < 4; slice++) begin
      int held_queue;
      int idle_queue;
      int port;
      held_queue = 64 * slice + 20;
      idle_queue = 64 * slice + 21;
      port = 2 * slice + 1;
      queues.push_back(held_queue);
      queues.push_back(idle_queue);

      // same port, three descriptors held by a stalled port
      u_consumer.ready_mode[port] = READY_NEVER;
      start_queue(held_queue, port, 1);
      credit(held_queue, 5);
      wait_core(300);
      read_status(held_queue, previous);
      if (previous[STATUS_IN_FLIGHT +: 3] != 3'd3 || previous[STATUS_CREDIT +: 8] != 8'd2) begin
        fail($sformatf("bench: queue %0d on stalled port %0d: %s, expected 3 in flight and credit 2", held_queue, port,
                       status_text(previous)));
      end
      register_write(queue_register(held_queue, CONTROL), control_value(1'b1, port), OUTCOME_OK);
      read_status(held_queue, current);
      if (current !== previous) begin
        fail($sformatf("queue %0d after a CONTROL write that keeps port %0d with descriptors in flight: %s, before it %s",
                       held_queue, port, status_text(current), status_text(previous)));
      end
      register_check(queue_register(held_queue, CONTROL));
      u_consumer.ready_mode[port] = READY_ALWAYS;

      // rebind with credit and nothing in flight
      start_queue(idle_queue, port, 0);
      credit(idle_queue, 9);
      wait_idle();
      register_check(queue_register(idle_queue, STATUS));
      register_write(queue_register(idle_queue, CONTROL), control_value(1'b1, 7 - port), OUTCOME_OK);
      read_status(idle_queue, current);
      if (current[STATUS_CREDIT +: 8] != 8'd0 || current[STATUS_IN_FLIGHT +: 3] != 3'd0) begin
        fail($sformatf("queue %0d after its rebind from port %0d to port %0d: %s, expected credit cleared", idle_queue, port,
                       7 - port, status_text(current)));
      end
      register_check(queue_register(idle_queue, STATUS));
      register_check(queue_register(idle_queue, CONTROL));
    end

    // the rebound queues serve their new ports
    foreach (queues[i]) begin
      if (queues[i] % 2 == 1) begin
        post(queues[i], 2);
        credit(queues[i], 6);
      end
    end
    idle_check(queues);
  endtask

  // S5: two queues on a port that takes one descriptor every 63 cycles

  task automatic test_slow_port_fairness();
    int queues[$];
    int first;
    int second;
    int count_first;
    int count_second;
    int run;
    int longest;
    int skip;
    int waited;

    list_queues(queues, 128, 191);
    first = queues[2];
    second = queues[3];
    u_consumer.ready_mode[7] = READY_PERIOD;
    u_consumer.ready_period[7] = 63;
    u_host.latency_min = 16;
    u_host.latency_max = 48;
    foreach (queues[i]) begin
      if (queues[i] != first && queues[i] != second) begin
        start_queue(queues[i], 4 + (queues[i] % 2), 16);
        auto_credit(queues[i]);
        append_queues.push_back(queues[i]);
      end
    end
    append_blocks = 16;
    append_low = 4;
    appending = 1;
    fork
      appender();
    join_none
    start_queue(first, 7, 48);
    auto_credit(first);
    start_queue(second, 7, 48);
    auto_credit(second);
    port_trace_port = 7;
    port_trace.delete();
    waited = 0;
    while (port_trace.size() < 44 && waited < 100) begin
      wait_core(63);
      waited++;
    end
    stop_appender();

    skip = 10;
    count_first = 0;
    count_second = 0;
    run = 0;
    longest = 0;
    for (int i = skip; i < port_trace.size(); i++) begin
      if (port_trace[i] == first) count_first++;
      if (port_trace[i] == second) count_second++;
      run = (i > skip && port_trace[i] == port_trace[i - 1]) ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    note($sformatf("slow port: queue %0d took %0d and queue %0d took %0d of %0d, longest run %0d",
                   first, count_first, second, count_second, port_trace.size() - skip, longest));
    if (count_first < 12 || count_second < 12 || longest > 2) begin
      fail($sformatf("slow port 7 did not serve queues %0d and %0d in turn: %0d and %0d descriptors, longest run %0d",
                     first, second, count_first, count_second, longest));
    end

    port_trace_port = -1;
    u_consumer.ready_mode[7] = READY_ALWAYS;
    idle_check(queues, 0);
  endtask

  // Request lanes that keep every listed queue of their port at LANE_CREDIT,
  // one request of 15 a cycle while a queue is below it. The lane counts
  // credit as given and not yet accepted, so what the port holds of the
  // queue is part of it.

  localparam int LANE_CREDIT = 200;

  function automatic void lane_credit(int queues[$]);
    u_consumer.auto_low = LANE_CREDIT;
    foreach (queues[i]) auto_credit(queues[i]);
  endfunction

  // The lanes stop first, or the drain would run until every posted block
  // of slice 0 has been taken.
  task automatic drain_after_lanes(input int slice = 0);
    int queues[$];
    u_consumer.auto_stop();
    ready_all(READY_ALWAYS);
    list_queues(queues, 64 * slice, 64 * slice + 63);
    idle_check(queues);
  endtask

  // cons_ready high one cycle in every period, phase counted from now
  function automatic void ready_pulse(int port, int period, int phase);
    u_consumer.ready_mode[port] = READY_PULSE;
    u_consumer.ready_period[port] = period;
    u_consumer.ready_phase[port] = int'((period - u_consumer.pulse_cycle % period + phase) % period);
  endfunction

  // Reads are answered oldest first, so that each read's two beats follow its
  // AR by the host latency whatever the seed.
  function automatic void prompt_host();
    u_host.latency_min = 3;
    u_host.latency_max = 3;
    u_host.in_order = 1;
  endfunction

  // a slow port's own queues in turn, one accept a pulse
  function automatic void slow_order_check(string label, int port, int first, int second, longint cycles);
    int order[$];
    int counts[2];
    int repeats;
    int first_repeat;
    int expected;

    order = delivery_log[port];
    counts = '{0, 0};
    repeats = 0;
    first_repeat = -1;
    foreach (order[i]) begin
      if (order[i] == first) counts[0]++;
      if (order[i] == second) counts[1]++;
      if (i > 0 && order[i] == order[i - 1]) begin
        repeats++;
        if (first_repeat < 0) first_repeat = i;
      end
    end
    expected = int'(cycles / SLOW_PERIOD);
    note($sformatf("%s: slow port %0d took %0d in %0d cycles, %0d of queue %0d and %0d of queue %0d, %0d twice running",
                   label, port, order.size(), cycles, counts[0], first, counts[1], second, repeats));
    if (repeats > 0) begin
      fail($sformatf("%s: slow port %0d took one queue twice running %0d times in %0d accepts, first queue %0d at accept %0d, expected queues %0d and %0d in turn",
                     label, port, repeats, order.size(), order[first_repeat], first_repeat, first, second));
    end
    if (order.size() < expected - 1) begin
      fail($sformatf("%s: slow port %0d took %0d descriptors in %0d cycles, expected %0d, one every %0d cycles", label,
                     port, order.size(), cycles, expected, SLOW_PERIOD));
    end
  endfunction

  // Slice 0 with local queue i on port i mod 8, every queue staged. The
  // stalled ports take the credit of their row on their first queue and
  // keep it, and the ports without credit in the row are served.

  localparam int HOLDING_WINDOW = 2100;

  task automatic holdings_case(input int row, input int holds[8], input bit round_trip);
    int queues[$];
    int on_port[8][$];
    int stalled[$];
    int served[$];
    int held;
    longint start_count[8];
    longint taken[8];
    longint counts[8];
    longint cycle_start;
    longint cycles;
    longint total;
    string held_text;
    string served_text;

    prompt_host();
    list_queues(queues, 0, 63);
    foreach (queues[i]) begin
      start_queue(queues[i], queues[i] % 8, 250);
      on_port[queues[i] % 8].push_back(queues[i]);
    end
    wait_core(600);

    // stall with credit
    @(negedge core_clk);
    for (int port = 0; port < 8; port++) begin
      start_count[port] = delivered_slice_port[0][port];
      if (holds[port] > 0) begin
        u_consumer.ready_mode[port] = READY_NEVER;
        credit(on_port[port][0], holds[port]);
        stalled.push_back(port);
      end else begin
        served.push_back(port);
      end
    end
    wait_core(100);
    foreach (served[i]) lane_credit(on_port[served[i]]);
    wait_core(200);

    for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[0][port];
    cycle_start = core_cycle;
    wait_core(HOLDING_WINDOW);
    cycles = core_cycle - cycle_start;

    // served ports
    total = 0;
    served_text = "";
    foreach (served[i]) begin
      int port;
      port = served[i];
      counts[port] = delivered_slice_port[0][port] - taken[port];
      total += counts[port];
      served_text = {served_text, $sformatf(" %0d:%0d", port, counts[port])};
    end

    // stalled ports, read after the window
    held_text = "";
    foreach (stalled[i]) begin
      int port;
      port = stalled[i];
      if (delivered_slice_port[0][port] != start_count[port]) begin
        fail($sformatf("row %0d: stalled port %0d took %0d descriptors with ready low", row, port,
                       delivered_slice_port[0][port] - start_count[port]));
      end
      port_held(on_port[port], held);
      held_text = {held_text, $sformatf(" %0d:%0d", port, held)};
      if (held != holds[port]) begin
        fail($sformatf("row %0d: stalled port %0d holds %0d descriptors of slice 0, expected the %0d of its credit", row,
                       port, held, holds[port]));
      end
    end
    note($sformatf("stalled port holdings: row %0d, stalled ports hold%s, served ports took%s, %0d in all in %0d cycles",
                   row, held_text, served_text, total, cycles));

    if (round_trip) begin
      foreach (served[i]) begin
        if (!round_trip_rate_ok(counts[served[i]], cycles)) begin
          fail($sformatf("row %0d: served port %0d took %0d descriptors of slice 0 in %0d cycles beside stalled ports holding%s, expected %0d, one per %0d cycles",
                         row, served[i], counts[served[i]], cycles, held_text, cycles / PORT_ROUND_TRIP,
                         PORT_ROUND_TRIP));
        end
      end
    end else if (total < cycles - 2) begin
      fail($sformatf("row %0d: %0d served ports took %0d descriptors of slice 0 in %0d cycles beside stalled ports holding%s, expected %0d, one a cycle",
                     row, served.size(), total, cycles, held_text, cycles));
    end
  endtask

  task automatic test_stalled_port_holdings();
    int rows[10][8];
    bit round_trip[10];

    rows = '{'{7, 1, 0, 0, 0, 0, 0, 0},
             '{4, 4, 0, 0, 0, 0, 0, 0},
             '{7, 1, 1, 0, 0, 0, 0, 0},
             '{7, 1, 1, 1, 0, 0, 0, 0},
             '{3, 1, 1, 1, 1, 1, 1, 0},
             '{7, 1, 1, 1, 1, 1, 1, 0},
             '{7, 0, 0, 0, 0, 0, 0, 0},
             '{2, 2, 0, 0, 0, 0, 0, 0},
             '{1, 1, 1, 1, 1, 1, 1, 0},
             '{7, 7, 0, 0, 0, 0, 0, 0}};
    round_trip = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    foreach (rows[row]) begin
      if (row > 0) fresh_start();
      holdings_case(row + 1, rows[row], round_trip[row]);
    end
    drain_after_lanes();
  endtask

  // One slice with two slow ports, each pulsing cons_ready once every
  // SLOW_PERIOD cycles at its own phase and holding two queues, beside six
  // busy ports with ten queues each, bound in blocks or in turn

  task automatic slow_ports_case(input int slice, input bit in_turn, input int local_queues[2][2]);
    int slow_ports[2];
    int slow_queues[2][2];
    int phases[2];
    int queues[$];
    int busy[$];
    longint taken[8];
    longint cycle_start;
    longint cycles;
    longint total;
    string label;
    string text;

    slow_ports = '{0, 1};
    foreach (local_queues[k, j]) slow_queues[k][j] = 64 * slice + local_queues[k][j];
    phases = '{0, SLOW_PERIOD / 2};
    label = $sformatf("slow ports turns, slice %0d, busy queues %s", slice, in_turn ? "in turn" : "in blocks");
    prompt_host();
    for (int q = 64 * slice; q < 64 * slice + 64; q++) begin
      if (q inside {slow_queues[0][0], slow_queues[0][1], slow_queues[1][0], slow_queues[1][1]}) continue;
      busy.push_back(q);
    end
    foreach (slow_queues[k, j]) begin
      start_queue(slow_queues[k][j], slow_ports[k], 30);
      queues.push_back(slow_queues[k][j]);
    end
    foreach (busy[j]) begin
      start_queue(busy[j], in_turn ? 2 + j % 6 : 2 + j / 10, 60);
      queues.push_back(busy[j]);
    end
    wait_core(600);

    @(negedge core_clk);
    foreach (slow_ports[k]) ready_pulse(slow_ports[k], SLOW_PERIOD, phases[k]);
    lane_credit(queues);
    wait_core(400);

    foreach (slow_ports[k]) delivery_log[slow_ports[k]].delete();
    log_deliveries = 1;
    for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[slice][port];
    cycle_start = core_cycle;
    wait_core(48 * SLOW_PERIOD);
    cycles = core_cycle - cycle_start;
    log_deliveries = 0;

    foreach (slow_ports[k]) begin
      slow_order_check(label, slow_ports[k], slow_queues[k][0], slow_queues[k][1], cycles);
    end

    total = 0;
    text = "";
    for (int port = 0; port < 8; port++) begin
      total += delivered_slice_port[slice][port] - taken[port];
      text = {text, $sformatf(" %0d:%0d", port, delivered_slice_port[slice][port] - taken[port])};
    end
    // no rate is stated beside two slow ports, so the total is only noted
    note($sformatf("%s: ports took%s, %0d in %0d cycles", label, text, total, cycles));
  endtask

  // The slice 1 case puts local queue 58 on a slow port with a queue below
  // it, so that it comes after that port's last granted queue only in turn.
  task automatic test_slow_ports_turns();
    slow_ports_case(0, 1'b0, '{'{0, 32}, '{16, 48}});
    fresh_start();
    slow_ports_case(0, 1'b1, '{'{0, 32}, '{16, 48}});
    fresh_start();
    slow_ports_case(1, 1'b0, '{'{26, 58}, '{16, 48}});
    drain_after_lanes(1);
  endtask

  // Slice 0 with local queues 0 and 32 on a slow port and the other 62, in
  // the order of their numbers, in blocks of neighbours over busy_count
  // ports from first_busy on

  task automatic neighbours_case(input int slow_port, input int first_busy, input int busy_count);
    int slow_queues[2];
    int queues[$];
    int busy[$];
    int busy_port[$];
    longint taken[8];
    longint port_worst[8];
    longint cycle_start;
    longint cycles;
    longint total;
    longint worst;
    longint shortest;
    int worst_queue;
    int worst_index;
    int over;
    string label;
    string text;

    slow_queues = '{0, 32};
    label = $sformatf("slow port neighbours, slow port %0d, busy ports %0d to %0d", slow_port, first_busy,
                      first_busy + busy_count - 1);
    prompt_host();
    foreach (slow_queues[i]) begin
      start_queue(slow_queues[i], slow_port, 30);
      queues.push_back(slow_queues[i]);
    end
    for (int q = 0; q < 64; q++) begin
      if (q % 32 != 0) busy.push_back(q);
    end
    foreach (busy[j]) begin
      busy_port.push_back(first_busy + busy_count * j / busy.size());
      start_queue(busy[j], busy_port[j], 60);
      queues.push_back(busy[j]);
    end
    wait_core(600);

    @(negedge core_clk);
    ready_pulse(slow_port, SLOW_PERIOD, 0);
    lane_credit(queues);
    wait_core(400);

    delivery_log[slow_port].delete();
    log_deliveries = 1;
    for (int port = 0; port < 8; port++) taken[port] = delivered_slice_port[0][port];
    gap_start(0);
    cycle_start = core_cycle;
    wait_core(96 * SLOW_PERIOD);
    cycles = core_cycle - cycle_start;
    gap_stop(busy, worst, worst_queue);
    log_deliveries = 0;

    slow_order_check(label, slow_port, slow_queues[0], slow_queues[1], cycles);

    // longest wait on each busy port
    port_worst = '{default: 0};
    over = 0;
    worst_index = 0;
    shortest = worst;
    foreach (busy[j]) begin
      if (gap_worst[busy[j]] < shortest) shortest = gap_worst[busy[j]];
      if (gap_worst[busy[j]] > port_worst[busy_port[j]]) port_worst[busy_port[j]] = gap_worst[busy[j]];
      if (gap_worst[busy[j]] > FAIR_GRANTS) over++;
      if (busy[j] == worst_queue) worst_index = j;
    end
    total = 0;
    text = "";
    for (int port = 0; port < 8; port++) total += delivered_slice_port[0][port] - taken[port];
    for (int port = first_busy; port < first_busy + busy_count; port++) begin
      text = {text, $sformatf(" %0d:%0d", port, port_worst[port])};
    end
    note($sformatf("%s: slice 0 delivered %0d in %0d cycles, longest waits of the queues %0d to %0d grants, by port%s, %0d of %0d queues over %0d",
                   label, total, cycles, shortest, worst, text, over, busy.size(), FAIR_GRANTS));
    if (total < cycles - 2) begin
      fail($sformatf("%s: slice 0 delivered %0d descriptors in %0d cycles, expected %0d, one a cycle", label, total,
                     cycles, cycles));
    end
    if (worst > FAIR_GRANTS) begin
      fail($sformatf("%s: queue %0d on port %0d waited %0d grants of slice 0 for its next descriptor, at most %0d allowed (%0d queues over)",
                     label, worst_queue, busy_port[worst_index], worst, FAIR_GRANTS, over));
    end
  endtask

  task automatic test_slow_port_neighbours();
    neighbours_case(0, 1, 7);
    fresh_start();
    neighbours_case(0, 1, 5);
    fresh_start();
    neighbours_case(0, 1, 3);
    fresh_start();
    neighbours_case(7, 0, 7);
    drain_after_lanes();
  endtask

  // R2: AR held off for several hundred cycles under full load

  task automatic test_ar_backpressure();
    int queues[$];
    int pending;
    longint reads_before;
    longint beats_before;
    logic [63:0] status;

    // every queue is set up first and posted last, so that the load is full
    // when AR is held
    list_queues(queues, 0, 255, 4);
    u_host.latency_min = 20;
    u_host.latency_max = 60;
    foreach (queues[i]) begin
      new_ring(queues[i], 0, 16'd0);
      register_write(queue_register(queues[i], NEXT_ADDR), ring_head(queues[i]));
      register_write(queue_register(queues[i], CONTROL), control_value(1'b1, spread_port(queues[i])));
      auto_credit(queues[i]);
    end
    foreach (queues[i]) begin
      post(queues[i], 40);
    end
    wait_core(100);

    // arready already driven high for the next edge may still take one read
    u_host.arready_low = 1;
    wait_core(2);
    reads_before = reads_accepted;
    beats_before = beats_accepted;
    wait_core(148);
    pending = 0;
    for (int i = queues.size() - 6; i < queues.size(); i++) begin
      read_status(queues[i], status);
      if (status[STATUS_FETCH_PENDING]) pending++;
    end
    wait_core(400);
    note($sformatf("AR held for %0d cycles: %0d beats taken meanwhile, %0d of 6 queues showed FETCH_PENDING",
                   550, beats_accepted - beats_before, pending));
    if (reads_accepted != reads_before) begin
      fail("a read was accepted while m_axi_arready was low");
    end
    if (pending == 0) begin
      fail("no queue showed FETCH_PENDING while AR was held");
    end
    u_host.arready_low = 0;
    idle_check(queues);
  endtask

  // a disable takes back a fetch that waits for a fetch credit (the
  // counterexample of the queue protocol model), in every slice

  task automatic test_pending_disable();
    int queues[$];
    int pending[4];
    logic [63:0] status;

    u_host.latency_min = 16;
    u_host.latency_max = 32;
    for (int i = 0; i < 8; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        int q;
        q = 64 * slice + 4 * i + 1;
        new_ring(q, 0, 16'd0);
        register_write(queue_register(q, NEXT_ADDR), ring_head(q));
        register_write(queue_register(q, CONTROL), control_value(1'b1, spread_port(q)));
        queues.push_back(q);
      end
    end

    // doorbells until each slice has a queue whose fetch waits
    u_host.arready_low = 1;
    wait_core(4);
    for (int slice = 0; slice < 4; slice++) begin
      pending[slice] = -1;
    end
    for (int i = 0; i < 8; i++) begin
      for (int slice = 0; slice < 4; slice++) begin
        int q;
        if (pending[slice] >= 0) continue;
        q = 64 * slice + 4 * i + 1;
        post(q, 2);
        read_status(q, status);
        if (status[STATUS_FETCH_PENDING]) begin
          pending[slice] = q;
          note($sformatf("slice %0d: queue %0d waits for a fetch credit after %0d doorbells", slice, q, i + 1));
        end
      end
    end

    // disable, reinitialise and enable the waiting queue
    for (int slice = 0; slice < 4; slice++) begin
      int q;
      q = pending[slice];
      if (q < 0) begin
        fail($sformatf("no queue of slice %0d showed FETCH_PENDING with m_axi_arready low", slice));
        continue;
      end
      register_write(queue_register(q, CONTROL), control_value(1'b0, spread_port(q)), OUTCOME_OK);
      read_status(q, status);
      if (status[STATUS_FETCH_PENDING] || status[STATUS_FETCH_OUTSTANDING] || status[STATUS_IN_FLIGHT +: 3] != 0) begin
        fail($sformatf("queue %0d disabled with its fetch waiting for a credit: %s, expected fetch-pending and fetch-outstanding clear",
                       q, status_text(status)));
      end
      reference.queues[q].quiet();
      new_ring(q, 3, 16'd0);
      register_write(queue_register(q, NEXT_ADDR), ring_head(q));
      register_write(queue_register(q, COUNTS), 64'd0);
      register_write(queue_register(q, CONTROL), control_value(1'b1, spread_port(q)), OUTCOME_OK);
      register_write(queue_register(q, DOORBELL), 64'd3);
    end

    // the new rings, and nothing of the old ones, once AR moves again
    @(negedge core_clk);
    u_host.arready_low = 0;
    foreach (queues[i]) begin
      credit(queues[i], 9);
    end
    idle_check(queues);

    fetch_order_rounds();
  endtask

  // A fetch decided while another fetch of its slice waits for a credit must
  // wait behind it, also when a credit has just come back. Each round leaves
  // queue A waiting with AR held, then lets the held block of queue B arrive
  // one to three cycles before AR moves again, so that the arrival decides
  // B's next fetch about when the first credit returns. A lies after the
  // slice's last waiting queue and B after A, so A must be read first.

  task automatic fetch_order_rounds();
    int queues[$];

    fresh_start();
    u_host.latency_min = 4;
    u_host.latency_max = 4;
    for (int round = 0; round < 12; round++) begin
      int first;
      int waiting;
      int later;
      int lead;
      int waited;
      logic [63:0] status;

      first = 64 * (round % 4) + 8 * (round / 4);
      waiting = first + 6;
      later = first + 7;
      lead = 3 - round / 4;
      for (int q = first; q <= later; q++) begin
        new_ring(q, 0, 16'd0);
        register_write(queue_register(q, NEXT_ADDR), ring_head(q));
        register_write(queue_register(q, CONTROL), control_value(1'b1, spread_port(q)));
        queues.push_back(q);
      end

      // B's first block is held and its second posted
      u_host.hold = 1;
      post(later, 2);
      waited = 0;
      while (!reference.queues[later].outstanding && waited < 400) begin
        wait_core(1);
        waited++;
      end

      // six reads fill AR, its skid register and the slice's four credits
      u_host.arready_low = 1;
      wait_core(4);
      for (int q = first; q < waiting; q++) begin
        post(q, 1);
      end
      post(waiting, 1);
      read_status(waiting, status);
      if (!status[STATUS_FETCH_PENDING]) begin
        fail($sformatf("queue %0d does not show FETCH_PENDING with the fetch credits of its slice spent: %s", waiting,
                       status_text(status)));
      end

      @(negedge core_clk);
      u_host.hold = 0;
      repeat (lead) @(negedge core_clk);
      u_host.arready_low = 0;
      waited = 0;
      while ((reference.queues[waiting].fetched != 1 || reference.queues[later].fetched != 2) && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (reference.queues[waiting].fetched != 1 || reference.queues[later].fetched != 2) begin
        fail($sformatf("fetch order: queues %0d and %0d not read after 400 cycles", waiting, later));
      end else if (read_cycle[later] < read_cycle[waiting]) begin
        fail($sformatf("fetch order: queue %0d, decided while queue %0d waited for a fetch credit, was read %0d cycles before it (block %0d cycles ahead of AR)",
                       later, waiting, read_cycle[waiting] - read_cycle[later], lead));
      end
    end

    foreach (queues[i]) begin
      credit(queues[i], 6);
    end
    idle_check(queues);
  endtask

  // A queue that waits for a fetch credit keeps its turn when the last credit
  // is spent. AR takes one read every 16 cycles, so the slice's credits come
  // back one at a time, and each of seven busy queues is ready to fetch again
  // before the next credit returns. Queue 31 of the slice is posted one block
  // at a time and waits behind them. No busy queue may come three times on AR
  // before its read, in every slice.

  task automatic test_fetch_wait();
    int queues[$];
    int rounds;
    int most_reads;
    int most_cycles;

    u_host.latency_min = 4;
    u_host.latency_max = 4;
    rounds = 0;
    most_reads = 0;
    most_cycles = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int waiting;
      int slice_queues[$];

      waiting = 64 * slice + 31;
      u_host.arready_every = 16;
      for (int k = 0; k < 7; k++) begin
        slice_queues.push_back(64 * slice + 9 * k);
      end
      slice_queues.push_back(waiting);
      foreach (slice_queues[i]) begin
        start_queue(slice_queues[i], spread_port(slice_queues[i]), 0);
        auto_credit(slice_queues[i]);
      end
      for (int k = 0; k < 7; k++) begin
        post(slice_queues[k], 24);
      end
      wait_core(200);

      for (int round = 0; round < 3; round++) begin
        logic [15:0] target;
        int waited;

        wait_core(random_range(0, 15));
        for (int q = 64 * slice; q < 64 * slice + 64; q++) begin
          wait_reads[q] = 0;
        end
        wait_others = 0;
        wait_passed = 0;
        target = reference.queues[waiting].fetched + 16'd1;
        post(waiting, 1);
        wait_start = core_cycle;
        if (reference.queues[waiting].fetched != target) begin
          wait_queue = waiting;
        end
        waited = 0;
        while (wait_queue >= 0 && waited < 600) begin
          wait_core(1);
          waited++;
        end
        if (wait_queue >= 0) begin
          fail($sformatf("fetch wait: queue %0d not read %0d cycles after its doorbell, %0d reads of its slice meanwhile",
                         waiting, waited, wait_others));
          wait_queue = -1;
          break;
        end
        rounds++;
        if (wait_others > most_reads) most_reads = wait_others;
        if (waited > most_cycles) most_cycles = waited;
        waited = 0;
        while (reference.queues[waiting].outstanding && waited < 400) begin
          wait_core(1);
          waited++;
        end
      end

      u_host.arready_every = 1;
      wait_idle();
      foreach (slice_queues[i]) begin
        queues.push_back(slice_queues[i]);
      end
    end
    note($sformatf("fetch wait: %0d of 12 rounds read the waiting queue, after at most %0d reads of its slice and %0d cycles from its doorbell",
                   rounds, most_reads, most_cycles));

    // fetch-outstanding holds while other events of the queue pass, with a
    // second block posted and a slot free
    u_host.hold = 1;
    for (int slice = 0; slice < 4; slice++) begin
      int q;
      int waited;
      logic [63:0] status;

      q = 64 * slice + 49;
      start_queue(q, spread_port(q), 0);
      auto_credit(q);
      queues.push_back(q);
      post(q, 2);
      waited = 0;
      while (!reference.queues[q].outstanding && waited < 400) begin
        wait_core(1);
        waited++;
      end
      for (int i = 0; i < 2; i++) begin
        read_status(q, status);
        if (!status[STATUS_FETCH_OUTSTANDING]) begin
          fail($sformatf("queue %0d with its read held shows FETCH_OUTSTANDING clear in STATUS read %0d: %s", q, i + 1,
                         status_text(status)));
        end
      end
    end
    u_host.hold = 0;
    idle_check(queues);
  endtask

  // Waiting queues take their turns by local queue number after the one sent
  // last, also among neighbouring numbers. Six reads fill the top with AR
  // held, queue 8s+3 then waits alone and leaves with a single AR handshake,
  // and 8s+1 and 8s+5 wait behind it in that order. Queue 8s+5 must be read
  // first, in every slice.

  task automatic test_fetch_neighbour_turns();
    int queues[$];
    int in_turn;

    u_host.latency_min = 4;
    u_host.latency_max = 4;
    in_turn = 0;
    for (int slice = 0; slice < 4; slice++) begin
      int last;
      int early;
      int late;
      int slice_queues[$];
      int waited;
      longint reads_before;
      logic [63:0] status;

      last = 64 * slice + 8 * slice + 3;
      early = last - 2;
      late = last + 2;
      for (int k = 0; k < 6; k++) begin
        slice_queues.push_back(last + 5 + k);
      end
      slice_queues.push_back(last);
      slice_queues.push_back(early);
      slice_queues.push_back(late);
      foreach (slice_queues[i]) begin
        start_queue(slice_queues[i], spread_port(slice_queues[i]), 0);
        queues.push_back(slice_queues[i]);
      end

      // AR, its spare register and the four fetch credits taken
      @(negedge core_clk);
      u_host.arready_low = 1;
      wait_core(4);
      for (int k = 0; k < 6; k++) begin
        post(slice_queues[k], 1);
      end
      post(last, 1);
      read_status(last, status);
      if (!status[STATUS_FETCH_PENDING]) begin
        fail($sformatf("bench: queue %0d does not show FETCH_PENDING with the fetch credits of its slice spent: %s",
                       last, status_text(status)));
      end

      // arready high at one edge returns one credit
      reads_before = reads_accepted;
      @(negedge core_clk);
      u_host.arready_low = 0;
      @(negedge core_clk);
      u_host.arready_low = 1;
      wait_core(16);
      if (reads_accepted != reads_before + 1) begin
        fail($sformatf("bench: %0d reads accepted while AR was open for one edge", reads_accepted - reads_before));
      end
      read_status(last, status);
      if (status[STATUS_FETCH_PENDING]) begin
        fail($sformatf("bench: queue %0d still shows FETCH_PENDING after one read of its slice left AR: %s", last,
                       status_text(status)));
      end

      post(early, 1);
      post(late, 1);
      @(negedge core_clk);
      u_host.arready_low = 0;
      waited = 0;
      while ((reference.queues[early].fetched != 1 || reference.queues[late].fetched != 1) && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (reference.queues[early].fetched != 1 || reference.queues[late].fetched != 1) begin
        fail($sformatf("fetch turns: queues %0d and %0d not read 400 cycles after AR was released", early, late));
      end else if (read_cycle[early] < read_cycle[late]) begin
        fail($sformatf("fetch turns: queue %0d read %0d cycles before queue %0d, which follows queue %0d, the waiting queue sent last",
                       early, read_cycle[late] - read_cycle[early], late, last));
      end else begin
        in_turn++;
      end

      foreach (slice_queues[i]) begin
        credit(slice_queues[i], 3);
      end
      wait_idle(16);
    end
    note($sformatf("fetch turns: queue 8s+5 read before queue 8s+1 in %0d of 4 slices", in_turn));
    idle_check(queues, 0);
  endtask

  // stray R beats

  // a disabled queue set up with one block posted, then enabled
  task automatic enable_one_block(input int queue);
    new_ring(queue, 1, 16'd0);
    register_write(queue_register(queue, NEXT_ADDR), ring_head(queue));
    register_write(queue_register(queue, COUNTS), 64'd1);
    register_write(queue_register(queue, CONTROL), control_value(1'b1, spread_port(queue)));
  endtask

  function automatic string stray_place(int ahead);
    string places[4];
    places = '{"the AR register", "the AR spare register", "the fetch buffer with two reads ahead",
               "the fetch buffer with three reads ahead"};
    return places[ahead];
  endfunction

  // One beat with the ID of a queue whose read waits in the top with ahead
  // reads of its slice in front of it, offset cycles after the write that
  // enables the queue. No read of the queue has been accepted on AR.
  task automatic stray_trial(input int trial, input int ahead, input int offset, ref int queues[$]);
    string place;
    int first;
    int target;
    int order[$];
    int waited;
    bit seen;
    bit error;
    longint trial_start;
    logic [57:0] block;
    logic [63:0] stale_before;
    logic [63:0] stale_after;
    logic [63:0] expected_address;

    place = $sformatf("stray beat with the read in %s, %0d cycles after the enable", stray_place(ahead), offset);
    first = 64 * (trial % 4) + 16 * (trial / 4);
    for (int i = 0; i < ahead; i++) begin
      order.push_back(first + i);
    end
    target = first + 8;
    order.push_back(target);
    block = upcoming_block(target, 0);
    trial_start = core_cycle;
    register_read(global_register(STALE_BEATS), stale_before, error);

    // AR held while the reads ahead and then the target's are set up
    @(negedge core_clk);
    u_host.arready_low = 1;
    wait_core(2);
    for (int i = 0; i < ahead; i++) begin
      enable_one_block(order[i]);
      waited = 0;
      while (i == 0 && !(m_axi_arvalid === 1'b1 && m_axi_arid == 8'(order[0])) && waited < 200) begin
        wait_core(1);
        waited++;
      end
      wait_core(20);
    end
    enable_one_block(target);
    wait_core(offset);

    @(negedge core_clk);
    u_host.inject_stale(target, 1);
    seen = 0;
    waited = 0;
    while (!seen && waited < 20) begin
      @(posedge core_clk);
      waited++;
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        seen = 1;
        if (m_axi_arvalid !== 1'b1 || m_axi_arready !== 1'b0 || m_axi_arid !== 8'(order[0])) begin
          fail($sformatf("bench: %s, AR shows arvalid %b arready %b ID %0d at the beat, expected the read of queue %0d held",
                         place, m_axi_arvalid, m_axi_arready, m_axi_arid, order[0]));
        end
      end
    end
    if (!seen) begin
      fail($sformatf("bench: %s, the beat never went out", place));
    end

    // AR moves again 12 cycles after the beat
    wait_core(11);
    @(negedge core_clk);
    u_host.arready_low = 0;
    waited = 0;
    while ((reference.queues[target].fetched != 1 || reference.queues[target].outstanding) && waited < 400) begin
      wait_core(1);
      waited++;
    end
    if (read_cycle[order[0]] <= trial_start) begin
      fail($sformatf("bench: %s, no read of queue %0d on AR", place, order[0]));
    end
    for (int i = 1; i < order.size(); i++) begin
      if (read_cycle[order[i]] <= read_cycle[order[i - 1]]) begin
        fail($sformatf("bench: %s, queue %0d read at cycle %0d and queue %0d at cycle %0d, expected in that order", place,
                       order[i - 1], read_cycle[order[i - 1]], order[i], read_cycle[order[i]]));
      end
    end

    // the target's block holds its own two beats
    watch_queue = target;
    watch_descriptors.delete();
    foreach (order[i]) begin
      credit(order[i], 3);
    end
    wait_idle(16);
    watch_queue = -1;
    if (watch_descriptors.size() != 3) begin
      fail($sformatf("%s: queue %0d delivered %0d descriptors for a credit of 3", place, target, watch_descriptors.size()));
    end
    foreach (watch_descriptors[d]) begin
      if (watch_descriptors[d] !== memory.descriptor(block, d)) begin
        fail($sformatf("%s: queue %0d delivered %s as descriptor %0d of %s, expected %s", place, target,
                       memory.describe(watch_descriptors[d]), d, reference.block_text(block),
                       memory.describe(memory.descriptor(block, d))));
      end
    end
    register_read(global_register(STALE_BEATS), stale_after, error);
    if (stale_after !== stale_before + 64'd1) begin
      fail($sformatf("%s: STALE_BEATS went from %0d to %0d, expected one more", place, stale_before, stale_after));
    end

    // and its next read goes to the link in word 6
    expected_address = memory.word(block, 6) & ~64'h3F;
    post(target, 1);
    waited = 0;
    while (reference.queues[target].fetched != 2 && waited < 400) begin
      wait_core(1);
      waited++;
    end
    if (reference.queues[target].fetched != 2 || last_read_address[target] !== expected_address) begin
      fail($sformatf("%s: queue %0d read its next block at %s, expected %s from word 6 of its block", place, target,
                     reference.block_text(last_read_address[target][63:6]), reference.block_text(expected_address[63:6])));
    end
    wait_idle(16);
    foreach (order[i]) begin
      queues.push_back(order[i]);
    end
  endtask

  // the target's read in each place, each offset 32 to 35 cycles after the
  // enable
  task automatic test_stray_beat();
    int queues[$];
    int trial;
    u_host.latency_min = 0;
    u_host.latency_max = 3;
    trial = 0;
    for (int ahead = 0; ahead <= 3; ahead++) begin
      string text;
      text = "";
      for (int offset = 32; offset <= 35; offset++) begin
        int prior;
        prior = failures;
        stray_trial(trial, ahead, offset, queues);
        text = {text, $sformatf(" %0d", failures - prior)};
        trial++;
      end
      note($sformatf("stray beat with the read in %s: failures at offsets 32 to 35:%s", stray_place(ahead), text));
    end
    idle_check(queues);
  endtask

  // R3: counts near the wrap, backward and far doorbells

  task automatic test_count_wrap();
    int queues[$];
    queues = '{12, 13, 14, 80};

    start_queue(12, 2, 5, 16'hFFFE, 1);
    credit(12, 15);
    start_queue(13, 3, 1, 16'hFFFF, 1);
    credit(13, 3);
    wait_idle();
    register_check(queue_register(12, COUNTS));
    register_check(queue_register(13, COUNTS));

    // backward doorbell with posted 7 and fetched 6
    start_queue(14, 4, 7);
    credit(14, 12);
    wait_idle();
    register_check(queue_register(14, COUNTS));
    register_write(queue_register(14, DOORBELL), 64'd5);
    register_check(queue_register(14, STATUS));
    register_check(queue_register(14, DROPPED_DOORBELLS));
    register_check(queue_register(14, DOORBELL));
    credit(14, 30);
    wait_idle();
    register_check(queue_register(14, COUNTS));

    // beyond half the count range ahead, then exactly half, then no change
    register_write(queue_register(14, DOORBELL), 64'(16'd7 + 16'h8001));
    register_check(queue_register(14, DROPPED_DOORBELLS));
    post(14, 32768);
    register_write(queue_register(14, DOORBELL), 64'(16'd7 + 16'h8000));
    wait_idle();
    register_check(queue_register(14, COUNTS));
    register_check(queue_register(14, STATUS));
    register_write(queue_register(14, DROPPED_DOORBELLS), 64'd0);
    register_check(queue_register(14, DROPPED_DOORBELLS));
    register_write(queue_register(14, CONTROL), control_value(1'b0, 4));
    wait_queue_quiet(14);
    register_write(queue_register(14, COUNTS), {32'd0, 16'd9, 16'd9});
    register_check(queue_register(14, STATUS));

    // a doorbell on a disabled queue moves posted and fetches nothing
    register_write(queue_register(80, DOORBELL), 64'd3);
    register_check(queue_register(80, DOORBELL));
    idle_check(queues);
  endtask

  // register map

  task automatic test_register_map();
    int queues[$];
    logic [15:0] invalid[$];
    logic [15:0] read_only[$];
    logic [63:0] value;
    bit error;

    queues = '{40, 41, 42, 43};
    u_cfg.wait_max = 0;
    register_check(global_register(ID));
    invalid = '{16'h4000, 16'hF123, 16'h0005, 16'h000F, 16'h0011, 16'h1036, 16'h103F, 16'h3001, 16'h3010, 16'h3F00};
    foreach (invalid[i]) begin
      register_check(invalid[i]);
      register_write(invalid[i], 64'h1234);
    end
    read_only = '{global_register(ID), queue_register(3, STATUS), window_register(3, 1, 5)};
    foreach (read_only[i]) begin
      register_write(read_only[i], 64'h1);
    end
    register_write(global_register(STALE_BEATS), 64'd0);
    register_write(global_register(ERROR_RESPONSES), 64'd0);
    register_write(slice_register(2, DROPPED_REQUESTS), 64'd0);

    // next address bits 5:0 read as zero
    register_write(queue_register(40, NEXT_ADDR), 64'hFEDC_BA98_7654_32EA);
    register_check(queue_register(40, NEXT_ADDR));
    register_check(queue_register(40, STATUS));

    // writes that need a disabled queue
    start_queue(41, 5, 0);
    register_check(queue_register(41, CONTROL));
    register_write(queue_register(41, NEXT_ADDR), 64'h40);
    register_write(queue_register(41, COUNTS), 64'd0);
    register_check(queue_register(41, NEXT_ADDR));

    // window read-back, link bits 5:0 as written
    start_queue(42, 0, 2);
    wait_idle();
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < 8; word++) begin
        register_check(window_register(42, slot, word));
      end
    end
    register_check(queue_register(42, NEXT_ADDR));

    // a doorbell read returns posted
    register_write(queue_register(43, DOORBELL), 64'd11);
    register_read(queue_register(43, DOORBELL), value, error);
    if (error || value !== 64'd11) begin
      fail($sformatf("DOORBELL of queue 43 read %h after a write of 11", value));
    end
    // an access with no traffic takes at most 16 reg_clk cycles, counted
    // from the edge that samples cfg_req to the one that samples cfg_ack
    if (u_cfg.wait_max + 1 > 16) begin
      fail($sformatf("a register access without traffic took %0d reg_clk cycles", u_cfg.wait_max + 1));
    end
    credit(42, 6);
    idle_check(queues);
  endtask

  // R5: every ID outstanding at once, answered out of order and interleaved,
  // then every queue through slow ports, in-flight counts and refused COUNTS

  task automatic test_all_queues();
    int queues[$];
    int waited;

    // the seventh block of every queue but the pairs of the in-flight
    // rounds ends with an error on beat 0 alone
    list_queues(queues, 0, 255);
    u_host.hold = 1;
    foreach (queues[i]) begin
      if (!in_flight_pair(queues[i])) begin
        memory.set_error(upcoming_block(queues[i], 6), 0, 2'b10);
      end
      start_queue(queues[i], spread_port(queues[i]), 7);
    end
    waited = 0;
    while (u_host.outstanding() < queues.size() && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    note($sformatf("%0d reads outstanding at once", u_host.outstanding()));
    if (u_host.outstanding() != queues.size()) begin
      fail($sformatf("%0d reads outstanding, expected one for each of %0d queues", u_host.outstanding(), queues.size()));
    end

    // released with every port ready at random
    u_host.latency_min = 1;
    u_host.latency_max = 200;
    u_host.hold = 0;
    for (int port = 0; port < 8; port++) begin
      u_consumer.ready_mode[port] = READY_RANDOM;
      u_consumer.ready_percent[port] = 50;
    end
    foreach (queues[i]) begin
      credit(queues[i], 9);
    end
    wait_idle();
    ready_all(READY_ALWAYS);
    u_host.latency_min = 16;
    u_host.latency_max = 32;

    slow_port_rounds(queues);
    in_flight_rounds();
    refused_counts(queues);
    idle_check(queues, 0);
  endtask

  // one port at a time takes a descriptor every other cycle from eight
  // queues of each slice, which must come in turn, and the slices in turn

  task automatic slow_port_rounds(input int queues[$]);
    for (int port = 0; port < 8; port++) begin
      int on_port[$];
      for (int local_queue = 0; local_queue < 64; local_queue++) begin
        for (int slice = 0; slice < 4; slice++) begin
          int q;
          q = 64 * slice + local_queue;
          if (queue_exists(q) && spread_port(q) == port) on_port.push_back(q);
        end
      end
      u_consumer.ready_mode[port] = READY_PERIOD;
      u_consumer.ready_period[port] = 2;
      delivery_log[port].delete();
      log_deliveries = 1;
      foreach (on_port[i]) begin
        credit(on_port[i], 9);
      end
      wait_idle(16);
      log_deliveries = 0;
      u_consumer.ready_mode[port] = READY_ALWAYS;
      check_port_order(port);
    end
  endtask

  function automatic void check_port_order(int port);
    int deliveries[$];
    int last_index[4];
    int end_index;
    int skip;
    skip = 8;
    deliveries = delivery_log[port];
    for (int slice = 0; slice < 4; slice++) begin
      int order[$];
      last_index[slice] = -1;
      foreach (deliveries[i]) begin
        if (deliveries[i] / 64 == slice) begin
          order.push_back(deliveries[i]);
          last_index[slice] = i;
        end
      end
      for (int i = skip + 1; i < order.size() - skip; i++) begin
        if (order[i] == order[i - 1]) begin
          fail($sformatf("slow port %0d served queue %0d twice in a row among %0d descriptors of slice %0d (position %0d)",
                         port, order[i], order.size(), slice, i));
          break;
        end
      end

      // in turn, each of the slice's queues comes once in every round
      begin
        int previous[int];
        int queue_count;
        queue_count = 0;
        foreach (order[i]) begin
          if (!previous.exists(order[i])) queue_count++;
          previous[order[i]] = -1;
        end
        previous.delete();
        foreach (order[i]) begin
          int gap;
          gap = previous.exists(order[i]) ? i - previous[order[i]] : i + 1;
          if (gap > 2 * queue_count) begin
            fail($sformatf("slow port %0d served queue %0d after %0d descriptors of slice %0d, which has %0d queues on the port",
                           port, order[i], gap, slice, queue_count));
            break;
          end
          previous[order[i]] = i;
        end
      end
    end
    end_index = deliveries.size();
    for (int slice = 0; slice < 4; slice++) begin
      if (last_index[slice] < end_index) end_index = last_index[slice];
    end
    for (int i = 4 * skip; i < end_index - skip; i++) begin
      if (deliveries[i] / 64 == deliveries[i - 1] / 64) begin
        fail($sformatf("slow port %0d took slice %0d twice in a row while every slice offered (position %0d of %0d)",
                       port, deliveries[i] / 64, i, deliveries.size()));
        break;
      end
    end
  endfunction

  // IN_FLIGHT of two queues of each slice on a stalled port, filled in
  // three orders that tell every grant position apart, then partly drained

  function automatic bit in_flight_pair(int queue);
    return queue % 64 < 16;
  endfunction

  task automatic in_flight_rounds();
    int first[4][8];
    int second[4][8];
    int reads;
    logic [63:0] status;

    // blocks for twelve and nine grants, then one that ends with an error
    // on beat 0 alone
    for (int slice = 0; slice < 4; slice++) begin
      for (int port = 0; port < 8; port++) begin
        first[slice][port] = 64 * slice + (port - slice + 8) % 8;
        second[slice][port] = first[slice][port] + 8;
        memory.set_error(memory.block_address(first[slice][port], ring_of[first[slice][port]], 10), 0, 2'b10);
        memory.set_error(memory.block_address(second[slice][port], ring_of[second[slice][port]], 9), 0, 2'b10);
        post(first[slice][port], 4);
        post(second[slice][port], 3);
      end
    end
    wait_idle(16);

    reads = 0;
    for (int port = 0; port < 8; port++) begin
      for (int round = 0; round < 3; round++) begin
        int given[4];
        longint taken_before[4];
        for (int slice = 0; slice < 4; slice++) begin
          given[slice] = 0;
          taken_before[slice] = delivered_queue[first[slice][port]];
        end
        u_consumer.ready_mode[port] = READY_NEVER;
        for (int step = 0; step < 7; step++) begin
          bit to_first;
          to_first = ((step + 1) >> round) & 1;
          @(negedge core_clk);
          for (int slice = 0; slice < 4; slice++) begin
            u_consumer.push(port, to_first ? first[slice][port] : second[slice][port], 1);
            if (to_first) given[slice]++;
          end
          wait_core(16);
        end
        wait_core(48);

        for (int stage = 0; stage < 2; stage++) begin
          if (stage == 1) begin
            @(negedge core_clk);
            u_consumer.ready_budget[port] = random_range(1, 27);
            u_consumer.ready_mode[port] = READY_COUNT;
            wait_core(48);
          end
          for (int slice = 0; slice < 4; slice++) begin
            int q;
            int expected;
            q = first[slice][port];
            expected = given[slice] - int'(delivered_queue[q] - taken_before[slice]);
            read_status(q, status);
            reads++;
            if (status[STATUS_IN_FLIGHT +: 3] != 3'(expected)) begin
              fail($sformatf("queue %0d on stalled port %0d shows %0d in flight, expected %0d (%0d granted, %0d taken): %s",
                             q, port, status[STATUS_IN_FLIGHT +: 3], expected, given[slice],
                             delivered_queue[q] - taken_before[slice], status_text(status)));
            end
          end
        end
        u_consumer.ready_mode[port] = READY_ALWAYS;
        wait_idle(16);
      end
    end
    note($sformatf("in-flight counts: %0d reads on 32 pairs of queues", reads));
  endtask

  // CREDIT_OVERFLOW set on every queue stays through a refused COUNTS write
  // and clears with an accepted one

  task automatic refused_counts(input int queues[$]);
    foreach (queues[i]) begin
      credit(queues[i], 270);
    end
    wait_idle(16);
    foreach (queues[i]) begin
      register_write(queue_register(queues[i], COUNTS), 64'h0000_0000_0033_0033, OUTCOME_ERROR);
    end
    for (int slice = 0; slice < 4; slice++) begin
      int spread[3];
      spread = '{0, 29, 63};
      foreach (spread[i]) begin
        int q;
        q = 64 * slice + spread[i];
        if (!queue_exists(q)) continue;
        register_write(queue_register(q, CONTROL), control_value(1'b0, spread_port(q)));
        register_write(queue_register(q, COUNTS), {32'd0, reference.queues[q].fetched, reference.queues[q].posted},
                       OUTCOME_OK);
      end
    end
  endtask

  // R5: error responses report their block

  task automatic test_error_response();
    int queues[$];
    queues = '{17, 99, 200, 201};

    memory.set_error(upcoming_block(17, 1), 0, 2'b10);
    start_queue(17, 1, 4);
    credit(17, 12);
    wait_idle();
    register_check(queue_register(17, STATUS));
    register_check(queue_register(17, NEXT_ADDR));
    register_check(global_register(ERROR_RESPONSES));
    register_check(global_register(LAST_ERROR_ADDR));
    register_check(global_register(LAST_ERROR_QUEUE));

    memory.set_error(upcoming_block(200, 0), 1, 2'b11);
    start_queue(200, 6, 2);
    credit(200, 6);
    wait_idle();
    register_check(queue_register(200, STATUS));
    register_check(global_register(ERROR_RESPONSES));
    register_check(global_register(LAST_ERROR_ADDR));
    register_check(global_register(LAST_ERROR_QUEUE));

    // EXOKAY is not an error
    memory.set_error(upcoming_block(99, 0), 0, 2'b01);
    start_queue(99, 3, 2);
    credit(99, 6);
    wait_idle();
    register_check(queue_register(99, STATUS));

    // an error on beat 0 only, on beat 1 only and on both, in every slice
    for (int slice = 0; slice < 4; slice++) begin
      for (int beat = 0; beat < 3; beat++) begin
        int q;
        q = 64 * slice + 20 + beat;
        memory.set_error(upcoming_block(q, 1), beat, beat == 2 ? 2'b11 : 2'b10);
        start_queue(q, spread_port(q), 3);
        credit(q, 9);
        queues.push_back(q);
      end
    end
    wait_idle();
    for (int i = 4; i < queues.size(); i++) begin
      register_check(queue_register(queues[i], STATUS));
    end
    register_check(global_register(ERROR_RESPONSES));
    register_check(global_register(LAST_ERROR_QUEUE));

    // reinitialise the stopped queue
    reinit_queue(17, 2, 3);
    credit(17, 9);
    wait_idle();
    register_check(queue_register(17, STATUS));
    register_write(global_register(ERROR_RESPONSES), 64'd0);
    register_check(global_register(ERROR_RESPONSES));
    register_check(global_register(LAST_ERROR_QUEUE));
    start_queue(201, 7, 2);
    credit(201, 6);
    idle_check(queues);
  endtask

  // error record: a write to LAST_ERROR_ADDR or LAST_ERROR_QUEUE clears it

  task automatic error_record_check();
    register_check(global_register(ERROR_RESPONSES));
    register_check(global_register(LAST_ERROR_ADDR));
    register_check(global_register(LAST_ERROR_QUEUE));
  endtask

  task automatic error_block(input int queue, input int beat);
    memory.set_error(upcoming_block(queue, 0), beat, 2'b10);
    start_queue(queue, spread_port(queue), 1);
    wait_idle();
  endtask

  task automatic test_error_record_clear();
    int queues[$];
    logic [63:0] value;
    bit error;

    queues = '{45, 109, 173, 237};
    register_read(global_register(ID), value, error);
    if (error || value[35:32] !== REVISION) begin
      fail($sformatf("ID reads %h (cfg_error %0d), revision %0d expected in bits 35:32", value, error, REVISION));
    end
    register_check(global_register(ID));

    // either index, with data that is ignored
    error_block(45, 1);
    error_record_check();
    register_write(global_register(LAST_ERROR_ADDR), '1);
    error_record_check();
    error_block(109, 0);
    error_record_check();
    register_write(global_register(LAST_ERROR_QUEUE), 64'h1FF);
    error_record_check();

    // a clear record stays clear, and the next error sets it again
    register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
    error_record_check();
    error_block(173, 2);
    error_record_check();

    // neighbours of the record's addresses are refused and leave it, and
    // a counter's clear leaves it too
    register_write(16'h0013, '1);
    register_write(16'h0014, '1);
    register_write(16'h1004, '1);
    register_write(global_register(4'd5), '1);
    error_record_check();
    register_write(global_register(ERROR_RESPONSES), 64'd0);
    error_record_check();

    error_block(237, 1);
    register_write(global_register(LAST_ERROR_ADDR), 64'd0);
    error_record_check();
    idle_check(queues);
  endtask

  // through a real variable, because one simulator multiplies $realtime
  // as an integer
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // port times of the collision trial: the reg_clk edge that samples
  // cfg_req and the core_clk edge that takes the errored beat
  int collision_queue = -1;
  longint collision_request_ps = 0;
  longint collision_beat_ps = 0;

  always @(posedge reg_clk) begin
    if (collision_queue >= 0 && cfg_req === 1'b1) collision_request_ps = now_ps();
  end

  always @(posedge core_clk) begin
    if (collision_queue >= 0 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && int'(m_axi_rid) == collision_queue
        && m_axi_rresp[1]) begin
      collision_beat_ps = now_ps();
    end
  end

  // One errored block of the queue against one write to a global register.
  // The beat that completes the block is taken offset core_clk edges after
  // the first core_clk edge that follows the sampling of cfg_req. kept
  // tells whether the block outlived the write, in ERROR_RESPONSES for a
  // write to it and in the record for a write to index 3 or 4.
  task automatic collision_trial(input int queue, input logic [3:0] index, input int offset, output bit kept);
    logic [57:0] block;
    longint edge_ps;
    longint period_ps;
    longint reg_ps;
    longint sample_ps;
    longint first_ps;
    longint next_ps;
    longint phase;
    int edges;
    int waited;
    int count;
    int measured;
    logic [63:0] value;
    logic [63:0] errors;
    logic [63:0] last_address;
    logic [63:0] last_queue;
    bit error;
    bit acked;

    kept = 0;
    block = upcoming_block(queue, 0);
    memory.set_error(block, 1, 2'b10);
    u_host.hold_last = 1;
    start_queue(queue, spread_port(queue), 1);
    waited = 0;
    while (!(reference.queues[queue].outstanding && reference.queues[queue].outstanding_beats == 1)) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        fail($sformatf("collision: beat 0 of queue %0d never came", queue));
        u_host.hold_last = 0;
        return;
      end
    end
    count = reference.error_responses;

    // the core_clk edges, and a reg_clk edge clear of them by 100 ps whose
    // cfg_req sample five reg_clk cycles later is clear of them as well
    @(posedge core_clk);
    edge_ps = now_ps();
    @(posedge core_clk);
    period_ps = now_ps() - edge_ps;
    edge_ps = now_ps();
    reg_ps = longint'(reg_period * 1000.0);
    do begin
      @(posedge reg_clk);
      sample_ps = now_ps() + 5 * reg_ps;
      phase = (now_ps() - edge_ps) % period_ps;
    end while ((sample_ps - edge_ps) % period_ps < 100 || (sample_ps - edge_ps) % period_ps > period_ps - 100
               || phase < 100 || phase > period_ps - 100);
    first_ps = sample_ps + period_ps - (sample_ps - edge_ps) % period_ps;
    next_ps = now_ps() + period_ps - phase;

    // the host drives the beat one edge before the engine takes it
    edges = int'((first_ps - next_ps) / period_ps) + offset;
    if (edges < 1) begin
      fail($sformatf("bench: collision offset %0d lies before the trial starts", offset));
      u_host.hold_last = 0;
      return;
    end
    collision_queue = queue;
    collision_request_ps = 0;
    collision_beat_ps = 0;
    fork
      begin
        repeat (4) @(posedge reg_clk);
        register_access(1'b1, global_register(index), '1, value, error, acked);
      end
      begin
        if (edges > 1) begin
          repeat (edges - 1) @(posedge core_clk);
          #(0.1);
        end
        u_host.hold_last = 0;
      end
    join
    waited = 0;
    while (reference.queues[queue].outstanding && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(16);
    collision_queue = -1;

    if (!acked || error || value !== 64'd0) begin
      fail($sformatf("collision: write of %s ended with ack %0d cfg_error %0d cfg_rdata %h",
                     reference.register_name(global_register(index)), acked, error, value));
    end
    measured = -1000;
    if (collision_request_ps == sample_ps && collision_beat_ps > 0) begin
      measured = int'((collision_beat_ps - first_ps) / period_ps);
    end
    if (measured != offset) begin
      fail($sformatf("bench: collision offset %0d planned, cfg_req sampled at %0d ps (planned %0d), beat at %0d ps",
                     offset, collision_request_ps, sample_ps, collision_beat_ps));
    end

    register_read(global_register(ERROR_RESPONSES), errors, error);
    register_read(global_register(LAST_ERROR_ADDR), last_address, error);
    register_read(global_register(LAST_ERROR_QUEUE), last_queue, error);
    if (index == ERROR_RESPONSES) begin
      kept = errors == 64'd1;
      if (errors > 64'd1 || last_queue !== {55'd0, 1'b1, 8'(queue)} || last_address !== {block, 6'd0}) begin
        fail($sformatf("collision offset %0d: after a write of ERROR_RESPONSES it is %0d, LAST_ERROR_QUEUE %h, LAST_ERROR_ADDR %h",
                       offset, errors, last_queue, last_address));
      end
    end else begin
      kept = last_queue[8];
      if (errors !== 64'(count + 1)) begin
        fail($sformatf("collision offset %0d: ERROR_RESPONSES is %0d after a write of %s, expected %0d", offset, errors,
                       reference.register_name(global_register(index)), count + 1));
      end
      if (!(last_queue === 64'd0 && last_address === 64'd0)
          && !(last_queue === {55'd0, 1'b1, 8'(queue)} && last_address === {block, 6'd0})) begin
        fail($sformatf("collision offset %0d: after a write of %s LAST_ERROR_QUEUE is %h and LAST_ERROR_ADDR %h, neither clear nor queue %0d at %h",
                       offset, reference.register_name(global_register(index)), last_queue, last_address, queue, {block, 6'd0}));
      end
    end

    // the model takes the outcome, which the sweep judges
    reference.error_responses = int'(errors);
    reference.last_error_address = last_address[63:6];
    reference.last_error_queue = last_queue[8:0];
  endtask

  function automatic string kept_word(bit kept);
    string word;
    word = kept ? "kept" : "cleared";
    return word;
  endfunction

  function automatic string kept_text(bit kept[int], int first, int last);
    string text;
    text = "";
    for (int offset = first; offset <= last; offset++) begin
      text = {text, kept[offset] ? "1" : "0"};
    end
    return text;
  endfunction

  // The engine's clearing cycle cannot be seen at the ports, so the errored
  // beat is swept over a window of offsets. The synchronisers are plain
  // flip-flops, so in simulation the clearing cycle lies at a fixed offset
  // whatever the phase of the clocks. A write to ERROR_RESPONSES keeps an
  // event of its own cycle, so the first offset at which it keeps the count
  // is the one whose block completes in the cycle of the write. The record
  // follows the counter's rule and must be kept from that same offset on.
  task automatic test_error_record_collision();
    int queues[$];
    logic [3:0] kinds[3];
    bit kept[3][int];
    int first;
    int last;
    int same_cycle;
    bit ordered;

    first = -4;
    last = 6;
    void'($value$plusargs("collision_first=%d", first));
    void'($value$plusargs("collision_last=%d", last));
    kinds = '{ERROR_RESPONSES, LAST_ERROR_ADDR, LAST_ERROR_QUEUE};
    u_host.latency_min = 16;
    u_host.latency_max = 16;
    for (int offset = first; offset <= last; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int q;
        q = 64 * kind + 1 + offset - first;
        queues.push_back(q);
        collision_trial(q, kinds[kind], offset, kept[kind][offset]);
      end
    end

    same_cycle = last + 1;
    ordered = 1;
    for (int offset = last; offset >= first; offset--) begin
      if (kept[0][offset]) begin
        if (same_cycle != offset + 1) ordered = 0;
        same_cycle = offset;
      end
    end
    if (!ordered || same_cycle <= first || same_cycle > last) begin
      fail($sformatf("collision: ERROR_RESPONSES kept from offset %0d, the window %0d to %0d must hold the write's cycle",
                     same_cycle, first, last));
    end
    for (int kind = 1; kind < 3; kind++) begin
      for (int offset = first; offset <= last; offset++) begin
        if (kept[kind][offset] != kept[0][offset]) begin
          fail($sformatf("collision offset %0d, the write's cycle at %0d: %s %s the errored block, ERROR_RESPONSES %s it",
                         offset, same_cycle, reference.register_name(global_register(kinds[kind])),
                         kept_word(kept[kind][offset]), kept_word(kept[0][offset])));
        end
      end
    end
    note($sformatf("collision: offsets %0d to %0d, the write's cycle at offset %0d, kept by ERROR_RESPONSES %s, LAST_ERROR_ADDR %s, LAST_ERROR_QUEUE %s",
                   first, last, same_cycle, kept_text(kept[0], first, last), kept_text(kept[1], first, last),
                   kept_text(kept[2], first, last)));
    idle_check(queues, 0);
  endtask

  // a clearing write against core reset

  task automatic test_error_record_reset();
    int queues[$];
    logic [63:0] value;
    bit error;
    bit acked;
    bit in_reset;

    queues = '{50, 114, 178};
    error_block(50, 2);
    error_record_check();
    in_reset = 0;
    fork
      begin
        register_access(1'b1, global_register(LAST_ERROR_QUEUE), '1, value, error, acked);
        if (!acked || !error) begin
          fail($sformatf("write of LAST_ERROR_QUEUE open when core reset began ended with ack %0d cfg_error %0d, expected an error acknowledge",
                         acked, error));
        end
        repeat (4) @(posedge reg_clk);
        in_reset = !core_rst_n;
        register_access(1'b1, global_register(LAST_ERROR_ADDR), '1, value, error, acked);
        if (!acked || error) begin
          fail($sformatf("write of LAST_ERROR_ADDR opened during core reset ended with ack %0d cfg_error %0d", acked, error));
        end
      end
      begin
        do @(posedge reg_clk); while (cfg_req !== 1'b1);
        @(negedge core_clk);
        core_rst_n <= 1'b0;
        repeat (80) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    if (!in_reset) begin
      fail("bench: the second write opened after core reset");
    end
    wait_core(80);
    error_record_check();
    register_check(global_register(ID));

    // the first error after the reset, and its clear
    error_block(114, 1);
    error_record_check();
    register_write(global_register(LAST_ERROR_ADDR), 64'h40);
    error_record_check();
    error_block(178, 0);
    idle_check(queues);
  endtask

  // R8: disable, reinitialise and enable with a fetch outstanding

  task automatic test_reinit_outstanding();
    int queues[$];
    logic [63:0] status;
    int waited;
    queues = '{5};

    u_host.latency_min = 700;
    u_host.latency_max = 700;
    start_queue(5, 1, 6);
    waited = 0;
    while (!(reference.queues[5].window_address.size() == 2 && reference.queues[5].window_complete[0]
             && reference.queues[5].outstanding) && waited < 3000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 3000) begin
      fail("queue 5 never had a block staged and a read outstanding");
    end
    credit(5, 2);
    wait_core(30);

    register_write(queue_register(5, CONTROL), control_value(1'b0, 1));
    read_status(5, status);
    if (!status[STATUS_FETCH_OUTSTANDING] || status[STATUS_STAGED +: 3] != 0 || status[STATUS_CREDIT +: 8] != 0) begin
      fail($sformatf("queue 5 after disable with a read outstanding: %s", status_text(status)));
    end
    register_write(queue_register(5, CONTROL), control_value(1'b1, 1), OUTCOME_ERROR);
    new_ring(5, 3, 16'd0);
    register_write(queue_register(5, NEXT_ADDR), ring_head(5));
    register_write(queue_register(5, COUNTS), 64'd0);
    register_write(queue_register(5, CONTROL), control_value(1'b1, 1), OUTCOME_ERROR);
    wait_queue_quiet(5);
    register_check(queue_register(5, NEXT_ADDR));
    register_check(queue_register(5, STATUS));
    register_write(queue_register(5, CONTROL), control_value(1'b1, 1), OUTCOME_OK);
    register_write(queue_register(5, DOORBELL), 64'd3);
    u_host.latency_min = 16;
    u_host.latency_max = 32;
    credit(5, 9);
    idle_check(queues);
  endtask

  // S1: disable with descriptors granted to a stalled port

  task automatic test_disable_in_flight();
    int queues[$];
    logic [63:0] status;
    queues = '{70, 71};

    u_consumer.ready_mode[3] = READY_NEVER;
    start_queue(70, 3, 4);
    start_queue(71, 5, 2);
    credit(70, 6);
    wait_core(300);
    read_status(70, status);
    if (status[STATUS_IN_FLIGHT +: 3] == 0) begin
      fail($sformatf("queue 70 shows nothing in flight with port 3 stalled: %s", status_text(status)));
    end
    register_write(queue_register(70, CONTROL), control_value(1'b0, 3), OUTCOME_OK);
    register_write(queue_register(70, CONTROL), control_value(1'b1, 3), OUTCOME_ERROR);
    register_write(queue_register(70, CONTROL), control_value(1'b0, 5), OUTCOME_ERROR);
    read_status(70, status);
    if (status[STATUS_IN_FLIGHT +: 3] == 0 || status[STATUS_ENABLE]) begin
      fail($sformatf("queue 70 after refused enable and rebind: %s", status_text(status)));
    end
    register_check(queue_register(70, CONTROL));

    u_consumer.ready_mode[3] = READY_ALWAYS;
    wait_queue_quiet(70);
    new_ring(70, 0, 16'd0);
    register_write(queue_register(70, NEXT_ADDR), ring_head(70));
    register_write(queue_register(70, COUNTS), 64'd0);
    register_write(queue_register(70, CONTROL), control_value(1'b1, 5), OUTCOME_OK);
    post(70, 3);
    credit(70, 9);
    credit(71, 6);
    idle_check(queues);
  endtask

  // Descriptors of two slices reach a port in the same cycle, in the first
  // arbitration of that port after core reset. The port asks for a credit
  // for a queue of another slice and, one cycle later, for a queue of slice
  // 0. In the first of these cycles the next port asks the other slice for
  // its queue 10, which the slice grants first because its round robin
  // starts from queue 0 after reset. Both slices then grant to the port in
  // the same cycle, and the crossbar's first turn after reset is slice 0's,
  // so slice 0's descriptor comes first. Had the other slice offered a cycle
  // earlier, its descriptor would come first.

  task automatic test_slice_collision();
    int queues[$];
    int met;
    met = 0;
    for (int target = 0; target < 8; target++) begin
      int other;
      int lead;
      int first;
      int second;
      int waited;
      longint taken_before;

      if (target > 0) begin
        defaults();
        core_reset(32);
        wait_core(80);
      end
      other = 1 + target % 3;
      lead = 64 * other + 10;
      first = 30;
      second = 64 * other + 30;
      queues = '{lead, first, second};
      start_queue(lead, (target + 1) % 8, 1);
      start_queue(first, target, 1);
      start_queue(second, target, 1);
      waited = 0;
      while ((reference.queues[lead].staged() < 3 || reference.queues[first].staged() < 3
              || reference.queues[second].staged() < 3) && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("port %0d: queues %0d, %0d and %0d not all staged after 400 cycles", target, lead, first,
                       second));
      end
      wait_core(16);

      // the lead queue and the other slice's queue in one cycle, slice 0's one cycle later
      taken_before = delivered_port[target];
      port_trace_port = target;
      port_trace.delete();
      @(negedge core_clk);
      credit(lead, 1);
      credit(second, 1);
      credit(first, 1);

      wait_idle(16);
      if (delivered_port[target] - taken_before != 2) begin
        fail($sformatf("port %0d took %0d descriptors of queues %0d and %0d, expected 2", target,
                       delivered_port[target] - taken_before, first, second));
      end else if (port_trace.size() == 2 && port_trace[0] == first && port_trace[1] == second) begin
        met++;
      end else begin
        fail($sformatf("port %0d took queue %0d before queue %0d, expected slice 0's queue %0d first from its first arbitration after core reset",
                       target, port_trace[0], port_trace[1], first));
      end
      port_trace_port = -1;
    end
    note($sformatf("slice collision: slice 0 first in the first arbitration of %0d of 8 ports", met));
    idle_check(queues);
  endtask

  // S3: 64 grants in 64 cycles while blocks arrive for the same slice

  task automatic test_event_burst();
    int queues[$];
    longint delivered_before;
    longint beats_before;
    longint cycle_start;
    int waited;

    list_queues(queues, 128, 191);
    u_host.latency_min = 8;
    u_host.latency_max = 16;
    foreach (queues[i]) begin
      start_queue(queues[i], queues[i] % 8, 1);
    end
    wait_idle();

    // one block staged and one read held in every queue
    u_host.hold = 1;
    foreach (queues[i]) begin
      post(queues[i], 9);
    end
    waited = 0;
    while (u_host.outstanding() < queues.size() && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (u_host.outstanding() != queues.size()) begin
      fail($sformatf("event burst: %0d reads held, expected %0d", u_host.outstanding(), queues.size()));
    end
    delivered_before = delivered_total;
    foreach (queues[i]) begin
      credit(queues[i], 2);
    end
    waited = 0;
    while (delivered_total - delivered_before < 2 * queues.size() && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    wait_core(32);

    // the burst
    @(negedge core_clk);
    beats_before = beats_accepted;
    delivered_before = delivered_total;
    cycle_start = core_cycle;
    foreach (queues[i]) begin
      credit(queues[i], 12);
    end
    u_host.latency_min = 0;
    u_host.latency_max = 0;
    u_host.hold = 0;
    wait_core(72);
    note($sformatf("event burst: %0d descriptors and %0d blocks in %0d cycles", delivered_total - delivered_before,
                   (beats_accepted - beats_before) / 2, core_cycle - cycle_start));
    if (beats_accepted - beats_before < 64) begin
      fail("fewer than 32 blocks arrived during the burst");
    end
    u_host.latency_min = 8;
    u_host.latency_max = 16;
    foreach (queues[i]) begin
      credit(queues[i], 16);
    end
    idle_check(queues);

    freed_order_rounds();
  endtask

  // Slots freed while an arrival holds the context pipeline are handled
  // round-robin from the queue handled last. Each round frees a slot of queue
  // 8g+5 alone, then slots of 8g+6 and 8g+4 one cycle apart, and lets the held
  // block of queue 8g+1 go up to two cycles before the first of these. Both
  // freed slots make a fetch possible, and with credits free the fetches go
  // out in the order handled, so 8g+6 must be read before 8g+4.

  task automatic freed_order_rounds();
    int queues[$];

    fresh_start();
    u_host.latency_min = 4;
    u_host.latency_max = 4;
    for (int round = 0; round < 12; round++) begin
      int base;
      int blocker;
      int early;
      int last;
      int late;
      int lead;
      int waited;

      base = 64 * (round % 4) + 8 * (round / 4);
      blocker = base + 1;
      late = base + 4;
      last = base + 5;
      early = base + 6;
      lead = round / 4 - 2;
      queues.push_back(blocker);
      queues.push_back(late);
      queues.push_back(last);
      queues.push_back(early);
      for (int i = queues.size() - 4; i < queues.size(); i++) begin
        new_ring(queues[i], 0, 16'd0);
        register_write(queue_register(queues[i], NEXT_ADDR), ring_head(queues[i]));
        register_write(queue_register(queues[i], CONTROL), control_value(1'b1, spread_port(queues[i])));
      end

      // both slots full with a third block posted, one descriptor left in
      // the read slot; 8g+5 frees its only slot
      post(early, 3);
      post(late, 3);
      post(last, 1);
      waited = 0;
      while ((reference.queues[early].staged() < 6 || reference.queues[late].staged() < 6 || reference.queues[last].staged() < 3)
             && waited < 400) begin
        wait_core(1);
        waited++;
      end
      credit(early, 2);
      credit(late, 2);
      credit(last, 3);
      waited = 0;
      while ((reference.queues[early].staged() > 4 || reference.queues[late].staged() > 4 || reference.queues[last].staged() > 0)
             && waited < 400) begin
        wait_core(1);
        waited++;
      end
      wait_core(8);

      u_host.hold = 1;
      post(blocker, 1);
      waited = 0;
      while (!reference.queues[blocker].outstanding && waited < 400) begin
        wait_core(1);
        waited++;
      end
      wait_core(8);

      @(negedge core_clk);
      for (int cycle = -2; cycle <= 1; cycle++) begin
        if (cycle == lead) u_host.hold = 0;
        if (cycle == 0) credit(early, 1);
        if (cycle == 1) credit(late, 1);
        @(negedge core_clk);
      end
      waited = 0;
      while ((reference.queues[early].fetched != 3 || reference.queues[late].fetched != 3) && waited < 400) begin
        wait_core(1);
        waited++;
      end
      if (reference.queues[early].fetched != 3 || reference.queues[late].fetched != 3) begin
        fail($sformatf("freed order: queues %0d and %0d not read after 400 cycles", early, late));
      end else if (read_cycle[late] < read_cycle[early]) begin
        fail($sformatf("freed order: queue %0d was read %0d cycles before queue %0d, whose slot was freed first after the last handled slot of queue %0d",
                       late, read_cycle[early] - read_cycle[late], early, last));
      end
    end

    foreach (queues[i]) begin
      credit(queues[i], 9);
    end
    idle_check(queues);
  endtask

  // S2: blocks appended one at a time, each linked when it was allocated

  task automatic test_late_link();
    int queues[$];
    queues = '{33, 98};
    u_host.latency_min = 20;
    u_host.latency_max = 40;
    foreach (queues[i]) begin
      start_queue(queues[i], 4 + i, 1);
      auto_credit(queues[i]);
    end
    for (int n = 0; n < 30; n++) begin
      foreach (queues[i]) begin
        int q;
        int waited;
        q = queues[i];
        waited = 0;
        while (reference.queues[q].fetched != reference.queues[q].posted && waited < 1000) begin
          wait_core(1);
          waited++;
        end
        post(q, 1 + n % 2);
      end
    end
    idle_check(queues);
  endtask

  // run

  initial begin
    string tests;
    string names[$];
    int seed;
    int start;

    seed = 1;
    tests = "workload";
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    xcheck_from_start = $test$plusargs("xcheck_from_start");
    trace = $test$plusargs("trace");
    random_seed(seed);
    memory = new();
    reference = new(memory, queues_per_slice);
    u_host.memory = memory;

    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end

    foreach (names[i]) begin
      test_name = names[i];
      $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
      fresh_start();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "drain": test_drain();
        "xcheck": test_xcheck();
        "resets": test_resets();
        "core_reset_traffic": test_core_reset_traffic();
        "reg_handshake_reset": test_reg_handshake_reset();
        "reg_reset_slice_access": test_reg_reset_slice_access();
        "port_binding": test_port_binding();
        "stalled_port": test_stalled_port();
        "two_stalled_ports": test_two_stalled_ports();
        "stalled_in_turn": test_stalled_in_turn();
        "full_receive_buffer": test_full_receive_buffer();
        "three_ready_ports": test_three_ready_ports();
        "slow_port_turns": test_slow_port_turns();
        "stalled_port_rates": test_stalled_port_rates();
        "slow_port_fairness": test_slow_port_fairness();
        "stalled_port_holdings": test_stalled_port_holdings();
        "slow_ports_turns": test_slow_ports_turns();
        "slow_port_neighbours": test_slow_port_neighbours();
        "ar_backpressure": test_ar_backpressure();
        "pending_disable": test_pending_disable();
        "fetch_wait": test_fetch_wait();
        "fetch_neighbour_turns": test_fetch_neighbour_turns();
        "stray_beat": test_stray_beat();
        "count_wrap": test_count_wrap();
        "register_map": test_register_map();
        "all_queues": test_all_queues();
        "error_response": test_error_response();
        "reinit_outstanding": test_reinit_outstanding();
        "disable_in_flight": test_disable_in_flight();
        "control_port_change": test_control_port_change();
        "slice_collision": test_slice_collision();
        "event_burst": test_event_burst();
        "late_link": test_late_link();
        "error_record_clear": test_error_record_clear();
        "error_record_collision": test_error_record_collision();
        "error_record_reset": test_error_record_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      note($sformatf("register port: %0d accesses, %0.1f reg_clk cycles on average, %0d at most; %0d packet buffer checks",
                     u_cfg.accesses, 1.0 + rate(u_cfg.wait_total, u_cfg.accesses), u_cfg.wait_max + 1, u_pbuf.checks));
    end

    test_name = tests;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d failures", tests, failures);
      $fatal(1, "BENCH FAIL");
    end
  end

endmodule
