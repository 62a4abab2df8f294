--- a/rtl/dqe_global_registers.sv
+++ b/rtl/dqe_global_registers.sv
@@ -19,11 +19,12 @@
 
   localparam int COUNTER_BITS = 32;
   localparam logic [31:0] ID = {8'(COUNT_BITS), 8'(PORTS), 8'(SLICES), 8'(QUEUES_PER_SLICE)};
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic [COUNTER_BITS-1:0]    stale_count;
   logic [COUNTER_BITS-1:0]    error_count;
   logic                       error_seen;
+  logic                       error_overrun;
   logic [QUEUE_BITS-1:0]      last_queue;
   logic [BLOCK_ADDR_BITS-1:0] last_addr;
   logic                       error_clk;
@@ -31,16 +32,22 @@
   // Counters stop at their maximum. A write clears a counter, and an event in
   // the cycle of that write is counted after the clear. The error record
   // follows the same rule: an error in the cycle of its clearing write stays.
+  // The overrun bit is set by an error that completes while the record holds
+  // one already; a clearing write clears it, and an error in the cycle of that
+  // write leaves the record holding that block with the bit clear.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       stale_count <= '0;
       error_count <= '0;
       error_seen <= 1'b0;
+      error_overrun <= 1'b0;
     end else begin
       if (clear_record) begin
         error_seen <= error_block;
+        error_overrun <= 1'b0;
       end else if (error_block) begin
         error_seen <= 1'b1;
+        error_overrun <= error_overrun | error_seen;
       end
       if (clear_stale) begin
         stale_count <= COUNTER_BITS'(stale_beat);
@@ -77,7 +84,7 @@
       REG_STALE_BEATS: read_data[COUNTER_BITS-1:0] = stale_count;
       REG_ERROR_RESPONSES: read_data[COUNTER_BITS-1:0] = error_count;
       REG_LAST_ERROR_ADDR: read_data[WORD_BITS-1:WORD_BITS-BLOCK_ADDR_BITS] = last_addr & {BLOCK_ADDR_BITS{error_seen}};
-      REG_LAST_ERROR_QUEUE: read_data[QUEUE_BITS:0] = {error_seen, last_queue & {QUEUE_BITS{error_seen}}};
+      REG_LAST_ERROR_QUEUE: read_data[QUEUE_BITS+1:0] = {error_overrun, error_seen, last_queue & {QUEUE_BITS{error_seen}}};
       default: read_data = '0;
     endcase
   end
