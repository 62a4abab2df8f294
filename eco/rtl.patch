diff -ruN a/rtl/dqe_global_registers.sv b/rtl/dqe_global_registers.sv
--- a/rtl/dqe_global_registers.sv
+++ b/rtl/dqe_global_registers.sv
@@ -12,12 +12,14 @@
 
   input  logic                       clear_stale,
   input  logic                       clear_errors,
+  input  logic                       clear_record,
   input  logic [3:0]                 index,
   output logic [WORD_BITS-1:0]       read_data
 );
 
   localparam int COUNTER_BITS = 32;
   localparam logic [31:0] ID = {8'(COUNT_BITS), 8'(PORTS), 8'(SLICES), 8'(QUEUES_PER_SLICE)};
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic [COUNTER_BITS-1:0]    stale_count;
   logic [COUNTER_BITS-1:0]    error_count;
@@ -27,14 +29,17 @@
   logic                       error_clk;
 
   // Counters stop at their maximum. A write clears a counter, and an event in
-  // the cycle of that write is counted after the clear.
+  // the cycle of that write is counted after the clear. The error record
+  // follows the same rule: an error in the cycle of its clearing write stays.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       stale_count <= '0;
       error_count <= '0;
       error_seen <= 1'b0;
     end else begin
-      if (error_block) begin
+      if (clear_record) begin
+        error_seen <= error_block;
+      end else if (error_block) begin
         error_seen <= 1'b1;
       end
       if (clear_stale) begin
@@ -50,8 +55,8 @@
     end
   end
 
-  // Last errored block. It has no reset and reads as zero until the first
-  // error, so no reset runs through the clock gate.
+  // Last errored block. It has no reset and reads as zero while no error is
+  // recorded, so no reset runs through the clock gate.
   dqe_clock_gate u_error_gate (
     .clk         (core_clk),
     .enable      (error_block),
@@ -68,7 +73,7 @@
   always_comb begin
     read_data = '0;
     case (index)
-      REG_ID: read_data[31:0] = ID;
+      REG_ID: read_data[35:0] = {REVISION, ID};
       REG_STALE_BEATS: read_data[COUNTER_BITS-1:0] = stale_count;
       REG_ERROR_RESPONSES: read_data[COUNTER_BITS-1:0] = error_count;
       REG_LAST_ERROR_ADDR: read_data[WORD_BITS-1:WORD_BITS-BLOCK_ADDR_BITS] = last_addr & {BLOCK_ADDR_BITS{error_seen}};
diff -ruN a/rtl/dqe_register_port_core.sv b/rtl/dqe_register_port_core.sv
--- a/rtl/dqe_register_port_core.sv
+++ b/rtl/dqe_register_port_core.sv
@@ -101,7 +101,7 @@
   assign field = addr_q[11:4];
   assign index = addr_q[3:0];
   assign queue_present = {1'b0, field[LOCAL_QUEUE_BITS-1:0]} < 7'(QUEUES_PER_SLICE);
-  assign global_read_only = (index == REG_ID) | (index == REG_LAST_ERROR_ADDR) | (index == REG_LAST_ERROR_QUEUE);
+  assign global_read_only = (index == REG_ID);
   assign global_access = (region == REGION_GLOBAL) & (field == '0) & (index <= REG_LAST_ERROR_QUEUE) & ~(write_q & global_read_only);
   assign queue_access = (region == REGION_QUEUE) & queue_present & (index <= REG_DROPPED_DOORBELLS) & ~(write_q & (index == REG_STATUS));
   assign window_access = (region == REGION_WINDOW) & queue_present & ~write_q;
@@ -212,6 +212,7 @@
     .error_addr   (error_addr),
     .clear_stale  (reg_running & (state == DECODE) & global_access & write_q & (index == REG_STALE_BEATS)),
     .clear_errors (reg_running & (state == DECODE) & global_access & write_q & (index == REG_ERROR_RESPONSES)),
+    .clear_record (reg_running & (state == DECODE) & global_access & write_q & ((index == REG_LAST_ERROR_ADDR) | (index == REG_LAST_ERROR_QUEUE))),
     .index        (index),
     .read_data    (global_rdata)
   );
