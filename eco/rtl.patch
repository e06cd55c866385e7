--- a/rtl/bcr_ring_arbiter.sv
+++ b/rtl/bcr_ring_arbiter.sv
@@ -1,11 +1,10 @@
 // Ring access arbiter
 
 module bcr_ring_arbiter (
-  // The base rule keeps no state and ignores the queue count. The ports stay, because the
-  // arbitration revision of this module uses clk, rst_n and outq_count.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        clk,
   input  logic        rst_n,
+  // The grant reads only whether four or more beats are queued.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [3:0]  outq_count,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0]  wr_req,
@@ -16,6 +15,13 @@
 );
 
   logic [2:0] write_macros [4];
+  logic [3:0] conflict;
+  logic       queue_low;
+  logic [3:0] read_may_win;
+
+  // Arbitration state of rings 1 to 3
+  logic [3:1][1:0] wait_count;
+  logic [3:1]      last_write_waited;
 
   // Decode each ring's write
   always_comb begin
@@ -27,11 +33,50 @@
     end
   end
 
-  // Grant every write and refuse a read that meets it
+  // Find the reads that meet a write
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      conflict[b] = |(rd_req[3*b +: 3] & write_macros[b]);
+    end
+  end
+
+  // Let the read win while the queue is low
+  // This term comes from registers alone, so the tracker's one-cycle loop sees only the last
+  // gate of rd_grant. Ring 0 keeps the base rule, because band 0's read is prefetched and
+  // never delays a beat.
+  assign queue_low = outq_count[3:2] == 2'b00;
+
+  always_comb begin
+    read_may_win[0] = 1'b0;
+    for (int b = 1; b < 4; b++) begin
+      read_may_win[b] = queue_low & (wait_count[b] != 2'd3) & ~last_write_waited[b];
+    end
+  end
+
+  // Grant the read or the write that wins
   always_comb begin
     for (int b = 0; b < 4; b++) begin
-      wr_grant[b] = wr_req[b];
-      rd_grant[b] = ~|(rd_req[3*b +: 3] & write_macros[b]);
+      wr_grant[b] = wr_req[b] & ~(conflict[b] & read_may_win[b]);
+      rd_grant[b] = ~conflict[b] | read_may_win[b];
+    end
+  end
+
+  // Count the waits of each pending write
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int b = 1; b < 4; b++) begin
+        wait_count[b] <= 2'd0;
+        last_write_waited[b] <= 1'b0;
+      end
+    end else begin
+      for (int b = 1; b < 4; b++) begin
+        if (wr_grant[b]) begin
+          wait_count[b] <= 2'd0;
+          last_write_waited[b] <= wait_count[b] != 2'd0;
+        end else if (wr_req[b]) begin
+          wait_count[b] <= wait_count[b] + 2'd1;
+        end
+      end
     end
   end
 
