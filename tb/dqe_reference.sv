import dqe_tb_pkg::*;

class dqe_reference;

  dqe_tb_memory memory;
  dqe_reference_queue queues[256];
  int queues_per_slice;

  // global and slice registers
  int stale_beats;
  int error_responses;
  logic [57:0] last_error_address;
  logic [8:0] last_error_queue;
  int dropped_requests[4];
  int reset_count;

  // the register write that is open
  logic [15:0] open_address;
  logic [63:0] open_data;
  int open_outcome;
  int open_reset_count;
  dqe_reference_queue saved;

  function new(dqe_tb_memory memory, int queues_per_slice);
    this.memory = memory;
    this.queues_per_slice = queues_per_slice;
    foreach (queues[q]) begin
      queues[q] = new();
    end
    reset_count = 0;
    reset();
  endfunction

  function void reset();
    foreach (queues[q]) begin
      queues[q].clear();
    end
    stale_beats = 0;
    error_responses = 0;
    last_error_address = 0;
    last_error_queue = 0;
    foreach (dropped_requests[s]) begin
      dropped_requests[s] = 0;
    end
    reset_count++;
  endfunction

  function bit queue_exists(int queue);
    return queue >= 0 && queue < 256 && (queue % 64) < queues_per_slice;
  endfunction

  function string block_text(logic [57:0] address);
    int queue;
    int ring;
    int index;
    if (!memory.decode(address, queue, ring, index)) begin
      return $sformatf("%h (not a ring block)", {address, 6'b0});
    end
    return $sformatf("%h (queue %0d ring %0d block %0d)", {address, 6'b0}, queue, ring, index);
  endfunction

  // read address channel
  function void read_address(int id, logic [63:0] address, int length, int size, int burst);
    dqe_reference_queue entry;
    entry = queues[id];
    if (length != 1 || size != 5 || burst != 1) begin
      fail($sformatf("AR of queue %0d with ARLEN %0d ARSIZE %0d ARBURST %0d", id, length, size, burst));
    end
    if (address[5:0] != 0) begin
      fail($sformatf("AR of queue %0d at unaligned address %h", id, address));
    end
    if (!queue_exists(id)) begin
      fail($sformatf("AR with ID %0d, a queue that does not exist", id));
      return;
    end
    if (entry.outstanding) begin
      fail($sformatf("AR of queue %0d while its read of %s is outstanding", id, block_text(entry.outstanding_address)));
      return;
    end
    if (!entry.enable && !entry.late_fetch && !(entry.control_open && entry.pending_enable)) begin
      fail($sformatf("AR of queue %0d, which is disabled", id));
    end
    if (!entry.address_valid) begin
      fail($sformatf("AR of queue %0d, whose next address is not valid", id));
    end
    if (entry.response_error) begin
      fail($sformatf("AR of queue %0d, which stopped on an error response", id));
    end
    if (!count_ahead(entry.posted, entry.fetched)) begin
      fail($sformatf("AR of queue %0d with posted %0d and fetched %0d", id, entry.posted, entry.fetched));
    end
    if (entry.address_known && address[63:6] != entry.next_address) begin
      fail($sformatf("AR of queue %0d at %s, expected %s", id, block_text(address[63:6]), block_text(entry.next_address)));
    end else if (!memory.is_written(address[63:6])) begin
      fail($sformatf("AR of queue %0d at %s, a block that the host has not written", id, block_text(address[63:6])));
    end
    if (entry.enable && entry.credit == 0 && entry.grace == 0 && entry.window_address.size() >= 2) begin
      fail($sformatf("AR of queue %0d with both window slots in use", id));
    end

    entry.fetched++;
    entry.outstanding = 1;
    entry.outstanding_address = address[63:6];
    entry.outstanding_beats = 0;
    entry.outstanding_error = 0;
    if (entry.enable || (entry.control_open && entry.pending_enable)) begin
      entry.window_address.push_back(address[63:6]);
      entry.window_complete.push_back(1'b0);
      entry.window_slot.push_back(entry.fetch_slot);
      entry.fetch_slot ^= 1;
    end else begin
      entry.retired_address.push_back(address[63:6]);
      entry.retired_complete.push_back(1'b0);
      entry.late_fetch = 0;
    end
  endfunction

  // read data channel: 0 for a stale beat, 1 for beat 0, 2 when the block completes
  function int read_beat(int id, logic [1:0] response);
    dqe_reference_queue entry;
    entry = queues[id];
    if (!entry.outstanding) begin
      stale_beats++;
      return 0;
    end
    if (response[1]) begin
      entry.outstanding_error = 1;
    end
    entry.outstanding_beats++;
    if (entry.outstanding_beats < 2) begin
      return 1;
    end
    entry.outstanding = 0;
    complete(id);
    return 2;
  endfunction

  function void complete(int id);
    dqe_reference_queue entry;
    logic [57:0] address;
    int position;
    entry = queues[id];
    address = entry.outstanding_address;
    position = -1;
    foreach (entry.window_address[i]) begin
      if (entry.window_address[i] == address && !entry.window_complete[i]) begin
        position = i;
      end
    end

    if (position >= 0) begin
      if (entry.outstanding_error) begin
        error_responses++;
        last_error_address = address;
        last_error_queue = {1'b1, 8'(id)};
        entry.response_error = 1;
        entry.slot_known[entry.window_slot[position]] = 0;
        entry.window_address.delete(position);
        entry.window_complete.delete(position);
        entry.window_slot.delete(position);
      end else begin
        entry.window_complete[position] = 1;
        entry.next_address = memory.link(address);
        entry.slot_block[entry.window_slot[position]] = address;
        entry.slot_known[entry.window_slot[position]] = 1;
      end
      entry.complete_cycle = core_cycle;
      entry.window_at_complete = entry.window_address.size();
      return;
    end

    // the queue was disabled while the read was out, and the disable may
    // have reached the engine before or after the block
    foreach (entry.retired_address[i]) begin
      if (entry.retired_address[i] == address && !entry.retired_complete[i]) begin
        position = i;
      end
    end
    if (position >= 0) begin
      if (entry.outstanding_error) begin
        entry.retired_address.delete(position);
        entry.retired_complete.delete(position);
      end else begin
        entry.retired_complete[position] = 1;
      end
    end
    if (entry.outstanding_error) begin
      error_responses++;
      last_error_address = address;
      last_error_queue = {1'b1, 8'(id)};
    end
    if (!entry.address_rewritten) begin
      entry.address_known = 0;
    end
    entry.slot_known[0] = 0;
    entry.slot_known[1] = 0;
  endfunction

  // dequeue request lane
  function void request(int port, int id, int amount);
    dqe_reference_queue entry;
    int slice;
    slice = id / 64;
    entry = queues[id];
    if (!queue_exists(id) || !entry.enable || entry.port != 3'(port)) begin
      dropped_requests[slice]++;
      return;
    end
    if (entry.credit + amount > 255) begin
      entry.credit = 255;
      entry.credit_overflow = 1;
    end else begin
      entry.credit += amount;
    end
  endfunction

  // descriptor lane
  function void deliver(int port, int id, logic [127:0] value);
    dqe_reference_queue entry;
    logic [127:0] expected;
    entry = queues[id];
    if (!queue_exists(id)) begin
      fail($sformatf("descriptor on port %0d for queue %0d, which does not exist", port, id));
      return;
    end
    if (entry.port != 3'(port) && !(entry.control_open && entry.pending_port == 3'(port))) begin
      fail($sformatf("descriptor of queue %0d on port %0d, the queue is bound to port %0d: %s", id, port, entry.port,
                     memory.describe(value)));
    end

    if (entry.retired_address.size() > 0 && entry.grace > 0 && entry.retired_complete[0]) begin
      expected = memory.descriptor(entry.retired_address[0], entry.retired_index);
      if (value !== expected) begin
        fail($sformatf("queue %0d after disable delivered %s, expected %s", id, memory.describe(value),
                       memory.describe(expected)));
      end
      entry.grace--;
      entry.retired_index++;
      if (entry.retired_index == 3) begin
        entry.retired_address.pop_front();
        entry.retired_complete.pop_front();
        entry.retired_index = 0;
      end
      return;
    end

    if (entry.window_address.size() == 0 || !entry.window_complete[0]) begin
      fail($sformatf("queue %0d delivered %s on port %0d with nothing staged", id, memory.describe(value), port));
      return;
    end
    if (entry.credit > 0) begin
      entry.credit--;
    end else if (entry.grace > 0) begin
      entry.grace--;
    end else begin
      fail($sformatf("queue %0d delivered %s on port %0d without credit", id, memory.describe(value), port));
    end
    expected = memory.descriptor(entry.window_address[0], entry.read_index);
    if (value !== expected) begin
      fail($sformatf("queue %0d delivered %s, expected %s", id, memory.describe(value), memory.describe(expected)));
    end
    entry.read_index++;
    if (entry.read_index == 3) begin
      entry.window_address.pop_front();
      entry.window_complete.pop_front();
      entry.window_slot.pop_front();
      entry.read_index = 0;
      entry.read_slot ^= 1;
      entry.block_done_cycle = core_cycle;
    end
  endfunction

  // register writes
  function int predict_write(logic [15:0] address, logic [63:0] data);
    logic [3:0] region;
    logic [7:0] field;
    logic [3:0] index;
    dqe_reference_queue entry;
    region = address[15:12];
    field = address[11:4];
    index = address[3:0];
    case (region)
      MAP_GLOBAL: begin
        if (field != 0) return OUTCOME_ERROR;
        return (index >= STALE_BEATS && index <= LAST_ERROR_QUEUE) ? OUTCOME_OK : OUTCOME_ERROR;
      end
      MAP_QUEUE: begin
        if (!queue_exists(int'(field))) return OUTCOME_ERROR;
        entry = queues[field];
        case (index)
          CONTROL: begin
            bit rise;
            bit rebind;
            int outcome;
            rise = data[0] && !entry.enable;
            rebind = data[6:4] != entry.port;
            outcome = OUTCOME_OK;
            if ((rise || rebind) && entry.grant_possible()) begin
              outcome = OUTCOME_UNKNOWN;
            end
            if (rise && entry.late_fetch && entry.address_valid && !entry.response_error
                && count_ahead(entry.posted, entry.fetched)) begin
              outcome = OUTCOME_UNKNOWN;
            end
            if (rise && entry.outstanding) begin
              outcome = OUTCOME_ERROR;
            end
            return outcome;
          end
          NEXT_ADDR, COUNTS: return entry.enable ? OUTCOME_ERROR : OUTCOME_OK;
          DOORBELL, DROPPED_DOORBELLS: return OUTCOME_OK;
          default: return OUTCOME_ERROR;
        endcase
      end
      MAP_SLICE: begin
        if (field[5:0] != 0) return OUTCOME_ERROR;
        return index == DROPPED_REQUESTS ? OUTCOME_OK : OUTCOME_ERROR;
      end
      default: return OUTCOME_ERROR;
    endcase
  endfunction

  function void apply_write(logic [15:0] address, logic [63:0] data);
    logic [3:0] region;
    logic [7:0] field;
    logic [3:0] index;
    dqe_reference_queue entry;
    region = address[15:12];
    field = address[11:4];
    index = address[3:0];
    case (region)
      MAP_GLOBAL: begin
        if (index == STALE_BEATS) stale_beats = 0;
        if (index == ERROR_RESPONSES) error_responses = 0;
        if (index == LAST_ERROR_ADDR || index == LAST_ERROR_QUEUE) begin
          last_error_address = 0;
          last_error_queue = 0;
        end
      end
      MAP_SLICE: dropped_requests[field[7:6]] = 0;
      MAP_QUEUE: begin
        entry = queues[field];
        case (index)
          CONTROL: begin
            if (entry.enable && !data[0]) begin
              entry.disable_queue();
            end
            if (data[6:4] != entry.port) begin
              entry.port = data[6:4];
              entry.credit = 0;
            end
            if (!entry.enable && data[0]) begin
              entry.enable_queue();
            end
          end
          NEXT_ADDR: begin
            entry.next_address = data[63:6];
            entry.address_valid = 1;
            entry.address_known = 1;
            entry.address_rewritten = 1;
          end
          COUNTS: begin
            entry.posted = data[15:0];
            entry.fetched = data[31:16];
            entry.response_error = 0;
            entry.doorbell_dropped = 0;
            entry.credit_overflow = 0;
          end
          DOORBELL: apply_doorbell(int'(field), data[15:0]);
          DROPPED_DOORBELLS: entry.dropped_doorbells = 0;
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  // the engine's fetched count may be one ahead of the reads seen on AR
  function void apply_doorbell(int id, logic [15:0] value);
    dqe_reference_queue entry;
    bit accepted;
    bit accepted_ahead;
    entry = queues[id];
    accepted = doorbell_accepted(value, entry.posted, entry.fetched);
    if (entry.fetch_possible()) begin
      accepted_ahead = doorbell_accepted(value, entry.posted, entry.fetched + 16'd1);
      if (accepted_ahead != accepted) begin
        fail($sformatf("bench: doorbell %0d of queue %0d depends on a fetch in progress", value, id));
      end
    end
    if (accepted) begin
      entry.posted = value;
    end else begin
      entry.doorbell_dropped = 1;
      if (entry.dropped_doorbells < 65535) begin
        entry.dropped_doorbells++;
      end
    end
  endfunction

  function int write_begin(logic [15:0] address, logic [63:0] data);
    dqe_reference_queue entry;
    open_address = address;
    open_data = data;
    open_outcome = predict_write(address, data);
    open_reset_count = reset_count;
    saved = null;
    if (address[15:12] == MAP_QUEUE && queue_exists(int'(address[11:4]))) begin
      entry = queues[address[11:4]];
      saved = entry.copy();
      if (address[3:0] == CONTROL) begin
        entry.control_open = 1;
        entry.pending_enable = data[0];
        entry.pending_port = data[6:4];
        return open_outcome;
      end
    end
    if (open_outcome == OUTCOME_OK) begin
      apply_write(address, data);
    end
    return open_outcome;
  endfunction

  // CONTROL takes effect at its acknowledge, the others when they open
  function void write_end(bit error);
    dqe_reference_queue entry;
    if (reset_count != open_reset_count) begin
      return;
    end
    if (open_address[15:12] == MAP_QUEUE && queue_exists(int'(open_address[11:4]))) begin
      entry = queues[open_address[11:4]];
      if (open_address[3:0] == CONTROL) begin
        entry.control_open = 0;
        if (!error) begin
          apply_write(open_address, open_data);
        end
        return;
      end
      if (open_outcome == OUTCOME_OK && error && saved != null) begin
        queues[open_address[11:4]] = saved;
        return;
      end
    end
    if (open_outcome != OUTCOME_OK && !error) begin
      apply_write(open_address, open_data);
    end
  endfunction

  function string register_name(logic [15:0] address);
    string names_global[5];
    string names_queue[6];
    names_global = '{"ID", "STALE_BEATS", "ERROR_RESPONSES", "LAST_ERROR_ADDR", "LAST_ERROR_QUEUE"};
    names_queue = '{"CONTROL", "NEXT_ADDR", "DOORBELL", "COUNTS", "STATUS", "DROPPED_DOORBELLS"};
    case (address[15:12])
      MAP_GLOBAL: if (address[3:0] < 5 && address[11:4] == 0) return names_global[address[2:0]];
      MAP_QUEUE: if (address[3:0] < 6) return $sformatf("%s of queue %0d", names_queue[address[2:0]], address[11:4]);
      MAP_WINDOW: return $sformatf("WINDOW slot %0d word %0d of queue %0d", address[3], address[2:0], address[11:4]);
      MAP_SLICE: if (address[3:0] == 0) return $sformatf("DROPPED_REQUESTS of slice %0d", address[11:10]);
      default: ;
    endcase
    return $sformatf("register %h", address);
  endfunction

  // end of a register write: the outcome against the prediction
  function void write_done(int predicted, bit acked, bit error, logic [63:0] rdata);
    if (!acked) begin
      fail($sformatf("write of %s abandoned", register_name(open_address)));
      error = 1;
    end
    write_end(error);
    if (acked && predicted != OUTCOME_UNKNOWN && error != (predicted == OUTCOME_ERROR)) begin
      fail($sformatf("write of %h to %s ended with cfg_error %0d, expected %0d", open_data, register_name(open_address),
                     error, predicted == OUTCOME_ERROR));
    end
    if (acked && rdata !== 64'd0) begin
      fail($sformatf("write of %s returned cfg_rdata %h", register_name(open_address), rdata));
    end
  endfunction

  function void read_done(logic [15:0] address, bit acked, bit error, logic [63:0] value);
    if (!acked) begin
      fail($sformatf("read of %s abandoned", register_name(address)));
    end
    if (error && value !== 64'd0) begin
      fail($sformatf("read of %s with cfg_error returned cfg_rdata %h", register_name(address), value));
    end
  endfunction

  function void check_read(logic [15:0] address, bit error, logic [63:0] value);
    logic [63:0] expected;
    logic [63:0] mask;
    bit expected_error;
    expected_error = predict_read(address, expected, mask);
    if (error != expected_error) begin
      fail($sformatf("read of %s ended with cfg_error %0d, expected %0d", register_name(address), error, expected_error));
    end else if (!error && ((value ^ expected) & mask) !== 64'd0) begin
      if (address[15:12] == MAP_QUEUE && address[3:0] == STATUS) begin
        fail($sformatf("%s is %s, expected %s", register_name(address), status_text(value), status_text(expected)));
      end else begin
        fail($sformatf("%s is %h, expected %h", register_name(address), value, expected));
      end
    end
  endfunction

  // register reads; mask selects the bits that the model knows
  function bit predict_read(logic [15:0] address, output logic [63:0] value, output logic [63:0] mask);
    logic [3:0] region;
    logic [7:0] field;
    logic [3:0] index;
    dqe_reference_queue entry;
    region = address[15:12];
    field = address[11:4];
    index = address[3:0];
    value = 0;
    mask = '1;
    case (region)
      MAP_GLOBAL: begin
        if (field != 0) return 1;
        case (index)
          ID: value = id_value(queues_per_slice);
          STALE_BEATS: value = 64'(stale_beats);
          ERROR_RESPONSES: value = 64'(error_responses);
          LAST_ERROR_ADDR: value = {last_error_address, 6'd0};
          LAST_ERROR_QUEUE: value = 64'(last_error_queue);
          default: return 1;
        endcase
      end
      MAP_QUEUE: begin
        if (!queue_exists(int'(field))) return 1;
        entry = queues[field];
        case (index)
          CONTROL: value = {57'd0, entry.port, 3'd0, entry.enable};
          NEXT_ADDR: begin
            value = {entry.next_address, 6'd0};
            if (!entry.address_known) mask = 64'h3F;
          end
          DOORBELL: value = 64'(entry.posted);
          COUNTS: value = {32'd0, entry.fetched, entry.posted};
          STATUS: value = entry.status();
          DROPPED_DOORBELLS: value = 64'(entry.dropped_doorbells);
          default: return 1;
        endcase
      end
      MAP_WINDOW: begin
        if (!queue_exists(int'(field))) return 1;
        entry = queues[field];
        if (entry.slot_known[index[3]]) begin
          value = memory.word(entry.slot_block[index[3]], int'(index[2:0]));
        end else begin
          mask = 0;
        end
      end
      MAP_SLICE: begin
        if (field[5:0] != 0 || index != DROPPED_REQUESTS) return 1;
        value = 64'(dropped_requests[field[7:6]]);
      end
      default: return 1;
    endcase
    return 0;
  endfunction

  // a queue that is idle must have nothing left that it should have done
  function void check_idle_queue(int id);
    dqe_reference_queue entry;
    entry = queues[id];
    if (entry.outstanding) begin
      fail($sformatf("queue %0d: read of %s never completed", id, block_text(entry.outstanding_address)));
    end
    if (!entry.enable || entry.response_error) begin
      return;
    end
    if (entry.credit > 0 && entry.staged() > 0) begin
      fail($sformatf("queue %0d idle with credit %0d and %0d descriptors staged", id, entry.credit, entry.staged()));
    end
    if (entry.address_valid && count_ahead(entry.posted, entry.fetched) && entry.window_address.size() < 2) begin
      fail($sformatf("queue %0d idle with posted %0d fetched %0d and a free window slot", id, entry.posted, entry.fetched));
    end
  endfunction

endclass
