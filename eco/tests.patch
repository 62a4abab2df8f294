diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,12 +84,12 @@
       "+test=workload",
       "+test=latency",
       "+test=drain",
-      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
+      "+test=resets,error_record_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
       "+test=core_reset_traffic,reg_reset_slice_access +seed=4",
       "+test=reg_handshake_reset +seed=5",
       "+test=port_binding,stalled_port,slow_port_fairness +seed=6",
       "+test=ar_backpressure,pending_disable,fetch_wait +seed=7",
-      "+test=count_wrap,register_map +seed=8",
+      "+test=count_wrap,register_map,error_record_clear,error_record_collision +seed=8",
       "+test=all_queues,error_response +seed=9",
       "+test=reinit_outstanding,disable_in_flight,slice_collision +seed=10",
       "+test=event_burst,late_link +seed=11"
diff -ruN a/tb/dqe_reference.sv b/tb/dqe_reference.sv
--- a/tb/dqe_reference.sv
+++ b/tb/dqe_reference.sv
@@ -282,7 +282,7 @@
     case (region)
       MAP_GLOBAL: begin
         if (field != 0) return OUTCOME_ERROR;
-        return (index == STALE_BEATS || index == ERROR_RESPONSES) ? OUTCOME_OK : OUTCOME_ERROR;
+        return (index >= STALE_BEATS && index <= LAST_ERROR_QUEUE) ? OUTCOME_OK : OUTCOME_ERROR;
       end
       MAP_QUEUE: begin
         if (!queue_exists(int'(field))) return OUTCOME_ERROR;
@@ -332,6 +332,10 @@
       MAP_GLOBAL: begin
         if (index == STALE_BEATS) stale_beats = 0;
         if (index == ERROR_RESPONSES) error_responses = 0;
+        if (index == LAST_ERROR_ADDR || index == LAST_ERROR_QUEUE) begin
+          last_error_address = 0;
+          last_error_queue = 0;
+        end
       end
       MAP_SLICE: dropped_requests[field[7:6]] = 0;
       MAP_QUEUE: begin
@@ -513,7 +517,7 @@
       MAP_GLOBAL: begin
         if (field != 0) return 1;
         case (index)
-          ID: value = {32'd0, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)};
+          ID: value = id_value(queues_per_slice);
           STALE_BEATS: value = 64'(stale_beats);
           ERROR_RESPONSES: value = 64'(error_responses);
           LAST_ERROR_ADDR: value = {last_error_address, 6'd0};
diff -ruN a/tb/dqe_tb.sv b/tb/dqe_tb.sv
--- a/tb/dqe_tb.sv
+++ b/tb/dqe_tb.sv
@@ -697,6 +697,7 @@
     u_host.arready_low = 0;
     u_host.arready_every = 1;
     u_host.hold = 0;
+    u_host.hold_last = 0;
     u_host.interleave = 1;
     u_host.in_order = 0;
     u_consumer.auto_stop();
@@ -1100,7 +1101,7 @@
         u_consumer.push(1, 66, 2);
       end
     join
-    if (!acked || error || value !== {32'd0, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)}) begin
+    if (!acked || error || value !== id_value(queues_per_slice)) begin
       fail($sformatf("first access after all resets: ack %0d cfg_error %0d ID %h", acked, error, value));
     end
     wait_core(100);
@@ -1947,8 +1948,7 @@
       register_check(invalid[i]);
       register_write(invalid[i], 64'h1234);
     end
-    read_only = '{global_register(ID), global_register(LAST_ERROR_ADDR), global_register(LAST_ERROR_QUEUE),
-                  queue_register(3, STATUS), window_register(3, 1, 5)};
+    read_only = '{global_register(ID), queue_register(3, STATUS), window_register(3, 1, 5)};
     foreach (read_only[i]) begin
       register_write(read_only[i], 64'h1);
     end
@@ -2293,6 +2293,345 @@
     idle_check(queues);
   endtask
 
+  // error record: a write to LAST_ERROR_ADDR or LAST_ERROR_QUEUE clears it
+
+  task automatic error_record_check();
+    register_check(global_register(ERROR_RESPONSES));
+    register_check(global_register(LAST_ERROR_ADDR));
+    register_check(global_register(LAST_ERROR_QUEUE));
+  endtask
+
+  task automatic error_block(input int queue, input int beat);
+    memory.set_error(upcoming_block(queue, 0), beat, 2'b10);
+    start_queue(queue, spread_port(queue), 1);
+    wait_idle();
+  endtask
+
+  task automatic test_error_record_clear();
+    int queues[$];
+    logic [63:0] value;
+    bit error;
+
+    queues = '{45, 109, 173, 237};
+    register_read(global_register(ID), value, error);
+    if (error || value[35:32] !== REVISION) begin
+      fail($sformatf("ID reads %h (cfg_error %0d), revision %0d expected in bits 35:32", value, error, REVISION));
+    end
+    register_check(global_register(ID));
+
+    // either index, with data that is ignored
+    error_block(45, 1);
+    error_record_check();
+    register_write(global_register(LAST_ERROR_ADDR), '1);
+    error_record_check();
+    error_block(109, 0);
+    error_record_check();
+    register_write(global_register(LAST_ERROR_QUEUE), 64'h1FF);
+    error_record_check();
+
+    // a clear record stays clear, and the next error sets it again
+    register_write(global_register(LAST_ERROR_QUEUE), 64'd0);
+    error_record_check();
+    error_block(173, 2);
+    error_record_check();
+
+    // neighbours of the record's addresses are refused and leave it, and
+    // a counter's clear leaves it too
+    register_write(16'h0013, '1);
+    register_write(16'h0014, '1);
+    register_write(16'h1004, '1);
+    register_write(global_register(4'd5), '1);
+    error_record_check();
+    register_write(global_register(ERROR_RESPONSES), 64'd0);
+    error_record_check();
+
+    error_block(237, 1);
+    register_write(global_register(LAST_ERROR_ADDR), 64'd0);
+    error_record_check();
+    idle_check(queues);
+  endtask
+
+  // through a real variable, because one simulator multiplies $realtime
+  // as an integer
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // port times of the collision trial: the reg_clk edge that samples
+  // cfg_req and the core_clk edge that takes the errored beat
+  int collision_queue = -1;
+  longint collision_request_ps = 0;
+  longint collision_beat_ps = 0;
+
+  always @(posedge reg_clk) begin
+    if (collision_queue >= 0 && cfg_req === 1'b1) collision_request_ps = now_ps();
+  end
+
+  always @(posedge core_clk) begin
+    if (collision_queue >= 0 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && int'(m_axi_rid) == collision_queue
+        && m_axi_rresp[1]) begin
+      collision_beat_ps = now_ps();
+    end
+  end
+
+  // One errored block of the queue against one write to a global register.
+  // The beat that completes the block is taken offset core_clk edges after
+  // the first core_clk edge that follows the sampling of cfg_req. kept
+  // tells whether the block outlived the write, in ERROR_RESPONSES for a
+  // write to it and in the record for a write to index 3 or 4.
+  task automatic collision_trial(input int queue, input logic [3:0] index, input int offset, output bit kept);
+    logic [57:0] block;
+    longint edge_ps;
+    longint period_ps;
+    longint reg_ps;
+    longint sample_ps;
+    longint first_ps;
+    longint next_ps;
+    longint phase;
+    int edges;
+    int waited;
+    int count;
+    int measured;
+    logic [63:0] value;
+    logic [63:0] errors;
+    logic [63:0] last_address;
+    logic [63:0] last_queue;
+    bit error;
+    bit acked;
+
+    kept = 0;
+    block = upcoming_block(queue, 0);
+    memory.set_error(block, 1, 2'b10);
+    u_host.hold_last = 1;
+    start_queue(queue, spread_port(queue), 1);
+    waited = 0;
+    while (!(reference.queues[queue].outstanding && reference.queues[queue].outstanding_beats == 1)) begin
+      @(posedge core_clk);
+      if (++waited > 2000) begin
+        fail($sformatf("collision: beat 0 of queue %0d never came", queue));
+        u_host.hold_last = 0;
+        return;
+      end
+    end
+    count = reference.error_responses;
+
+    // the core_clk edges, and a reg_clk edge clear of them by 100 ps whose
+    // cfg_req sample five reg_clk cycles later is clear of them as well
+    @(posedge core_clk);
+    edge_ps = now_ps();
+    @(posedge core_clk);
+    period_ps = now_ps() - edge_ps;
+    edge_ps = now_ps();
+    reg_ps = longint'(reg_period * 1000.0);
+    do begin
+      @(posedge reg_clk);
+      sample_ps = now_ps() + 5 * reg_ps;
+      phase = (now_ps() - edge_ps) % period_ps;
+    end while ((sample_ps - edge_ps) % period_ps < 100 || (sample_ps - edge_ps) % period_ps > period_ps - 100
+               || phase < 100 || phase > period_ps - 100);
+    first_ps = sample_ps + period_ps - (sample_ps - edge_ps) % period_ps;
+    next_ps = now_ps() + period_ps - phase;
+
+    // the host drives the beat one edge before the engine takes it
+    edges = int'((first_ps - next_ps) / period_ps) + offset;
+    if (edges < 1) begin
+      fail($sformatf("bench: collision offset %0d lies before the trial starts", offset));
+      u_host.hold_last = 0;
+      return;
+    end
+    collision_queue = queue;
+    collision_request_ps = 0;
+    collision_beat_ps = 0;
+    fork
+      begin
+        repeat (4) @(posedge reg_clk);
+        register_access(1'b1, global_register(index), '1, value, error, acked);
+      end
+      begin
+        if (edges > 1) begin
+          repeat (edges - 1) @(posedge core_clk);
+          #(0.1);
+        end
+        u_host.hold_last = 0;
+      end
+    join
+    waited = 0;
+    while (reference.queues[queue].outstanding && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    wait_core(16);
+    collision_queue = -1;
+
+    if (!acked || error || value !== 64'd0) begin
+      fail($sformatf("collision: write of %s ended with ack %0d cfg_error %0d cfg_rdata %h",
+                     reference.register_name(global_register(index)), acked, error, value));
+    end
+    measured = -1000;
+    if (collision_request_ps == sample_ps && collision_beat_ps > 0) begin
+      measured = int'((collision_beat_ps - first_ps) / period_ps);
+    end
+    if (measured != offset) begin
+      fail($sformatf("bench: collision offset %0d planned, cfg_req sampled at %0d ps (planned %0d), beat at %0d ps",
+                     offset, collision_request_ps, sample_ps, collision_beat_ps));
+    end
+
+    register_read(global_register(ERROR_RESPONSES), errors, error);
+    register_read(global_register(LAST_ERROR_ADDR), last_address, error);
+    register_read(global_register(LAST_ERROR_QUEUE), last_queue, error);
+    if (index == ERROR_RESPONSES) begin
+      kept = errors == 64'd1;
+      if (errors > 64'd1 || last_queue !== {55'd0, 1'b1, 8'(queue)} || last_address !== {block, 6'd0}) begin
+        fail($sformatf("collision offset %0d: after a write of ERROR_RESPONSES it is %0d, LAST_ERROR_QUEUE %h, LAST_ERROR_ADDR %h",
+                       offset, errors, last_queue, last_address));
+      end
+    end else begin
+      kept = last_queue[8];
+      if (errors !== 64'(count + 1)) begin
+        fail($sformatf("collision offset %0d: ERROR_RESPONSES is %0d after a write of %s, expected %0d", offset, errors,
+                       reference.register_name(global_register(index)), count + 1));
+      end
+      if (!(last_queue === 64'd0 && last_address === 64'd0)
+          && !(last_queue === {55'd0, 1'b1, 8'(queue)} && last_address === {block, 6'd0})) begin
+        fail($sformatf("collision offset %0d: after a write of %s LAST_ERROR_QUEUE is %h and LAST_ERROR_ADDR %h, neither clear nor queue %0d at %h",
+                       offset, reference.register_name(global_register(index)), last_queue, last_address, queue, {block, 6'd0}));
+      end
+    end
+
+    // the model takes the outcome, which the sweep judges
+    reference.error_responses = int'(errors);
+    reference.last_error_address = last_address[63:6];
+    reference.last_error_queue = last_queue[8:0];
+  endtask
+
+  function automatic string kept_word(bit kept);
+    string word;
+    word = kept ? "kept" : "cleared";
+    return word;
+  endfunction
+
+  function automatic string kept_text(bit kept[int], int first, int last);
+    string text;
+    text = "";
+    for (int offset = first; offset <= last; offset++) begin
+      text = {text, kept[offset] ? "1" : "0"};
+    end
+    return text;
+  endfunction
+
+  // The engine's clearing cycle cannot be seen at the ports, so the errored
+  // beat is swept over a window of offsets. The synchronisers are plain
+  // flip-flops, so in simulation the clearing cycle lies at a fixed offset
+  // whatever the phase of the clocks. A write to ERROR_RESPONSES keeps an
+  // event of its own cycle, so the first offset at which it keeps the count
+  // is the one whose block completes in the cycle of the write. The record
+  // follows the counter's rule and must be kept from that same offset on.
+  task automatic test_error_record_collision();
+    int queues[$];
+    logic [3:0] kinds[3];
+    bit kept[3][int];
+    int first;
+    int last;
+    int same_cycle;
+    bit ordered;
+
+    first = -4;
+    last = 6;
+    void'($value$plusargs("collision_first=%d", first));
+    void'($value$plusargs("collision_last=%d", last));
+    kinds = '{ERROR_RESPONSES, LAST_ERROR_ADDR, LAST_ERROR_QUEUE};
+    u_host.latency_min = 16;
+    u_host.latency_max = 16;
+    for (int offset = first; offset <= last; offset++) begin
+      for (int kind = 0; kind < 3; kind++) begin
+        int q;
+        q = 64 * kind + 1 + offset - first;
+        queues.push_back(q);
+        collision_trial(q, kinds[kind], offset, kept[kind][offset]);
+      end
+    end
+
+    same_cycle = last + 1;
+    ordered = 1;
+    for (int offset = last; offset >= first; offset--) begin
+      if (kept[0][offset]) begin
+        if (same_cycle != offset + 1) ordered = 0;
+        same_cycle = offset;
+      end
+    end
+    if (!ordered || same_cycle <= first || same_cycle > last) begin
+      fail($sformatf("collision: ERROR_RESPONSES kept from offset %0d, the window %0d to %0d must hold the write's cycle",
+                     same_cycle, first, last));
+    end
+    for (int kind = 1; kind < 3; kind++) begin
+      for (int offset = first; offset <= last; offset++) begin
+        if (kept[kind][offset] != kept[0][offset]) begin
+          fail($sformatf("collision offset %0d, the write's cycle at %0d: %s %s the errored block, ERROR_RESPONSES %s it",
+                         offset, same_cycle, reference.register_name(global_register(kinds[kind])),
+                         kept_word(kept[kind][offset]), kept_word(kept[0][offset])));
+        end
+      end
+    end
+    note($sformatf("collision: offsets %0d to %0d, the write's cycle at offset %0d, kept by ERROR_RESPONSES %s, LAST_ERROR_ADDR %s, LAST_ERROR_QUEUE %s",
+                   first, last, same_cycle, kept_text(kept[0], first, last), kept_text(kept[1], first, last),
+                   kept_text(kept[2], first, last)));
+    idle_check(queues, 0);
+  endtask
+
+  // a clearing write against core reset
+
+  task automatic test_error_record_reset();
+    int queues[$];
+    logic [63:0] value;
+    bit error;
+    bit acked;
+    bit in_reset;
+
+    queues = '{50, 114, 178};
+    error_block(50, 2);
+    error_record_check();
+    in_reset = 0;
+    fork
+      begin
+        register_access(1'b1, global_register(LAST_ERROR_QUEUE), '1, value, error, acked);
+        if (!acked || !error) begin
+          fail($sformatf("write of LAST_ERROR_QUEUE open when core reset began ended with ack %0d cfg_error %0d, expected an error acknowledge",
+                         acked, error));
+        end
+        repeat (4) @(posedge reg_clk);
+        in_reset = !core_rst_n;
+        register_access(1'b1, global_register(LAST_ERROR_ADDR), '1, value, error, acked);
+        if (!acked || error) begin
+          fail($sformatf("write of LAST_ERROR_ADDR opened during core reset ended with ack %0d cfg_error %0d", acked, error));
+        end
+      end
+      begin
+        do @(posedge reg_clk); while (cfg_req !== 1'b1);
+        @(negedge core_clk);
+        core_rst_n <= 1'b0;
+        repeat (80) @(posedge core_clk);
+        @(negedge core_clk);
+        core_rst_n <= 1'b1;
+      end
+    join
+    if (!in_reset) begin
+      fail("bench: the second write opened after core reset");
+    end
+    wait_core(80);
+    error_record_check();
+    register_check(global_register(ID));
+
+    // the first error after the reset, and its clear
+    error_block(114, 1);
+    error_record_check();
+    register_write(global_register(LAST_ERROR_ADDR), 64'h40);
+    error_record_check();
+    error_block(178, 0);
+    idle_check(queues);
+  endtask
+
   // R8: disable, reinitialise and enable with a fetch outstanding
 
   task automatic test_reinit_outstanding();
@@ -2683,6 +3022,9 @@
         "slice_collision": test_slice_collision();
         "event_burst": test_event_burst();
         "late_link": test_late_link();
+        "error_record_clear": test_error_record_clear();
+        "error_record_collision": test_error_record_collision();
+        "error_record_reset": test_error_record_reset();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       note($sformatf("register port: %0d accesses, %0.1f reg_clk cycles on average, %0d at most; %0d packet buffer checks",
diff -ruN a/tb/dqe_tb_host.sv b/tb/dqe_tb_host.sv
--- a/tb/dqe_tb_host.sv
+++ b/tb/dqe_tb_host.sv
@@ -27,6 +27,7 @@
   bit arready_low = 0;
   int arready_every = 1;
   bit hold = 0;
+  bit hold_last = 0;
   bit interleave = 1;
   bit in_order = 0;
 
@@ -94,7 +95,7 @@
   function automatic int pick();
     int candidates[$];
     for (int i = 0; i < read_serial.size(); i++) begin
-      if (read_due[i] <= cycle && (!hold || read_stale[i])) begin
+      if (read_due[i] <= cycle && (!hold || read_stale[i]) && !(hold_last && !read_stale[i] && read_beat[i] == 1)) begin
         if (!interleave && read_beat[i] == 1) return i;
         candidates.push_back(i);
       end
diff -ruN a/tb/dqe_tb_pkg.sv b/tb/dqe_tb_pkg.sv
--- a/tb/dqe_tb_pkg.sv
+++ b/tb/dqe_tb_pkg.sv
@@ -21,6 +21,9 @@
 
   localparam logic [3:0] DROPPED_REQUESTS = 4'd0;
 
+  // ID bits 35:32, 0 in release 1.2
+  localparam logic [3:0] REVISION = 4'd1;
+
   // STATUS fields
   localparam int STATUS_ENABLE = 0;
   localparam int STATUS_ADDR_VALID = 1;
@@ -54,6 +57,10 @@
 
   localparam int COUNT_HALF = 32768;
 
+  function automatic logic [63:0] id_value(int queues_per_slice);
+    return {28'd0, REVISION, 8'd16, 8'd8, 8'd4, 8'(queues_per_slice)};
+  endfunction
+
   function automatic logic [15:0] global_register(logic [3:0] index);
     return {MAP_GLOBAL, 8'd0, index};
   endfunction
