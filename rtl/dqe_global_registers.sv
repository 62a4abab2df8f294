module dqe_global_registers
  import dqe_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       stale_beat,
  input  logic                       error_block,
  input  logic [QUEUE_BITS-1:0]      error_queue,
  input  logic [BLOCK_ADDR_BITS-1:0] error_addr,

  input  logic                       clear_stale,
  input  logic                       clear_errors,
  input  logic                       clear_record,
  input  logic [3:0]                 index,
  output logic [WORD_BITS-1:0]       read_data
);

  localparam int COUNTER_BITS = 32;
  localparam logic [31:0] ID = {8'(COUNT_BITS), 8'(PORTS), 8'(SLICES), 8'(QUEUES_PER_SLICE)};
  localparam logic [3:0] REVISION = 4'd1;

  logic [COUNTER_BITS-1:0]    stale_count;
  logic [COUNTER_BITS-1:0]    error_count;
  logic                       error_seen;
  logic [QUEUE_BITS-1:0]      last_queue;
  logic [BLOCK_ADDR_BITS-1:0] last_addr;
  logic                       error_clk;

  // Counters stop at their maximum. A write clears a counter, and an event in
  // the cycle of that write is counted after the clear. The error record
  // follows the same rule: an error in the cycle of its clearing write stays.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale_count <= '0;
      error_count <= '0;
      error_seen <= 1'b0;
    end else begin
      if (clear_record) begin
        error_seen <= error_block;
      end else if (error_block) begin
        error_seen <= 1'b1;
      end
      if (clear_stale) begin
        stale_count <= COUNTER_BITS'(stale_beat);
      end else if (stale_beat & ~&stale_count) begin
        stale_count <= stale_count + 1'b1;
      end
      if (clear_errors) begin
        error_count <= COUNTER_BITS'(error_block);
      end else if (error_block & ~&error_count) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // Last errored block. It has no reset and reads as zero while no error is
  // recorded, so no reset runs through the clock gate.
  dqe_clock_gate u_error_gate (
    .clk         (core_clk),
    .enable      (error_block),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    last_queue <= error_queue;
    last_addr <= error_addr;
  end

  // read-back
  always_comb begin
    read_data = '0;
    case (index)
      REG_ID: read_data[35:0] = {REVISION, ID};
      REG_STALE_BEATS: read_data[COUNTER_BITS-1:0] = stale_count;
      REG_ERROR_RESPONSES: read_data[COUNTER_BITS-1:0] = error_count;
      REG_LAST_ERROR_ADDR: read_data[WORD_BITS-1:WORD_BITS-BLOCK_ADDR_BITS] = last_addr & {BLOCK_ADDR_BITS{error_seen}};
      REG_LAST_ERROR_QUEUE: read_data[QUEUE_BITS:0] = {error_seen, last_queue & {QUEUE_BITS{error_seen}}};
      default: read_data = '0;
    endcase
  end

endmodule
