module dqe_credit_arbiter
  import dqe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [PORTS-1:0]                     deq_valid,
  input  logic [PORTS*LOCAL_QUEUE_BITS-1:0]    deq_queue,
  input  logic [PORTS*REQUEST_CREDIT_BITS-1:0] deq_credit,
  input  logic                                 out_entry_credit,
  input  logic [PORTS-1:0]                     out_port_credit,

  input  logic [LOCAL_QUEUE_BITS-1:0]          command_queue,
  input  logic                                 command_hold,
  input  logic                                 command_control,
  input  logic                                 command_enable,
  input  logic [PORT_BITS-1:0]                 command_port,
  input  logic                                 command_clear_credit,
  input  logic                                 command_clear_overflow,
  input  logic                                 command_rewind,
  input  logic [1:0]                           command_slot_write,
  input  logic [3:0]                           command_slot_value,

  output logic                                 view_enable,
  output logic [PORT_BITS-1:0]                 view_port,
  output logic [CREDIT_BITS-1:0]               view_credit,
  output logic                                 view_overflow,
  output logic [3:0]                           view_slot_state,
  output logic                                 view_read_slot,
  output logic [1:0]                           view_read_index,
  output logic [2:0]                           view_in_flight,

  input  logic                                 grant_block,
  output logic                                 grant_valid,
  output logic [LOCAL_QUEUE_BITS-1:0]          grant_queue,
  output logic                                 grant_slot,
  output logic [1:0]                           grant_index,
  output logic [PORT_BITS-1:0]                 grant_port,

  output logic [63:0]                          queue_enable,
  output logic [63:0]                          slot_freed,
  output logic [3:0]                           dropped
);

  localparam int LOCAL_QUEUES = 2 ** LOCAL_QUEUE_BITS;
  localparam int ENTRY_BITS = $clog2(RECEIVE_DEPTH + 1);
  localparam int SHARE_BITS = $clog2(PORT_SHARE + 1);

  // input registers
  logic [PORTS-1:0]                     request_valid;
  logic [PORTS*LOCAL_QUEUE_BITS-1:0]    request_queue;
  logic [PORTS*REQUEST_CREDIT_BITS-1:0] request_credit;
  logic                                 entry_return;
  logic [PORTS-1:0]                     port_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      entry_return <= 1'b0;
      port_return <= '0;
    end else begin
      request_valid <= deq_valid;
      entry_return <= out_entry_credit;
      port_return <= out_port_credit;
    end
  end

  always_ff @(posedge clk) begin
    request_queue <= deq_queue;
    request_credit <= deq_credit;
  end

  // per-queue state
  logic [PORTS-1:0][LOCAL_QUEUES-1:0]      lane_decode;
  logic [LOCAL_QUEUES-1:0]                 enable;
  logic [LOCAL_QUEUES-1:0][PORT_BITS-1:0]  port;
  logic [LOCAL_QUEUES-1:0][PORTS-1:0]      port_select;
  logic [LOCAL_QUEUES-1:0][CREDIT_BITS-1:0] credit;
  logic [LOCAL_QUEUES-1:0]                 overflow;
  logic [LOCAL_QUEUES-1:0][3:0]            slot_state;
  logic [LOCAL_QUEUES-1:0]                 read_slot;
  logic [LOCAL_QUEUES-1:0][1:0]            read_index;
  logic [LOCAL_QUEUES-1:0]                 eligible;
  logic [LOCAL_QUEUES-1:0]                 ready;
  logic [LOCAL_QUEUES-1:0]                 wait_candidate;
  logic [LOCAL_QUEUES-1:0]                 waiting;
  logic [LOCAL_QUEUES-1:0]                 urgent;
  logic [LOCAL_QUEUES-1:0]                 granted;
  logic [LOCAL_QUEUES-1:0]                 grant_pending;
  logic [LOCAL_QUEUES-1:0]                 set_waiting;
  logic [PORTS-1:0]                        port_room;
  logic [PORTS-1:0]                        port_waiting;
  logic [PORTS-1:0]                        port_blocked;
  logic [PORTS-1:0]                        port_slow;
  logic [LOCAL_QUEUES-1:0]                 owed;
  logic [LOCAL_QUEUES-1:0]                 owed_kept;
  logic [LOCAL_QUEUES-1:0]                 short_claim;

  for (genvar k = 0; k < PORTS; k++) begin : g_lane
    for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_queue
      assign lane_decode[k][q] = request_valid[k] && request_queue[k*LOCAL_QUEUE_BITS +: LOCAL_QUEUE_BITS] == LOCAL_QUEUE_BITS'(q);
    end
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_queue
    if (q < QUEUES_PER_SLICE) begin : g_present
      logic [PORTS-1:0] lane_hit;
      logic             command_hit;

      assign command_hit = command_queue == LOCAL_QUEUE_BITS'(q);

      for (genvar k = 0; k < PORTS; k++) begin : g_lane
        assign lane_hit[k] = lane_decode[k][q];
      end

      dqe_credit_queue u_queue (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .lane_hit               (lane_hit),
        .lane_credit            (request_credit),
        .command_hit            (command_hit),
        .command_hold           (command_hold),
        .command_control        (command_control),
        .command_enable         (command_enable),
        .command_port           (command_port),
        .command_clear_credit   (command_clear_credit),
        .command_clear_overflow (command_clear_overflow),
        .command_rewind         (command_rewind),
        .command_slot_write     (command_slot_write),
        .command_slot_value     (command_slot_value),
        .granted                (granted[q]),
        .grant_pending          (grant_pending[q]),
        .port_room              (port_room),
        .port_waiting           (port_waiting),
        .port_blocked           (port_blocked),
        .port_slow              (port_slow),
        .owed                   (owed[q]),
        .set_waiting            (set_waiting[q]),
        .enable                 (enable[q]),
        .port                   (port[q]),
        .port_select            (port_select[q]),
        .credit                 (credit[q]),
        .overflow               (overflow[q]),
        .slot_state             (slot_state[q]),
        .read_slot              (read_slot[q]),
        .read_index             (read_index[q]),
        .eligible               (eligible[q]),
        .ready                  (ready[q]),
        .wait_candidate         (wait_candidate[q]),
        .waiting                (waiting[q]),
        .urgent                 (urgent[q]),
        .frees_slot             (slot_freed[q])
      );
    end else begin : g_absent
      assign enable[q] = 1'b0;
      assign port[q] = '0;
      assign port_select[q] = '0;
      assign credit[q] = '0;
      assign overflow[q] = 1'b0;
      assign slot_state[q] = '0;
      assign read_slot[q] = 1'b0;
      assign read_index[q] = '0;
      assign eligible[q] = 1'b0;
      assign ready[q] = 1'b0;
      assign wait_candidate[q] = 1'b0;
      assign waiting[q] = 1'b0;
      assign urgent[q] = 1'b0;
      assign slot_freed[q] = 1'b0;
    end
  end

  assign queue_enable = enable;

  // dropped requests
  logic [PORTS-1:0] accepted;
  logic [3:0]       dropped_now;

  always_comb begin
    accepted = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int q = 0; q < LOCAL_QUEUES; q++) begin
        accepted[k] = accepted[k] | (lane_decode[k][q] & enable[q] & port_select[q][k]);
      end
    end
  end

  always_comb begin
    dropped_now = '0;
    for (int k = 0; k < PORTS; k++) begin
      dropped_now = dropped_now + 4'(request_valid[k] && !accepted[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped_now;
    end
  end

  // port and entry credits, the last grant taken off one cycle late and a
  // returned credit counted as room straight from the input register
  logic [PORTS-1:0][SHARE_BITS-1:0] port_count;
  logic [PORTS-1:0][SHARE_BITS-1:0] port_count_next;
  logic [PORTS-1:0]                 port_pending;
  logic [ENTRY_BITS-1:0]            entry_count;
  logic                             entry_room;

  // What the slice's ports hold together, with each port that holds none
  // counted as one. The registered fill lacks the grant of the cycle before
  // and the returns of this one, so both are added back from registered
  // inputs here, and a port that holds one or more is granted only while the
  // fill stays within RECEIVE_DEPTH with the new grant (design specification,
  // section Throughput and buffer sizes).
  localparam int FILL_BITS = $clog2(PORTS * PORT_SHARE + 1);

  logic [FILL_BITS-1:0]             fill_next;
  logic                             fill_low;
  logic                             fill_high;
  logic                             fill_added;
  logic                             fill_returned;
  logic                             fill_room;
  logic [PORTS-1:0]                 port_empty;
  logic [PORTS-1:0]                 port_several;

  // true when the port has at least need credits left once the last grant
  // is taken off and a returned credit added; need is a constant
  function automatic logic at_least(input logic [SHARE_BITS-1:0] count,
                                    input logic pending,
                                    input logic returned,
                                    input int need);
    logic result;
    if (pending && !returned) begin
      result = need + 1 > PORT_SHARE ? 1'b0 : count >= SHARE_BITS'(need + 1);
    end else if (returned && !pending) begin
      result = need - 1 <= 0 ? 1'b1 : count >= SHARE_BITS'(need - 1);
    end else begin
      result = count >= SHARE_BITS'(need);
    end
    return result;
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : g_port
    assign port_count_next[k] = port_count[k] - SHARE_BITS'(port_pending[k]) + SHARE_BITS'(port_return[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_count[k] <= SHARE_BITS'(PORT_SHARE);
      end else begin
        port_count[k] <= port_count_next[k];
      end
    end

    // room for one more descriptor: always while the port holds none, and
    // within its share while the slice's ports hold few enough together
    assign port_empty[k] = port_count[k] == SHARE_BITS'(PORT_SHARE);
    assign port_several[k] = port_count[k] <= SHARE_BITS'(PORT_SHARE - 2);

    always_comb begin
      if (fill_room) begin
        port_room[k] = at_least(port_count[k], port_pending[k], port_return[k], 1);
      end else begin
        port_room[k] = at_least(port_count[k], port_pending[k], port_return[k], PORT_SHARE);
      end
    end

    always_comb begin
      port_waiting[k] = 1'b0;
      for (int q = 0; q < LOCAL_QUEUES; q++) begin
        port_waiting[k] = port_waiting[k] | (waiting[q] & port_select[q][k]);
      end
    end
  end

  always_comb begin
    fill_next = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (port_count_next[k] == SHARE_BITS'(PORT_SHARE)) begin
        fill_next = fill_next + FILL_BITS'(1);
      end else begin
        fill_next = fill_next + FILL_BITS'(PORT_SHARE) - FILL_BITS'(port_count_next[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_low <= 1'b1;
      fill_high <= 1'b1;
    end else begin
      fill_low <= fill_next <= FILL_BITS'(RECEIVE_DEPTH - 2);
      fill_high <= fill_next <= FILL_BITS'(RECEIVE_DEPTH - 1);
    end
  end

  // the last grant adds one unless its port held none; a return takes one
  // off a port that holds two or more
  assign fill_added = |(port_pending & ~port_empty);
  assign fill_returned = |(port_return & port_several);

  always_comb begin
    if (fill_returned) begin
      fill_room = ~fill_added | fill_high;
    end else if (fill_added) begin
      fill_room = fill_low;
    end else begin
      fill_room = fill_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= ENTRY_BITS'(RECEIVE_DEPTH);
    end else begin
      entry_count <= entry_count - ENTRY_BITS'(grant_valid) + ENTRY_BITS'(entry_return);
    end
  end

  always_comb begin
    if (grant_valid == entry_return) begin
      entry_room = |entry_count;
    end else if (entry_return) begin
      entry_room = 1'b1;
    end else begin
      entry_room = |entry_count[ENTRY_BITS-1:1];
    end
  end

  // round robin over eight groups of eight
  logic [LOCAL_QUEUES-1:0] request;
  logic [LOCAL_QUEUES-1:0] claim_request;
  logic                    claim_any;
  logic [7:0]              last_group;
  logic [7:0]              last_member;
  logic                    turn_any;
  logic [7:0]              win_group;
  logic [7:0]              win_member;
  logic                    win_any;

  assign request = ready & {LOCAL_QUEUES{entry_room & ~grant_block}};

  // A waiting queue that holds a claim goes ahead of the round robin and
  // leaves its pointer alone, so the queues after the pointer keep their
  // place in the pass. Claims are taken in pointer order too, so no port's
  // claims go first every time: while any queue with a claim requests, the
  // picker sees only those.
  logic [LOCAL_QUEUES-1:0] claim_bit;
  logic [LOCAL_QUEUES-1:0] pick_request;

  assign claim_bit = waiting & (urgent | short_claim);
  assign claim_request = request & claim_bit;
  assign claim_any = |claim_request;
  assign pick_request = request & (claim_bit | {LOCAL_QUEUES{~claim_any}});

  dqe_grouped_picker u_grant_picker (
    .request      (pick_request),
    .last_group   (last_group),
    .last_member  (last_member),
    .grant        (granted),
    .grant_group  (win_group),
    .grant_member (win_member),
    .any          (win_any)
  );

  assign turn_any = win_any & ~claim_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_group <= '0;
      last_member <= '0;
    end else if (turn_any) begin
      last_group <= win_group;
      last_member <= win_member;
    end
  end

  function automatic logic [LOCAL_QUEUES-1:0] lowest(input logic [LOCAL_QUEUES-1:0] bits);
    logic [LOCAL_QUEUES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < LOCAL_QUEUES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // queues passed over by the round robin, those strictly between the
  // pointer before a grant and its winner, keep a claim until granted
  logic [7:0]              group_before;
  logic [7:0]              member_before;
  logic [LOCAL_QUEUES-1:0] after_before;
  logic [LOCAL_QUEUES-1:0] after_pointer;
  logic [LOCAL_QUEUES-1:0] passed;
  logic                    turn_pending;
  logic [LOCAL_QUEUES-1:0] pointer;

  function automatic logic [7:0] above8(input logic [7:0] onehot);
    logic [7:0] result;
    result[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      result[i] = result[i-1] | onehot[i-1];
    end
    return result;
  endfunction

  // the queues after the pointer given by its group and member
  function automatic logic [LOCAL_QUEUES-1:0] after(input logic [7:0] group, input logic [7:0] member);
    logic [7:0]              group_after;
    logic [7:0]              member_after;
    logic [LOCAL_QUEUES-1:0] result;
    group_after = above8(group);
    member_after = above8(member);
    for (int q = 0; q < LOCAL_QUEUES; q++) begin
      result[q] = group_after[q / 8] | (group[q / 8] & member_after[q % 8]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_pending <= 1'b0;
      group_before <= '0;
      member_before <= '0;
    end else begin
      turn_pending <= turn_any;
      group_before <= last_group;
      member_before <= last_member;
    end
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_pointer
    assign pointer[q] = last_group[q / 8] & last_member[q % 8];
  end

  assign after_before = after(group_before, member_before);
  assign after_pointer = after(last_group, last_member) | pointer;

  always_comb begin
    if ((pointer & after_before) != '0) begin
      passed = after_before & ~after_pointer;
    end else begin
      passed = after_before | ~after_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      owed <= (owed | (passed & {LOCAL_QUEUES{turn_pending}})) & eligible & ~granted & owed_kept;
    end
  end

  // A port that holds descriptors of the slice and returns none for
  // SLOW_LIMIT cycles running is slow or stalled until it holds none or
  // returns two within FAST_LIMIT cycles. Its queues drop their claims, it
  // always has a waiting queue, the next in turn, and none of its queues is
  // granted in the cycle after its grant, before that queue is set, so that
  // it never serves a queue twice running.
  localparam int SLOW_LIMIT = 31;
  localparam int FAST_LIMIT = 8;
  localparam int SLOW_BITS = $clog2(SLOW_LIMIT + 1);

  logic [PORTS-1:0][SLOW_BITS-1:0] outage;

  for (genvar k = 0; k < PORTS; k++) begin : g_slow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outage[k] <= '0;
      end else if (port_return[k] || port_empty[k]) begin
        outage[k] <= '0;
      end else if (outage[k] != SLOW_BITS'(SLOW_LIMIT)) begin
        outage[k] <= outage[k] + SLOW_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_slow[k] <= 1'b0;
      end else if (port_empty[k] || (port_return[k] && outage[k] < SLOW_BITS'(FAST_LIMIT))) begin
        port_slow[k] <= 1'b0;
      end else if (outage[k] == SLOW_BITS'(SLOW_LIMIT)) begin
        port_slow[k] <= 1'b1;
      end
    end
  end

  assign port_blocked = port_slow & port_pending;

  // a slow port's waiting queue also goes ahead while the port holds one or
  // none, so that the port is not left without a descriptor
  logic [PORTS-1:0]        port_short;

  for (genvar k = 0; k < PORTS; k++) begin : g_short
    assign port_short[k] = port_slow[k] & (port_count[k] >= SHARE_BITS'(PORT_SHARE - 1));
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_short_claim
    assign short_claim[q] = |(port_short & port_select[q]);
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_kept
    assign owed_kept[q] = ~|(port_slow & port_select[q]);
  end

  // each port's queues in turn: a queue after the last one of its port to be
  // granted goes before those at or below it
  logic [LOCAL_QUEUES-1:0] after_last;
  logic [LOCAL_QUEUES-1:0] after_grant;
  logic [LOCAL_QUEUES-1:0] after_turn;
  logic [LOCAL_QUEUES-1:0] port_granted;
  logic [LOCAL_QUEUES-1:0] wait_turn;
  logic [PORTS-1:0]        port_turn;
  logic [LOCAL_QUEUES-1:0] wait_pick;

  // the queues after the one granted in the cycle before, from its number
  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_after_grant
    assign after_grant[q] = grant_valid && LOCAL_QUEUE_BITS'(q) > grant_queue;
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_turn
    assign port_granted[q] = |(port_pending & port_select[q]);
    assign after_turn[q] = port_granted[q] ? after_grant[q] : after_last[q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else begin
      after_last <= after_turn;
    end
  end

  // A port's waiting queue is the first of its candidates after the last
  // queue of the port to be granted, or the first of them when none lies
  // after it. A slow port's candidates are all its queues with credit and
  // staged descriptors, so it serves them in turn. One is set a cycle.
  assign wait_turn = wait_candidate & after_turn;

  always_comb begin
    port_turn = '0;
    for (int q = 0; q < LOCAL_QUEUES; q++) begin
      port_turn = port_turn | ({PORTS{wait_turn[q]}} & port_select[q]);
    end
  end

  for (genvar q = 0; q < LOCAL_QUEUES; q++) begin : g_pick
    assign wait_pick[q] = wait_candidate[q] & (after_turn[q] | ~|(port_turn & port_select[q]));
  end

  assign set_waiting = lowest(wait_pick);

  // grant register
  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | ({3{onehot[i]}} & 3'(i));
    end
    return result;
  endfunction

  logic                 win_slot;
  logic [1:0]           win_index;
  logic [PORT_BITS-1:0] win_port;
  logic [PORTS-1:0]     win_port_select;

  always_comb begin
    win_slot = 1'b0;
    win_index = '0;
    win_port = '0;
    for (int q = 0; q < LOCAL_QUEUES; q++) begin
      win_slot = win_slot | (granted[q] & read_slot[q]);
      win_index = win_index | ({2{granted[q]}} & read_index[q]);
      win_port = win_port | ({PORT_BITS{granted[q]}} & port[q]);
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_win_port
    assign win_port_select[k] = win_any && win_port == PORT_BITS'(k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_pending <= '0;
      port_pending <= '0;
      grant_queue <= '0;
      grant_slot <= 1'b0;
      grant_index <= '0;
      grant_port <= '0;
    end else begin
      grant_valid <= win_any;
      grant_pending <= granted;
      port_pending <= win_port_select;
      grant_queue <= {encode(win_group), encode(win_member)};
      grant_slot <= win_slot;
      grant_index <= win_index;
      grant_port <= win_port;
    end
  end

  // descriptors granted and not yet accepted, per port
  logic [PORTS-1:0][2:0] fifo_count;

  for (genvar k = 0; k < PORTS; k++) begin : g_fifo
    dqe_inflight_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (grant_valid && grant_port == PORT_BITS'(k)),
      .push_queue  (grant_queue),
      .pop         (port_return[k]),
      .match_queue (command_queue),
      .match_count (fifo_count[k])
    );
  end

  // view of the queue in context stage 1
  assign view_enable = enable[command_queue];
  assign view_port = port[command_queue];
  assign view_credit = credit[command_queue] - CREDIT_BITS'(grant_pending[command_queue] & |credit[command_queue]);
  assign view_overflow = overflow[command_queue];
  assign view_slot_state = slot_state[command_queue];
  assign view_read_slot = read_slot[command_queue];
  assign view_read_index = read_index[command_queue];
  assign view_in_flight = fifo_count[view_port] + 3'(grant_valid && grant_queue == command_queue);

endmodule
