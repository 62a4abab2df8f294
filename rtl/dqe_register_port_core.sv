module dqe_register_port_core
  import dqe_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,
  input  logic                                    reg_rst_n,
  input  logic                                    scan_en,

  input  logic                                    request_toggle,
  input  logic                                    access_write,
  input  logic [CFG_ADDR_BITS-1:0]                access_addr,
  input  logic [WORD_BITS-1:0]                    access_wdata,
  output logic                                    ack_toggle,
  output logic                                    result_error,
  output logic [WORD_BITS-1:0]                    result_rdata,

  output logic [SLICES-1:0]                       sreg_valid,
  output logic [SLICES-1:0]                       sreg_write,
  output logic [SLICES-1:0][SREG_ADDR_BITS-1:0]   sreg_addr,
  output logic [SLICES-1:0][WORD_BITS-1:0]        sreg_wdata,
  input  logic [SLICES-1:0]                       sreg_ack,
  input  logic [SLICES-1:0]                       sreg_error,
  input  logic [SLICES-1:0][WORD_BITS-1:0]        sreg_rdata,

  input  logic                                    stale_beat,
  input  logic                                    error_block,
  input  logic [QUEUE_BITS-1:0]                   error_queue,
  input  logic [BLOCK_ADDR_BITS-1:0]              error_addr
);

  localparam int SLICE_BITS = QUEUE_BITS - LOCAL_QUEUE_BITS;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT
  } state_t;

  logic                          reg_running;
  logic                          request_synced;
  logic                          request_level;
  logic                          request_seen;
  state_t                        state;
  logic                          slice_open;
  logic                          take;
  logic                          finish;
  logic                          capture_clk;
  logic                          result_clk;

  logic                          write_q;
  logic [CFG_ADDR_BITS-1:0]      addr_q;
  logic [WORD_BITS-1:0]          wdata_q;
  logic [SLICE_BITS-1:0]         target;
  logic [SREG_ADDR_BITS-1:0]     slice_addr;
  logic [SLICES-1:0]             valid_q;

  logic [3:0]                    region;
  logic [7:0]                    field;
  logic [3:0]                    index;
  logic                          queue_present;
  logic                          global_read_only;
  logic                          global_access;
  logic                          queue_access;
  logic                          window_access;
  logic                          counter_access;
  logic                          slice_access;
  logic [1:0]                    select;
  logic                          slice_ack;
  logic                          slice_error;
  logic [WORD_BITS-1:0]          slice_rdata;
  logic [WORD_BITS-1:0]          global_rdata;

  // reg_clk side out of reset, as seen on core_clk
  dqe_sync u_reg_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (reg_rst_n),
    .sync_out (reg_running)
  );

  dqe_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  // One stage more than the reset synchroniser. Register reset clears the
  // request toggle after the reset itself, so the reset is always seen first
  // and a cleared toggle is never taken for a request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= request_synced;
    end
  end

  // address decode
  assign region = addr_q[15:12];
  assign field = addr_q[11:4];
  assign index = addr_q[3:0];
  assign queue_present = {1'b0, field[LOCAL_QUEUE_BITS-1:0]} < 7'(QUEUES_PER_SLICE);
  assign global_read_only = (index == REG_ID);
  assign global_access = (region == REGION_GLOBAL) & (field == '0) & (index <= REG_LAST_ERROR_QUEUE) & ~(write_q & global_read_only);
  assign queue_access = (region == REGION_QUEUE) & queue_present & (index <= REG_DROPPED_DOORBELLS) & ~(write_q & (index == REG_STATUS));
  assign window_access = (region == REGION_WINDOW) & queue_present & ~write_q;
  assign counter_access = (region == REGION_SLICE) & (field[LOCAL_QUEUE_BITS-1:0] == '0) & (index == REG_DROPPED_REQUESTS);
  assign slice_access = queue_access | window_access | counter_access;

  always_comb begin
    case (region)
      REGION_QUEUE: select = SELECT_QUEUE;
      REGION_WINDOW: select = SELECT_WINDOW;
      default: select = SELECT_SLICE;
    endcase
  end

  // handshake and access
  assign slice_ack = slice_open & sreg_ack[target];
  assign slice_error = sreg_error[target];
  assign slice_rdata = sreg_rdata[target];

  assign take = (state == IDLE) & ~slice_open & reg_running & (request_level != request_seen);
  assign finish = reg_running & (((state == DECODE) & ~slice_access) | ((state == SLICE_WAIT) & slice_ack));

  // The slice flag survives a register reset, so the reply of an abandoned
  // access is taken and dropped before the next request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      state <= IDLE;
      slice_open <= 1'b0;
      valid_q <= '0;
    end else begin
      valid_q <= '0;
      if (slice_ack) begin
        slice_open <= 1'b0;
      end
      if (!reg_running) begin
        request_seen <= 1'b0;
        ack_toggle <= 1'b0;
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              request_seen <= request_level;
              state <= DECODE;
            end
          end
          DECODE: begin
            if (slice_access) begin
              valid_q[field[QUEUE_BITS-1 -: SLICE_BITS]] <= 1'b1;
              slice_open <= 1'b1;
              state <= SLICE_WAIT;
            end else begin
              ack_toggle <= request_seen;
              state <= IDLE;
            end
          end
          default: begin
            if (slice_ack) begin
              ack_toggle <= request_seen;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // access captured once the request toggle is through its synchroniser
  dqe_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= access_write;
    addr_q <= access_addr;
    wdata_q <= access_wdata;
  end

  // slice access, for the slice in field bits 7:6 in every region
  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      target <= field[QUEUE_BITS-1 -: SLICE_BITS];
      slice_addr <= {select, field[LOCAL_QUEUE_BITS-1:0], index};
    end
  end

  assign sreg_valid = valid_q;

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    assign sreg_write[s] = write_q;
    assign sreg_addr[s] = slice_addr;
    assign sreg_wdata[s] = wdata_q;
  end

  // global registers
  dqe_global_registers u_global_registers (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stale_beat   (stale_beat),
    .error_block  (error_block),
    .error_queue  (error_queue),
    .error_addr   (error_addr),
    .clear_stale  (reg_running & (state == DECODE) & global_access & write_q & (index == REG_STALE_BEATS)),
    .clear_errors (reg_running & (state == DECODE) & global_access & write_q & (index == REG_ERROR_RESPONSES)),
    .clear_record (reg_running & (state == DECODE) & global_access & write_q & ((index == REG_LAST_ERROR_ADDR) | (index == REG_LAST_ERROR_QUEUE))),
    .index        (index),
    .read_data    (global_rdata)
  );

  // Result for the reg_clk side. It has no reset and holds its value through
  // core reset, because an acknowledge may still be on its way across.
  dqe_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == DECODE) begin
      result_error <= ~global_access;
      result_rdata <= (global_access & ~write_q) ? global_rdata : '0;
    end else begin
      result_error <= slice_error;
      result_rdata <= (slice_error | write_q) ? '0 : slice_rdata;
    end
  end

endmodule
