diff --git a/rtl/top/indri_ingress.sv b/rtl/top/indri_ingress.sv
index 35d8b8a..8a43410 100644
--- a/rtl/top/indri_ingress.sv
+++ b/rtl/top/indri_ingress.sv
@@ -3,8 +3,12 @@
 // age order over the entries lets the switch pick the oldest request of each
 // bank, and every entry that leaves returns one link credit, but none before
 // all banks have finished their clear. The request's tag is matched against
-// the region table as it is written, and the entry keeps the result as its
-// coarse bit, so a later region write never changes a request inside.
+// the region table in the cycle after its write, from a register that holds
+// the tag written last (one request is written a cycle), so that the match
+// starts at the clock edge and not after the request's input budget. The
+// entry keeps the result as its coarse bit from then on, so a later region
+// write never changes a request inside; in that one cycle an entry gives the
+// match itself.
 module indri_ingress
   import indri_pkg::*;
 (
@@ -38,7 +42,7 @@ module indri_ingress
   endfunction
 
   logic [ENTRIES-1:0]                 valid_q;
-  logic [ENTRIES-1:0][BREQ_W-1:0]     data_q;
+  logic [ENTRIES-1:0][REQ_USED_W-1:0] data_q;
   logic [PAIRS-1:0]                   first_older_q;
   logic [HELD_W-1:0]                  held_q;
   logic                               credit_q;
@@ -60,13 +64,23 @@ module indri_ingress
       valid_q <= (valid_q & ~dequeue) | write;
   end
 
-  // Region match. An entry compares the tag from bit size upwards, so a size of 23 or
-  // more matches every tag.
+  // Region match, on the tag written in the cycle before. An entry compares the tag from
+  // bit size upwards, so a size of 23 or more matches every tag.
   logic [TAG_W-1:0]   request_tag;
+  logic [ENTRIES-1:0] written_q;
+  logic [ENTRIES-1:0] coarse_q;
   logic [REGIONS-1:0] region_hit;
   logic               coarse;
 
-  assign request_tag = req_data[REQ_LINE_LO + LINE_TAG_LO +: TAG_W];
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      written_q <= '0;
+    else
+      written_q <= write;
+  end
+
+  always_ff @(posedge clk)
+    request_tag <= req_data[REQ_LINE_LO + LINE_TAG_LO +: TAG_W];
 
   for (genvar n = 0; n < REGIONS; n++) begin : g_region
     logic [TAG_W-1:0] compared;
@@ -83,7 +97,9 @@ module indri_ingress
   always_ff @(posedge clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
       if (write[i])
-        data_q[i] <= {coarse, req_data};
+        data_q[i] <= req_data;
+      if (written_q[i])
+        coarse_q[i] <= coarse;
     end
   end
 
@@ -134,7 +150,10 @@ module indri_ingress
   end
 
   assign entry_valid = valid_q;
-  assign entry_data = data_q;
+  // In the cycle after its write an entry gives the match itself, later the bit it kept
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_data
+    assign entry_data[i] = {written_q[i] ? coarse : coarse_q[i], data_q[i]};
+  end
   assign req_credit = credit_q;
   assign accepted = accepted_q;
 
