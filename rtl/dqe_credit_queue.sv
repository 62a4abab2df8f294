module dqe_credit_queue
  import dqe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PORTS-1:0]                     lane_hit,
  input  logic [PORTS*REQUEST_CREDIT_BITS-1:0] lane_credit,

  input  logic                                 command_hit,
  input  logic                                 command_hold,
  input  logic                                 command_control,
  input  logic                                 command_enable,
  input  logic [PORT_BITS-1:0]                 command_port,
  input  logic                                 command_clear_credit,
  input  logic                                 command_clear_overflow,
  input  logic                                 command_rewind,
  input  logic [1:0]                           command_slot_write,
  input  logic [3:0]                           command_slot_value,

  input  logic                                 granted,
  input  logic                                 grant_pending,
  input  logic [PORTS-1:0]                     port_room,
  input  logic [PORTS-1:0]                     port_waiting,
  input  logic [PORTS-1:0]                     port_blocked,
  input  logic [PORTS-1:0]                     port_slow,
  input  logic                                 owed,
  input  logic                                 set_waiting,

  output logic                                 enable,
  output logic [PORT_BITS-1:0]                 port,
  output logic [PORTS-1:0]                     port_select,
  output logic [CREDIT_BITS-1:0]               credit,
  output logic                                 overflow,
  output logic [3:0]                           slot_state,
  output logic                                 read_slot,
  output logic [1:0]                           read_index,
  output logic                                 ready,
  output logic                                 eligible,
  output logic                                 wait_candidate,
  output logic                                 waiting,
  output logic                                 urgent,
  output logic                                 frees_slot
);

  logic                           request_hit;
  logic [REQUEST_CREDIT_BITS-1:0] request_credit;
  logic [CREDIT_BITS-1:0]         added;
  logic                           decrement;
  logic [CREDIT_BITS:0]           sum;
  logic                           credit_nonzero;
  logic                           credit_several;
  logic                           credit_ok;
  logic                           staged;
  logic                           room;
  logic                           port_busy;
  logic                           last_descriptor;

  // credit requests from the lane of the bound port only
  assign request_hit = enable & lane_hit[port];
  assign request_credit = lane_credit[port*REQUEST_CREDIT_BITS +: REQUEST_CREDIT_BITS];
  assign added = request_hit ? CREDIT_BITS'(request_credit) : '0;

  // the grant of the previous cycle is taken off here, one cycle late, so
  // that the grant loop itself contains no arithmetic
  assign credit_nonzero = |credit;
  assign credit_several = |credit[CREDIT_BITS-1:1];
  assign decrement = grant_pending & credit_nonzero;
  assign sum = {1'b0, credit} + {1'b0, added} - {{CREDIT_BITS{1'b0}}, decrement};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (command_hit && command_clear_credit) begin
      credit <= '0;
    end else if (sum[CREDIT_BITS]) begin
      credit <= '1;
    end else begin
      credit <= sum[CREDIT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (command_hit && command_clear_overflow) begin
      overflow <= 1'b0;
    end else if (sum[CREDIT_BITS] && !(command_hit && command_clear_credit)) begin
      overflow <= 1'b1;
    end
  end

  // binding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      port <= '0;
    end else if (command_hit && command_control) begin
      enable <= command_enable;
      port <= command_port;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    assign port_select[k] = port == PORT_BITS'(k);
  end

  // slots and read position
  assign last_descriptor = read_index == 2'd2;
  assign frees_slot = granted & last_descriptor;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[2*i +: 2] <= SLOT_FREE;
      end else if (command_hit && command_slot_write[i]) begin
        slot_state[2*i +: 2] <= command_slot_value[2*i +: 2];
      end else if (frees_slot && read_slot == 1'(i)) begin
        slot_state[2*i +: 2] <= SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_index <= '0;
    end else if (command_hit && command_rewind) begin
      read_slot <= 1'b0;
      read_index <= '0;
    end else if (frees_slot) begin
      read_slot <= ~read_slot;
      read_index <= '0;
    end else if (granted) begin
      read_index <= read_index + 2'd1;
    end
  end

  // request bit
  assign credit_ok = grant_pending ? credit_several : credit_nonzero;
  assign staged = (read_slot ? slot_state[3:2] : slot_state[1:0]) == SLOT_FULL;
  assign eligible = credit_ok & staged;
  assign room = port_room[port];
  assign port_busy = port_waiting[port] | port_blocked[port];
  assign ready = eligible & room & (~port_busy | waiting) & ~(command_hit & command_hold);
  assign wait_candidate = eligible & (~room | owed | port_slow[port]) & ~port_waiting[port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (waiting | set_waiting) & eligible & ~granted;
    end
  end

  // a waiting queue set while its port lacked room, or for a claim, goes
  // ahead of the round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent <= 1'b0;
    end else if (set_waiting) begin
      urgent <= owed | (port_slow[port] & ~room);
    end
  end

endmodule
