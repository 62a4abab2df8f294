module dqe_axi_read_manager
  import dqe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  output logic [QUEUE_BITS-1:0]      m_axi_arid,
  output logic [63:0]                m_axi_araddr,
  output logic [7:0]                 m_axi_arlen,
  output logic [2:0]                 m_axi_arsize,
  output logic [1:0]                 m_axi_arburst,
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,
  input  logic [QUEUE_BITS-1:0]      m_axi_rid,
  input  logic [BEAT_BITS-1:0]       m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp,
  input  logic                       m_axi_rlast,

  input  logic                       fetch_valid,
  output logic                       fetch_ready,
  input  logic [QUEUE_BITS-1:0]      fetch_queue,
  input  logic                       fetch_slot,
  input  logic [BLOCK_ADDR_BITS-1:0] fetch_addr,

  output logic                       beat_valid,
  output logic [QUEUE_BITS-1:0]      beat_queue,
  output logic                       beat_slot,
  output logic                       beat_last,
  output logic                       beat_error,
  output logic [BEAT_BITS-1:0]       beat_data,

  output logic                       stale_beat,
  output logic                       error_block,
  output logic [QUEUE_BITS-1:0]      error_queue,
  output logic [BLOCK_ADDR_BITS-1:0] error_addr
);

  localparam int REQUEST_BITS = QUEUE_BITS + BLOCK_ADDR_BITS;
  localparam int TAG_SLOT_BIT = BLOCK_ADDR_BITS;
  localparam int ID_HALF_BITS = QUEUE_BITS / 2;
  localparam int ID_GROUPS = 1 << ID_HALF_BITS;

  // read address channel, with one spare register so that arready never reaches the grant
  logic                    ar_free;
  logic                    ar_load;
  logic                    skid_load;
  logic                    skid_valid_q;
  logic [REQUEST_BITS-1:0] skid_request_q;
  logic [REQUEST_BITS-1:0] ar_request_q;
  logic [REQUEST_BITS-1:0] ar_request_d;
  logic                    ar_clk;
  logic                    skid_clk;

  assign fetch_ready = ~skid_valid_q;
  assign ar_free = ~m_axi_arvalid | m_axi_arready;
  assign ar_load = ar_free & (skid_valid_q | fetch_valid);
  assign skid_load = fetch_valid & ~ar_free;
  assign ar_request_d = skid_valid_q ? skid_request_q : {fetch_queue, fetch_addr};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_arvalid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      m_axi_arvalid <= ~ar_free | skid_valid_q | fetch_valid;
      skid_valid_q <= (skid_valid_q | fetch_valid) & ~ar_free;
    end
  end

  dqe_clock_gate u_ar_clock_gate (
    .clk         (core_clk),
    .enable      (ar_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (!core_rst_n) begin
      ar_request_q <= '0;
    end else begin
      ar_request_q <= ar_request_d;
    end
  end

  dqe_clock_gate u_skid_clock_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request_q <= {fetch_queue, fetch_addr};
  end

  assign m_axi_arid = ar_request_q[REQUEST_BITS-1 -: QUEUE_BITS];
  assign m_axi_araddr = {ar_request_q[BLOCK_ADDR_BITS-1:0], 6'd0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // read data input register
  logic                  r_valid_q;
  logic [QUEUE_BITS-1:0] r_id_q;
  logic                  r_error_q;
  logic [BEAT_BITS-1:0]  r_data_q;
  logic [ID_GROUPS-1:0]  r_id_high_q;
  logic [ID_GROUPS-1:0]  r_id_low_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid_q <= m_axi_rvalid & m_axi_rready;
    end
  end

  // the beats of a block are counted here, and only bit 1 of the response tells an error
  logic unused_read;

  assign unused_read = ^{m_axi_rlast, m_axi_rresp[0]};

  always_ff @(posedge core_clk) begin
    r_id_q <= m_axi_rid;
    r_error_q <= m_axi_rresp[1];
    r_data_q <= m_axi_rdata;
  end

  // The ID is also captured as two one-hot halves, so that the 256-entry
  // lookups behind the input register are plain and-or trees of low fanout.
  always_ff @(posedge core_clk) begin
    for (int g = 0; g < ID_GROUPS; g++) begin
      r_id_high_q[g] <= m_axi_rid[QUEUE_BITS-1 -: ID_HALF_BITS] == ID_HALF_BITS'(g);
      r_id_low_q[g] <= m_axi_rid[ID_HALF_BITS-1:0] == ID_HALF_BITS'(g);
    end
  end

  // A read is outstanding from its AR handshake. The handshake and its ID,
  // as two one-hot halves, are registered first, so the ID's bit is set one
  // edge after the handshake, before the first edge at which its beat 0 can
  // be in the read data input register.
  logic                 ar_accept_q;
  logic [ID_GROUPS-1:0] ar_id_high_q;
  logic [ID_GROUPS-1:0] ar_id_low_q;
  logic [QUEUES-1:0]    ar_accept_select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ar_accept_q <= 1'b0;
    end else begin
      ar_accept_q <= m_axi_arvalid & m_axi_arready;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < ID_GROUPS; g++) begin
      ar_id_high_q[g] <= m_axi_arid[QUEUE_BITS-1 -: ID_HALF_BITS] == ID_HALF_BITS'(g);
      ar_id_low_q[g] <= m_axi_arid[ID_HALF_BITS-1:0] == ID_HALF_BITS'(g);
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ar_accept_select[q] = ar_accept_q & ar_id_high_q[q / ID_GROUPS] & ar_id_low_q[q % ID_GROUPS];
    end
  end

  // outstanding reads, beat count and first-beat error per ID
  logic [QUEUES-1:0] outstanding_q;
  logic [QUEUES-1:0] second_beat_q;
  logic [QUEUES-1:0] first_error_q;
  logic [QUEUES-1:0] id_select;
  logic [QUEUES-1:0] beat_select;
  logic [QUEUES-1:0] beat_accept;
  logic [QUEUES-1:0] beat_second;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      id_select[q] = r_id_high_q[q / ID_GROUPS] & r_id_low_q[q % ID_GROUPS];
    end
  end

  assign beat_select = id_select & {QUEUES{r_valid_q}};

  assign beat_accept = beat_select & outstanding_q;
  assign beat_second = beat_accept & second_beat_q;

  // a new read outstanding wins over a completion in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      outstanding_q <= '0;
      second_beat_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~beat_second) | ar_accept_select;
      second_beat_q <= second_beat_q ^ beat_accept;
    end
  end

  // Every beat of an ID writes its flag and only beat 1 reads it, after beat 0
  // wrote it, because no beat of an outstanding ID can be stale. No reset is needed.
  always_ff @(posedge core_clk) begin
    first_error_q <= (first_error_q & ~beat_select) | (beat_select & {QUEUES{r_error_q}});
  end

  // tag table
  logic [1:0]                 tag_read_enable;
  logic [1:0]                 tag_write_enable;
  logic [1:0][WORD_BITS-1:0]  tag_read_data;
  logic [WORD_BITS-1:0]       tag_write_data;
  logic [WORD_BITS-1:0]       tag_entry;

  assign tag_read_enable[0] = r_valid_q & ~r_id_q[QUEUE_BITS-1];
  assign tag_read_enable[1] = r_valid_q & r_id_q[QUEUE_BITS-1];
  assign tag_write_enable[0] = fetch_valid & ~fetch_queue[QUEUE_BITS-1];
  assign tag_write_enable[1] = fetch_valid & fetch_queue[QUEUE_BITS-1];
  assign tag_write_data = {{(WORD_BITS-BLOCK_ADDR_BITS-1){1'b0}}, fetch_slot, fetch_addr};

  dqe_rf_128x64 u_tag_table0 (
    .clk           (core_clk),
    .read_enable   (tag_read_enable[0]),
    .read_address  (r_id_q[QUEUE_BITS-2:0]),
    .read_data     (tag_read_data[0]),
    .write_enable  (tag_write_enable[0]),
    .write_address (fetch_queue[QUEUE_BITS-2:0]),
    .write_data    (tag_write_data)
  );

  dqe_rf_128x64 u_tag_table1 (
    .clk           (core_clk),
    .read_enable   (tag_read_enable[1]),
    .read_address  (r_id_q[QUEUE_BITS-2:0]),
    .read_data     (tag_read_data[1]),
    .write_enable  (tag_write_enable[1]),
    .write_address (fetch_queue[QUEUE_BITS-2:0]),
    .write_data    (tag_write_data)
  );

  // beat register, in step with the tag table read
  logic beat_hit;
  logic block_error_q;
  logic stale_beat_q;
  logic beat_clk;

  assign beat_hit = |(id_select & outstanding_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      stale_beat_q <= 1'b0;
    end else begin
      beat_valid <= r_valid_q & beat_hit;
      stale_beat_q <= r_valid_q & ~beat_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_queue <= r_id_q;
    beat_last <= |(id_select & second_beat_q);
    beat_error <= r_error_q;
    block_error_q <= r_error_q | (|(id_select & first_error_q));
  end

  dqe_clock_gate u_beat_clock_gate (
    .clk         (core_clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= r_data_q;
  end

  assign tag_entry = beat_queue[QUEUE_BITS-1] ? tag_read_data[1] : tag_read_data[0];
  assign beat_slot = tag_entry[TAG_SLOT_BIT];
  assign stale_beat = stale_beat_q;

  // errored block report
  logic error_load;
  logic error_clk;

  assign error_load = beat_valid & beat_last & block_error_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_block <= 1'b0;
    end else begin
      error_block <= error_load;
    end
  end

  dqe_clock_gate u_error_clock_gate (
    .clk         (core_clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_queue <= beat_queue;
    error_addr <= tag_entry[BLOCK_ADDR_BITS-1:0];
  end

endmodule
