module dqe_tb_consumer
  import dqe_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  request_valid,
  output logic [63:0] request_queue,
  output logic [31:0] request_credit,
  input  logic [7:0]  valid,
  output logic [7:0]  ready,
  input  logic [63:0] queue
);

  // ready pattern per port
  int ready_mode[8];
  int ready_percent[8];
  int ready_period[8];
  int ready_wait[8];
  int ready_budget[8];
  int ready_phase[8];
  longint pulse_cycle = 0;

  // requests to send, {queue, credit}
  logic [11:0] requests[8][$];

  // credit kept topped up for the listed queues of each port
  bit auto_credit[8];
  int auto_queues[8][$];
  int auto_next[8];
  int auto_low = 12;
  int given[256];
  int taken[256];

  initial begin
    request_valid = 0;
    request_queue = 0;
    request_credit = 0;
    ready = '1;
    for (int port = 0; port < 8; port++) begin
      ready_mode[port] = READY_ALWAYS;
      ready_percent[port] = 100;
      ready_period[port] = 1;
      ready_wait[port] = 0;
      ready_budget[port] = 0;
      ready_phase[port] = 0;
      auto_credit[port] = 0;
      auto_next[port] = 0;
    end
    for (int q = 0; q < 256; q++) begin
      given[q] = 0;
      taken[q] = 0;
    end
  end

  function automatic int pending();
    int count;
    count = 0;
    for (int port = 0; port < 8; port++) begin
      count += requests[port].size();
    end
    return count;
  endfunction

  function automatic void push(int port, int queue_number, int credit);
    while (credit > 0) begin
      requests[port].push_back({8'(queue_number), 4'(credit > 15 ? 15 : credit)});
      credit -= 15;
    end
  endfunction

  function automatic void auto_stop();
    for (int port = 0; port < 8; port++) begin
      auto_credit[port] = 0;
      auto_queues[port].delete();
      auto_next[port] = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int q = 0; q < 256; q++) begin
        given[q] = 0;
        taken[q] = 0;
      end
    end

    for (int port = 0; port < 8; port++) begin
      logic [7:0] number;
      number = queue[8 * port +: 8];
      if (core_rst_n && valid[port] && ready[port]) begin
        taken[number]++;
      end

      case (ready_mode[port])
        READY_NEVER: ready[port] <= 1'b0;
        READY_RANDOM: ready[port] <= random_range(1, 100) <= ready_percent[port];
        READY_PERIOD: begin
          if (valid[port] && ready[port] && ready_period[port] > 1) begin
            ready_wait[port] = ready_period[port] - 1;
            ready[port] <= 1'b0;
          end else if (ready_wait[port] > 0) begin
            ready_wait[port]--;
            ready[port] <= ready_wait[port] == 0;
          end else begin
            ready[port] <= 1'b1;
          end
        end
        READY_COUNT: begin
          if (valid[port] && ready[port] && ready_budget[port] > 0) begin
            ready_budget[port]--;
          end
          ready[port] <= ready_budget[port] > 0;
        end
        READY_PULSE: ready[port] <= (pulse_cycle + ready_phase[port]) % ready_period[port] == 0;
        default: ready[port] <= 1'b1;
      endcase

      request_valid[port] <= 1'b0;
      if (requests[port].size() > 0) begin
        logic [11:0] entry;
        entry = requests[port].pop_front();
        request_valid[port] <= 1'b1;
        request_queue[8 * port +: 8] <= entry[11:4];
        request_credit[4 * port +: 4] <= entry[3:0];
      end else if (auto_credit[port] && core_rst_n && auto_queues[port].size() > 0) begin
        for (int step = 0; step < auto_queues[port].size(); step++) begin
          int candidate;
          candidate = auto_queues[port][auto_next[port]];
          auto_next[port] = (auto_next[port] + 1) % auto_queues[port].size();
          if (given[candidate] - taken[candidate] < auto_low) begin
            given[candidate] += 15;
            request_valid[port] <= 1'b1;
            request_queue[8 * port +: 8] <= 8'(candidate);
            request_credit[4 * port +: 4] <= 4'd15;
            break;
          end
        end
      end
    end
    pulse_cycle++;
  end

endmodule
