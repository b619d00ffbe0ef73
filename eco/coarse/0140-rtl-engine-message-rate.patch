diff --git a/rtl/common/indri_pkg.sv b/rtl/common/indri_pkg.sv
index 0376248..0877f13 100644
--- a/rtl/common/indri_pkg.sv
+++ b/rtl/common/indri_pkg.sv
@@ -168,7 +168,9 @@ package indri_pkg;
   localparam int ENG_REC_CREDITS = 2;
   localparam int ENG_HCMD_CREDITS = 2;
   localparam int ENG_EVT_CREDITS = 2;
-  localparam int ENG_MSG_CREDITS = 4;
+  // A message credit comes back to the engine five cycles after it was spent, so
+  // the fan-out needs five of them to send one Inv a cycle.
+  localparam int ENG_MSG_CREDITS = 5;
   localparam int INGRESS_ENTRIES = 8;
   localparam int MSG_LINK_CREDITS = 8;
 
diff --git a/rtl/top/indri_msg_port.sv b/rtl/top/indri_msg_port.sv
index bd8c0df..b851463 100644
--- a/rtl/top/indri_msg_port.sv
+++ b/rtl/top/indri_msg_port.sv
@@ -1,4 +1,4 @@
-// Message port. The two side buffers and the engine's four-entry buffer feed
+// Message port. The two side buffers and the engine's eight-entry buffer feed
 // one port register, which sends the oldest buffered message whenever it holds
 // a link credit. A record of source numbers in arrival order, one per buffered
 // message, names the oldest. Messages that arrive in the same cycle are
@@ -28,8 +28,11 @@ module indri_msg_port
   output logic             nack_sent
 );
 
-  localparam int ENGINE_ADDR_W = 2;
-  localparam int ORDER_ADDR_W = 3;
+  // The engine buffer has room for the engine's five credits, and the arrival
+  // record for every buffered message, two in each side buffer and five in the
+  // engine's.
+  localparam int ENGINE_ADDR_W = 3;
+  localparam int ORDER_ADDR_W = 4;
   localparam int ORDER_ENTRIES = 1 << ORDER_ADDR_W;
   localparam int LINK_CREDIT_W = 4;
   localparam logic [LINK_CREDIT_W-1:0] LINK_CREDITS = LINK_CREDIT_W'(MSG_LINK_CREDITS);
@@ -174,6 +177,23 @@ module indri_msg_port
     if (reset_seen && rst_n && msg_credit_q)
       assert (link_credit_q != LINK_CREDITS || send);
   end
+
+  // engine buffer and arrival record within their sizes
+  int engine_held = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      engine_held <= 0;
+    else
+      engine_held <= engine_held + int'(engine_valid) - int'(engine_pop);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && rst_n) begin
+      assert (engine_held <= ENGINE_ENTRIES);
+      assert (order_count_q <= (ORDER_ADDR_W + 1)'(ORDER_ENTRIES));
+    end
+  end
 `endif
 
 endmodule
