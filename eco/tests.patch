--- a/design.json
+++ b/design.json
@@ -84,14 +84,14 @@
       "+test=workload",
       "+test=latency,stalled_port_holdings",
       "+test=drain",
-      "+test=resets,error_record_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
+      "+test=resets,error_record_reset,overrun_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=core_reset_traffic,reg_reset_slice_access +seed=4",
       "+test=reg_handshake_reset +seed=5",
       "+test=port_binding,stalled_port,slow_port_fairness,two_stalled_ports,stalled_in_turn,full_receive_buffer,three_ready_ports,slow_port_turns,stalled_port_rates +seed=6",
       "+test=ar_backpressure,pending_disable,fetch_wait,stray_beat,fetch_neighbour_turns +seed=7",
-      "+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8",
+      "+test=count_wrap,register_map,error_record_clear,error_record_collision,overrun,overrun_back_to_back,overrun_software_order +seed=8",
       "+test=all_queues,error_response +seed=9",
-      "+test=reinit_outstanding,disable_in_flight,control_port_change,slice_collision,slow_port_neighbours +seed=10",
+      "+test=reinit_outstanding,disable_in_flight,control_port_change,slice_collision,slow_port_neighbours,overrun_collision,overrun_read +seed=10",
       "+test=event_burst,late_link,slow_ports_turns +seed=11"
     ]
   },
--- a/tb/dqe_reference.sv
+++ b/tb/dqe_reference.sv
@@ -10,7 +10,7 @@
   int stale_beats;
   int error_responses;
   logic [57:0] last_error_address;
-  logic [8:0] last_error_queue;
+  logic [9:0] last_error_queue;
   int dropped_requests[4];
   int reset_count;
 
@@ -150,9 +150,7 @@
 
     if (position >= 0) begin
       if (entry.outstanding_error) begin
-        error_responses++;
-        last_error_address = address;
-        last_error_queue = {1'b1, 8'(id)};
+        record_error(id, address);
         entry.response_error = 1;
         entry.slot_known[entry.window_slot[position]] = 0;
         entry.window_address.delete(position);
@@ -185,9 +183,7 @@
       end
     end
     if (entry.outstanding_error) begin
-      error_responses++;
-      last_error_address = address;
-      last_error_queue = {1'b1, 8'(id)};
+      record_error(id, address);
     end
     if (!entry.address_rewritten) begin
       entry.address_known = 0;
@@ -196,6 +192,13 @@
     entry.slot_known[1] = 0;
   endfunction
 
+  // an error while the record holds one sets OVERRUN
+  function void record_error(int id, logic [57:0] address);
+    error_responses++;
+    last_error_address = address;
+    last_error_queue = {last_error_queue[ERROR_SEEN], 1'b1, 8'(id)};
+  endfunction
+
   // dequeue request lane
   function void request(int port, int id, int amount);
     dqe_reference_queue entry;
--- a/tb/dqe_tb.sv
+++ b/tb/dqe_tb.sv
@@ -3697,12 +3697,12 @@
     end
   end
 
-  // One errored block of the queue against one write to a global register.
-  // The beat that completes the block is taken offset core_clk edges after
-  // the first core_clk edge that follows the sampling of cfg_req. kept
-  // tells whether the block outlived the write, in ERROR_RESPONSES for a
-  // write to it and in the record for a write to index 3 or 4.
-  task automatic collision_trial(input int queue, input logic [3:0] index, input int offset, output bit kept);
+  // One errored block of the queue against one access to a global
+  // register. The beat that completes the block is taken offset core_clk
+  // edges after the first core_clk edge that follows the sampling of
+  // cfg_req, and the port times must show that offset.
+  task automatic timed_error(input int queue, input bit write, input logic [3:0] index, input int offset,
+                             output logic [63:0] value, output bit error, output bit acked);
     logic [57:0] block;
     longint edge_ps;
     longint period_ps;
@@ -3713,16 +3713,11 @@
     longint phase;
     int edges;
     int waited;
-    int count;
     int measured;
-    logic [63:0] value;
-    logic [63:0] errors;
-    logic [63:0] last_address;
-    logic [63:0] last_queue;
-    bit error;
-    bit acked;
 
-    kept = 0;
+    value = '0;
+    error = 1;
+    acked = 0;
     block = upcoming_block(queue, 0);
     memory.set_error(block, 1, 2'b10);
     u_host.hold_last = 1;
@@ -3736,7 +3731,6 @@
         return;
       end
     end
-    count = reference.error_responses;
 
     // the core_clk edges, and a reg_clk edge clear of them by 100 ps whose
     // cfg_req sample five reg_clk cycles later is clear of them as well
@@ -3768,7 +3762,7 @@
     fork
       begin
         repeat (4) @(posedge reg_clk);
-        register_access(1'b1, global_register(index), '1, value, error, acked);
+        register_access(write, global_register(index), write ? '1 : '0, value, error, acked);
       end
       begin
         if (edges > 1) begin
@@ -3786,10 +3780,6 @@
     wait_core(16);
     collision_queue = -1;
 
-    if (!acked || error || value !== 64'd0) begin
-      fail($sformatf("collision: write of %s ended with ack %0d cfg_error %0d cfg_rdata %h",
-                     reference.register_name(global_register(index)), acked, error, value));
-    end
     measured = -1000;
     if (collision_request_ps == sample_ps && collision_beat_ps > 0) begin
       measured = int'((collision_beat_ps - first_ps) / period_ps);
@@ -3798,33 +3788,61 @@
       fail($sformatf("bench: collision offset %0d planned, cfg_req sampled at %0d ps (planned %0d), beat at %0d ps",
                      offset, collision_request_ps, sample_ps, collision_beat_ps));
     end
+  endtask
+
+  // One errored block against one write to a global register. kept tells
+  // whether the block outlived the write, in ERROR_RESPONSES for a write to
+  // it and in the record for a write to index 3 or 4. A write to index 3 or
+  // 4 leaves OVERRUN clear in either case, and a write to ERROR_RESPONSES
+  // leaves the record to set it when it already held a block.
+  task automatic collision_trial(input int queue, input logic [3:0] index, input int offset, output bit kept);
+    logic [57:0] block;
+    logic [9:0] prior;
+    int count;
+    logic [63:0] value;
+    logic [63:0] errors;
+    logic [63:0] last_address;
+    logic [63:0] last_queue;
+    bit error;
+    bit acked;
+
+    kept = 0;
+    block = upcoming_block(queue, 0);
+    prior = reference.last_error_queue;
+    count = reference.error_responses;
+    timed_error(queue, 1'b1, index, offset, value, error, acked);
+    if (!acked || error || value !== 64'd0) begin
+      fail($sformatf("collision: write of %s ended with ack %0d cfg_error %0d cfg_rdata %h",
+                     reference.register_name(global_register(index)), acked, error, value));
+    end
 
     register_read(global_register(ERROR_RESPONSES), errors, error);
     register_read(global_register(LAST_ERROR_ADDR), last_address, error);
     register_read(global_register(LAST_ERROR_QUEUE), last_queue, error);
     if (index == ERROR_RESPONSES) begin
       kept = errors == 64'd1;
-      if (errors > 64'd1 || last_queue !== {55'd0, 1'b1, 8'(queue)} || last_address !== {block, 6'd0}) begin
-        fail($sformatf("collision offset %0d: after a write of ERROR_RESPONSES it is %0d, LAST_ERROR_QUEUE %h, LAST_ERROR_ADDR %h",
-                       offset, errors, last_queue, last_address));
+      if (errors > 64'd1 || last_queue !== error_queue_value(prior[ERROR_SEEN], queue) || last_address !== {block, 6'd0}) begin
+        fail($sformatf("collision offset %0d: after a write of ERROR_RESPONSES it is %0d, LAST_ERROR_QUEUE %h (was %h), LAST_ERROR_ADDR %h",
+                       offset, errors, last_queue, prior, last_address));
       end
     end else begin
-      kept = last_queue[8];
+      kept = last_queue[ERROR_SEEN];
       if (errors !== 64'(count + 1)) begin
         fail($sformatf("collision offset %0d: ERROR_RESPONSES is %0d after a write of %s, expected %0d", offset, errors,
                        reference.register_name(global_register(index)), count + 1));
       end
       if (!(last_queue === 64'd0 && last_address === 64'd0)
-          && !(last_queue === {55'd0, 1'b1, 8'(queue)} && last_address === {block, 6'd0})) begin
-        fail($sformatf("collision offset %0d: after a write of %s LAST_ERROR_QUEUE is %h and LAST_ERROR_ADDR %h, neither clear nor queue %0d at %h",
-                       offset, reference.register_name(global_register(index)), last_queue, last_address, queue, {block, 6'd0}));
+          && !(last_queue === error_queue_value(1'b0, queue) && last_address === {block, 6'd0})) begin
+        fail($sformatf("collision offset %0d: after a write of %s LAST_ERROR_QUEUE is %h (was %h) and LAST_ERROR_ADDR %h, neither clear nor queue %0d at %h without OVERRUN",
+                       offset, reference.register_name(global_register(index)), last_queue, prior, last_address, queue,
+                       {block, 6'd0}));
       end
     end
 
     // the model takes the outcome, which the sweep judges
     reference.error_responses = int'(errors);
     reference.last_error_address = last_address[63:6];
-    reference.last_error_queue = last_queue[8:0];
+    reference.last_error_queue = last_queue[9:0];
   endtask
 
   function automatic string kept_word(bit kept);
@@ -3953,6 +3971,354 @@
     idle_check(queues);
   endtask
 
+  // OVERRUN: bit 9 of LAST_ERROR_QUEUE
+
+  task automatic record_expect(input string step, input bit overrun, input int queue, input logic [57:0] block);
+    logic [63:0] address;
+    logic [63:0] record;
+    bit error;
+    register_read(global_register(LAST_ERROR_ADDR), address, error);
+    register_read(global_register(LAST_ERROR_QUEUE), record, error);
+    if (address !== {block, 6'd0} || record !== error_queue_value(overrun, queue)) begin
+      fail($sformatf("%s: LAST_ERROR_ADDR %h and LAST_ERROR_QUEUE %h, expected %h and %h", step, address, record,
+                     {block, 6'd0}, error_queue_value(overrun, queue)));
+    end
+  endtask
+
+  task automatic test_overrun();
+    int queues[$];
+    logic [57:0] blocks[5];
+    logic [63:0] value;
+    bit error;
+
+    queues = '{12, 76, 140, 204, 13};
+    foreach (queues[i]) begin
+      blocks[i] = upcoming_block(queues[i], 0);
+    end
+
+    // ID: the revision, every other field as before
+    register_read(global_register(ID), value, error);
+    if (error || value[35:32] !== REVISION
+        || {value[63:36], value[31:0]} !== {28'd0, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)}) begin
+      fail($sformatf("ID reads %h (cfg_error %0d), expected revision %0d in bits 35:32 and %h in the others", value, error,
+                     REVISION, {28'd0, 4'd0, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)}));
+    end
+    register_check(global_register(ID));
+
+    // a second error before the clear
+    error_block(12, 1);
+    error_record_check();
+    record_expect("first error", 1'b0, 12, blocks[0]);
+    error_block(76, 0);
+    error_record_check();
+    record_expect("second error before the clear", 1'b1, 76, blocks[1]);
+
+    // a third keeps it, and a counter's clear leaves it
+    error_block(140, 2);
+    register_write(global_register(ERROR_RESPONSES), 64'd0);
+    error_record_check();
+    record_expect("third error and a write of ERROR_RESPONSES", 1'b1, 140, blocks[2]);
+
+    // a clearing write clears bit 9 too, its data ignored
+    register_write(global_register(LAST_ERROR_QUEUE), 64'h200);
+    error_record_check();
+    error_block(204, 1);
+    error_record_check();
+    record_expect("first error after a clear of index 4", 1'b0, 204, blocks[3]);
+    error_block(13, 1);
+    error_record_check();
+    register_write(global_register(LAST_ERROR_ADDR), '1);
+    error_record_check();
+    idle_check(queues);
+  endtask
+
+  // errored completions seen at the port, in core_clk edges
+  longint completion_edge = 0;
+  longint error_edges[$];
+  int error_ids[$];
+
+  always @(posedge core_clk) begin
+    completion_edge++;
+    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rlast === 1'b1 && m_axi_rresp[1] === 1'b1) begin
+      error_edges.push_back(completion_edge);
+      error_ids.push_back(int'(m_axi_rid));
+    end
+  end
+
+  // blocks that err on beat 1, whose last beats the host holds and then
+  // sends on consecutive edges
+  task automatic consecutive_errors(input int queues[$]);
+    int waited;
+    bit ready;
+
+    foreach (queues[i]) begin
+      memory.set_error(upcoming_block(queues[i], 0), 1, 2'b10);
+    end
+    u_host.hold_last = 1;
+    foreach (queues[i]) begin
+      start_queue(queues[i], spread_port(queues[i]), 1);
+    end
+    waited = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+      ready = 1;
+      foreach (queues[i]) begin
+        ready &= reference.queues[queues[i]].outstanding && reference.queues[queues[i]].outstanding_beats == 1;
+      end
+    end while (!ready && waited < 2000);
+    if (!ready) begin
+      fail("bench: the first beats of the held blocks never came");
+    end
+    error_edges.delete();
+    error_ids.delete();
+    u_host.hold_last = 0;
+    wait_idle();
+
+    if (error_edges.size() != queues.size()) begin
+      fail($sformatf("bench: %0d errored completions seen, %0d expected", error_edges.size(), queues.size()));
+      return;
+    end
+    for (int i = 1; i < error_edges.size(); i++) begin
+      if (error_edges[i] != error_edges[i - 1] + 1) begin
+        fail($sformatf("bench: queue %0d completed %0d edges after queue %0d, the errors must come on consecutive edges",
+                       error_ids[i], error_edges[i] - error_edges[i - 1], error_ids[i - 1]));
+      end
+    end
+  endtask
+
+  task automatic back_to_back(input int group[$]);
+    logic [57:0] heads[int];
+    int last;
+    foreach (group[i]) begin
+      heads[group[i]] = upcoming_block(group[i], 0);
+    end
+    consecutive_errors(group);
+    error_record_check();
+    if (error_ids.size() > 0) begin
+      last = error_ids[$];
+      record_expect($sformatf("%0d errors on consecutive edges, queue %0d last", group.size(), last), 1'b1, last,
+                    heads[last]);
+    end
+    register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
+    error_record_check();
+  endtask
+
+  // two slices, one slice, then three blocks over two slices
+  task automatic test_overrun_back_to_back();
+    int queues[$];
+    back_to_back('{70, 200});
+    back_to_back('{3, 4});
+    back_to_back('{130, 131, 25});
+    queues = '{70, 200, 3, 4, 130, 131, 25};
+    idle_check(queues);
+  endtask
+
+  // Errored blocks against clearing writes in the write's own cycle. The
+  // counter finds that cycle as in error_record_collision: the first offset
+  // at which a write to ERROR_RESPONSES keeps the count. The record is then
+  // cleared in that cycle with bit 8 set and bit 9 either set or clear, and
+  // at the offset before it, and must keep the block without OVERRUN from
+  // that offset on.
+  task automatic test_overrun_collision();
+    int queues[$];
+    int first;
+    int last;
+    int same_cycle;
+    int trial;
+    bit kept;
+    logic [3:0] kinds[5];
+    bit overrun[5];
+    int shift[5];
+
+    first = -1;
+    last = 4;
+    u_host.latency_min = 16;
+    u_host.latency_max = 16;
+    same_cycle = first - 1;
+    trial = 0;
+    for (int offset = first; offset <= last; offset++) begin
+      int q;
+      q = 64 * (trial % 4) + 30 + trial / 4;
+      trial++;
+      queues.push_back(q);
+      collision_trial(q, ERROR_RESPONSES, offset, kept);
+      if (kept) begin
+        same_cycle = offset;
+        break;
+      end
+    end
+    if (same_cycle <= first) begin
+      fail($sformatf("overrun collision: ERROR_RESPONSES kept from offset %0d, the window %0d to %0d must hold the write's cycle",
+                     same_cycle, first, last));
+      idle_check(queues, 0);
+      return;
+    end
+
+    // index and state before each trial, and its offset from the write's cycle
+    kinds = '{LAST_ERROR_ADDR, LAST_ERROR_QUEUE, LAST_ERROR_QUEUE, LAST_ERROR_ADDR, LAST_ERROR_QUEUE};
+    overrun = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
+    shift = '{0, 0, 0, 0, -1};
+    for (int k = 0; k < 5; k++) begin
+      int q;
+      int offset;
+      if (overrun[k] && !reference.last_error_queue[ERROR_OVERRUN]) begin
+        q = 64 * (trial % 4) + 30 + trial / 4;
+        trial++;
+        queues.push_back(q);
+        error_block(q, 0);
+      end
+      register_check(global_register(LAST_ERROR_QUEUE));
+      if (reference.last_error_queue[ERROR_OVERRUN:ERROR_SEEN] !== {overrun[k], 1'b1}) begin
+        fail($sformatf("bench: LAST_ERROR_QUEUE is %h before overrun collision trial %0d", reference.last_error_queue, k));
+      end
+      q = 64 * (trial % 4) + 30 + trial / 4;
+      trial++;
+      queues.push_back(q);
+      offset = same_cycle + shift[k];
+      collision_trial(q, kinds[k], offset, kept);
+      if (kept != (shift[k] >= 0)) begin
+        fail($sformatf("overrun collision offset %0d, the write's cycle at %0d: %s %s the errored block with OVERRUN %0d before",
+                       offset, same_cycle, reference.register_name(global_register(kinds[k])), kept_word(kept),
+                       overrun[k]));
+      end
+    end
+    note($sformatf("overrun collision: the write's cycle at offset %0d, %0d trials", same_cycle, trial));
+    idle_check(queues, 0);
+  endtask
+
+  // A read of LAST_ERROR_QUEUE against an errored block, with the record
+  // holding an earlier block and OVERRUN clear. Each read returns the record
+  // from before the block or from after it, never a mix, and the first
+  // offset at which it returns the earlier one is the read's cycle.
+  task automatic test_overrun_read();
+    int queues[$];
+    int first;
+    int last;
+    int read_cycle;
+    bit newer[int];
+    bit ordered;
+    string text;
+
+    first = -2;
+    last = 3;
+    u_host.latency_min = 16;
+    u_host.latency_max = 16;
+    for (int offset = first; offset <= last; offset++) begin
+      int earlier;
+      int later;
+      logic [63:0] value;
+      bit error;
+      bit acked;
+      earlier = 64 * ((offset - first) % 4) + 40 + (offset - first) / 4;
+      later = earlier + 8;
+      queues.push_back(earlier);
+      queues.push_back(later);
+      register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
+      error_block(earlier, 1);
+      register_check(global_register(LAST_ERROR_QUEUE));
+
+      timed_error(later, 1'b0, LAST_ERROR_QUEUE, offset, value, error, acked);
+      newer[offset] = 0;
+      if (!acked || error) begin
+        fail($sformatf("overrun read offset %0d: read of LAST_ERROR_QUEUE ended with ack %0d cfg_error %0d", offset, acked, error));
+      end else if (value === error_queue_value(1'b1, later)) begin
+        newer[offset] = 1;
+      end else if (value !== error_queue_value(1'b0, earlier)) begin
+        fail($sformatf("overrun read offset %0d: LAST_ERROR_QUEUE read %h, neither %h before the block of queue %0d nor %h after it",
+                       offset, value, error_queue_value(1'b0, earlier), later, error_queue_value(1'b1, later)));
+      end
+      error_record_check();
+    end
+
+    read_cycle = last + 1;
+    ordered = 1;
+    text = "";
+    for (int offset = first; offset <= last; offset++) begin
+      text = {text, newer[offset] ? "1" : "0"};
+      if (!newer[offset] && read_cycle > last) read_cycle = offset;
+      if (newer[offset] && read_cycle <= last) ordered = 0;
+    end
+    if (!ordered || read_cycle <= first || read_cycle > last) begin
+      fail($sformatf("overrun read: the block seen at offsets %s (%0d to %0d), the window must hold the read's cycle once",
+                     text, first, last));
+    end
+    note($sformatf("overrun read: offsets %0d to %0d, block seen %s, the read's cycle at offset %0d", first, last, text,
+                   read_cycle));
+    idle_check(queues);
+  endtask
+
+  task automatic test_overrun_reset();
+    int queues[$];
+    logic [57:0] block;
+
+    queues = '{33, 97, 161};
+    block = upcoming_block(161, 0);
+    error_block(33, 1);
+    error_block(97, 0);
+    error_record_check();
+    if (!reference.last_error_queue[ERROR_OVERRUN]) begin
+      fail("bench: OVERRUN not set before the reset");
+    end
+    core_reset();
+    wait_core(80);
+    error_record_check();
+    error_block(161, 1);
+    error_record_check();
+    record_expect("first error after core reset", 1'b0, 161, block);
+    idle_check(queues);
+  endtask
+
+  // software's order: index 3, index 4, then the clearing write
+  task automatic test_overrun_software_order();
+    int queues[$];
+    logic [57:0] blocks[4];
+    logic [63:0] address;
+    logic [63:0] record;
+    logic [63:0] errors;
+    bit error;
+
+    queues = '{41, 105, 169, 233};
+    foreach (queues[i]) begin
+      blocks[i] = upcoming_block(queues[i], 0);
+    end
+
+    // a second error between the two reads: the pair may be from two blocks
+    error_block(41, 1);
+    register_read(global_register(LAST_ERROR_ADDR), address, error);
+    error_block(105, 0);
+    register_read(global_register(LAST_ERROR_QUEUE), record, error);
+    if (address !== {blocks[0], 6'd0} || record !== error_queue_value(1'b1, 105)) begin
+      fail($sformatf("error between the reads: LAST_ERROR_ADDR %h then LAST_ERROR_QUEUE %h, expected %h then %h",
+                     address, record, {blocks[0], 6'd0}, error_queue_value(1'b1, 105)));
+    end
+    register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
+    error_record_check();
+
+    // an error between the read of index 4 and the write is lost from the
+    // record, and only the counter has it
+    error_block(169, 2);
+    register_read(global_register(LAST_ERROR_ADDR), address, error);
+    register_read(global_register(LAST_ERROR_QUEUE), record, error);
+    if (address !== {blocks[2], 6'd0} || record !== error_queue_value(1'b0, 169)) begin
+      fail($sformatf("one error: LAST_ERROR_ADDR %h then LAST_ERROR_QUEUE %h, expected %h then %h",
+                     address, record, {blocks[2], 6'd0}, error_queue_value(1'b0, 169)));
+    end
+    error_block(233, 1);
+    register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
+    error_record_check();
+    register_read(global_register(LAST_ERROR_QUEUE), record, error);
+    if (record !== 64'd0) begin
+      fail($sformatf("error between the read of index 4 and the clear: LAST_ERROR_QUEUE %h after the clear", record));
+    end
+    register_read(global_register(ERROR_RESPONSES), errors, error);
+    if (errors !== 64'd4) begin
+      fail($sformatf("ERROR_RESPONSES is %0d after two records, one of them overrun, and a block lost to the clear, expected 4",
+                     errors));
+    end
+    idle_check(queues);
+  endtask
+
   // R8: disable, reinitialise and enable with a fetch outstanding
 
   task automatic test_reinit_outstanding();
@@ -4366,6 +4732,12 @@
         "error_record_clear": test_error_record_clear();
         "error_record_collision": test_error_record_collision();
         "error_record_reset": test_error_record_reset();
+        "overrun": test_overrun();
+        "overrun_back_to_back": test_overrun_back_to_back();
+        "overrun_collision": test_overrun_collision();
+        "overrun_read": test_overrun_read();
+        "overrun_reset": test_overrun_reset();
+        "overrun_software_order": test_overrun_software_order();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       note($sformatf("register port: %0d accesses, %0.1f reg_clk cycles on average, %0d at most; %0d packet buffer checks",
--- a/tb/dqe_tb_pkg.sv
+++ b/tb/dqe_tb_pkg.sv
@@ -21,8 +21,13 @@
 
   localparam logic [3:0] DROPPED_REQUESTS = 4'd0;
 
-  // ID bits 35:32, 0 in release 1.2 and 1 from release 1.3
-  localparam logic [3:0] REVISION = 4'd1;
+  // ID bits 35:32, 0 in release 1.2, 1 in releases 1.3 and 1.4 and 2 from
+  // release 1.5
+  localparam logic [3:0] REVISION = 4'd2;
+
+  // LAST_ERROR_QUEUE flags
+  localparam int ERROR_SEEN = 8;
+  localparam int ERROR_OVERRUN = 9;
 
   // STATUS fields
   localparam int STATUS_ENABLE = 0;
@@ -62,6 +67,10 @@
     return {28'd0, REVISION, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)};
   endfunction
 
+  function automatic logic [63:0] error_queue_value(bit overrun, int queue);
+    return {54'd0, overrun, 1'b1, 8'(queue)};
+  endfunction
+
   function automatic logic [15:0] global_register(logic [3:0] index);
     return {MAP_GLOBAL, 8'd0, index};
   endfunction
