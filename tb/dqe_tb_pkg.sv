package dqe_tb_pkg;

  // register map
  localparam logic [3:0] MAP_GLOBAL = 4'd0;
  localparam logic [3:0] MAP_QUEUE = 4'd1;
  localparam logic [3:0] MAP_WINDOW = 4'd2;
  localparam logic [3:0] MAP_SLICE = 4'd3;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] STALE_BEATS = 4'd1;
  localparam logic [3:0] ERROR_RESPONSES = 4'd2;
  localparam logic [3:0] LAST_ERROR_ADDR = 4'd3;
  localparam logic [3:0] LAST_ERROR_QUEUE = 4'd4;

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] NEXT_ADDR = 4'd1;
  localparam logic [3:0] DOORBELL = 4'd2;
  localparam logic [3:0] COUNTS = 4'd3;
  localparam logic [3:0] STATUS = 4'd4;
  localparam logic [3:0] DROPPED_DOORBELLS = 4'd5;

  localparam logic [3:0] DROPPED_REQUESTS = 4'd0;

  // ID bits 35:32, 0 in release 1.2 and 1 from release 1.3
  localparam logic [3:0] REVISION = 4'd1;

  // STATUS fields
  localparam int STATUS_ENABLE = 0;
  localparam int STATUS_ADDR_VALID = 1;
  localparam int STATUS_FETCH_OUTSTANDING = 2;
  localparam int STATUS_FETCH_PENDING = 3;
  localparam int STATUS_RESP_ERROR = 4;
  localparam int STATUS_DOORBELL_DROPPED = 5;
  localparam int STATUS_CREDIT_OVERFLOW = 6;
  localparam int STATUS_CREDIT = 8;
  localparam int STATUS_STAGED = 16;
  localparam int STATUS_IN_FLIGHT = 20;
  localparam int STATUS_SLOT0 = 24;
  localparam int STATUS_SLOT1 = 26;
  localparam int STATUS_READ_SLOT = 28;
  localparam int STATUS_READ_INDEX = 29;

  localparam logic [63:0] STATUS_DEFINED = 64'h7FF7_FF7F;

  // expected outcome of a register write
  localparam int OUTCOME_OK = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_UNKNOWN = 2;
  localparam int OUTCOME_MODEL = 3;

  // consumer ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PERIOD = 3;
  localparam int READY_COUNT = 4;
  localparam int READY_PULSE = 5;

  localparam int COUNT_HALF = 32768;

  function automatic logic [63:0] id_value(int queues_per_slice);
    return {28'd0, REVISION, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)};
  endfunction

  function automatic logic [15:0] global_register(logic [3:0] index);
    return {MAP_GLOBAL, 8'd0, index};
  endfunction

  function automatic logic [15:0] queue_register(int queue, logic [3:0] index);
    return {MAP_QUEUE, 8'(queue), index};
  endfunction

  function automatic logic [15:0] window_register(int queue, int slot, int word);
    return {MAP_WINDOW, 8'(queue), 1'(slot), 3'(word)};
  endfunction

  function automatic logic [15:0] slice_register(int slice, logic [3:0] index);
    return {MAP_SLICE, 2'(slice), 6'd0, index};
  endfunction

  // posted is ahead of fetched
  function automatic bit count_ahead(logic [15:0] posted, logic [15:0] fetched);
    logic [15:0] distance;
    distance = posted - fetched;
    return distance != 0 && distance <= 16'(COUNT_HALF);
  endfunction

  // doorbell rule
  function automatic bit doorbell_accepted(logic [15:0] value, logic [15:0] posted, logic [15:0] fetched);
    logic [15:0] to_value;
    logic [15:0] to_posted;
    to_value = value - fetched;
    to_posted = posted - fetched;
    return to_value <= 16'(COUNT_HALF) && to_value >= to_posted;
  endfunction

  function automatic string status_text(logic [63:0] status);
    return $sformatf("en %0d av %0d fo %0d fp %0d err %0d dd %0d co %0d credit %0d staged %0d inflight %0d slots %0d/%0d read %0d.%0d",
                     status[STATUS_ENABLE], status[STATUS_ADDR_VALID], status[STATUS_FETCH_OUTSTANDING],
                     status[STATUS_FETCH_PENDING], status[STATUS_RESP_ERROR], status[STATUS_DOORBELL_DROPPED],
                     status[STATUS_CREDIT_OVERFLOW], status[STATUS_CREDIT +: 8], status[STATUS_STAGED +: 3],
                     status[STATUS_IN_FLIGHT +: 3], status[STATUS_SLOT0 +: 2], status[STATUS_SLOT1 +: 2],
                     status[STATUS_READ_SLOT], status[STATUS_READ_INDEX +: 2]);
  endfunction

  // run state shared by the bench parts
  longint core_cycle = 0;
  int failures = 0;
  int failure_limit = 40;
  string test_name = "";

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %s cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // xorshift generator, so that runs repeat in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

endpackage
