module dqe_fetch_arbiter
  import dqe_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     scan_en,

  input  logic [SLICES-1:0]                        fch_valid,
  input  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0]  fch_queue,
  input  logic [SLICES-1:0]                        fch_slot,
  input  logic [SLICES-1:0][BLOCK_ADDR_BITS-1:0]   fch_addr,
  output logic [SLICES-1:0]                        fch_credit,

  input  logic                                     fetch_ready,
  output logic                                     fetch_valid,
  output logic [QUEUE_BITS-1:0]                    fetch_queue,
  output logic                                     fetch_slot,
  output logic [BLOCK_ADDR_BITS-1:0]               fetch_addr
);

  localparam int SLICE_BITS = QUEUE_BITS - LOCAL_QUEUE_BITS;

  logic [SLICES-1:0]                       request;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0] request_queue;
  logic [SLICES-1:0]                       request_slot;
  logic [SLICES-1:0][BLOCK_ADDR_BITS-1:0]  request_addr;
  logic [SLICES-1:0]                       grant;
  logic [SLICES-1:0]                       take;
  logic [SLICES-1:0]                       after_last_q;
  logic [SLICES-1:0]                       after_grant;
  logic [SLICES-1:0]                       masked;
  logic [SLICES-1:0]                       masked_first;
  logic [SLICES-1:0]                       request_first;
  logic [SLICE_BITS-1:0]                   grant_slice;
  logic                                    masked_seen;
  logic                                    request_seen;
  logic                                    grant_seen;

  // per-slice buffers
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    dqe_fetch_buffer u_fetch_buffer (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .fch_valid     (fch_valid[s]),
      .fch_queue     (fch_queue[s]),
      .fch_slot      (fch_slot[s]),
      .fch_addr      (fch_addr[s]),
      .fch_credit    (fch_credit[s]),
      .request       (request[s]),
      .request_queue (request_queue[s]),
      .request_slot  (request_slot[s]),
      .request_addr  (request_addr[s]),
      .take          (take[s])
    );
  end

  // round robin: the first requester after the last slice served, else the first of all
  assign masked = request & after_last_q;

  always_comb begin
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      masked_first[s] = masked[s] & ~masked_seen;
      request_first[s] = request[s] & ~request_seen;
      masked_seen = masked_seen | masked[s];
      request_seen = request_seen | request[s];
    end
  end

  assign grant = masked_seen ? masked_first : request_first;
  assign take = grant & {SLICES{fetch_ready}};
  assign fetch_valid = request_seen & fetch_ready;

  always_comb begin
    grant_seen = 1'b0;
    grant_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      after_grant[s] = grant_seen;
      grant_seen = grant_seen | grant[s];
      grant_slice = grant_slice | (SLICE_BITS'(s) & {SLICE_BITS{grant[s]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_last_q <= '0;
    end else if (fetch_valid) begin
      after_last_q <= after_grant;
    end
  end

  // granted request
  always_comb begin
    fetch_queue = {grant_slice, LOCAL_QUEUE_BITS'(0)};
    fetch_slot = 1'b0;
    fetch_addr = '0;
    for (int s = 0; s < SLICES; s++) begin
      fetch_queue[LOCAL_QUEUE_BITS-1:0] = fetch_queue[LOCAL_QUEUE_BITS-1:0] | (request_queue[s] & {LOCAL_QUEUE_BITS{grant[s]}});
      fetch_slot = fetch_slot | (request_slot[s] & grant[s]);
      fetch_addr = fetch_addr | (request_addr[s] & {BLOCK_ADDR_BITS{grant[s]}});
    end
  end

endmodule
