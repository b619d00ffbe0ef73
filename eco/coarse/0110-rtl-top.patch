diff --git a/rtl/top/indri_dir.sv b/rtl/top/indri_dir.sv
index 9fe87c4..311455c 100644
--- a/rtl/top/indri_dir.sv
+++ b/rtl/top/indri_dir.sv
@@ -79,7 +79,7 @@ module indri_dir (
   logic                                            all_clear;
   logic [INGRESS_ENTRIES-1:0]                      dequeue;
   logic [INGRESS_ENTRIES-1:0]                      entry_valid;
-  logic [INGRESS_ENTRIES-1:0][REQ_USED_W-1:0]      entry_data;
+  logic [INGRESS_ENTRIES-1:0][BREQ_W-1:0]          entry_data;
   logic [INGRESS_ENTRIES-1:0][INGRESS_ENTRIES-1:0] entry_ahead;
   logic [BANKS-1:0]                                bank_req_valid;
   logic [BREQ_W-1:0]                               west_req_data;
@@ -148,6 +148,11 @@ module indri_dir (
   logic        ack_toggle;
   logic [31:0] access_rdata;
 
+  // region table
+  logic [REGIONS-1:0][TAG_W-1:0]         region_base;
+  logic [REGIONS-1:0][REGION_SIZE_W-1:0] region_size;
+  logic [REGIONS-1:0]                    region_coarse;
+
   // Each reset is synchronized into both domains. The copies in the other
   // domain clear the register handshake and make the slave answer ERROR.
   indri_reset_sync u_dir_reset_sync (
@@ -234,6 +239,9 @@ module indri_dir (
     .req_data    (req_data[REQ_USED_W-1:0]),
     .req_credit  (ingress_credit),
     .accepted    (request_accepted),
+    .region_base   (region_base),
+    .region_size   (region_size),
+    .region_coarse (region_coarse),
     .all_clear   (all_clear),
     .dequeue     (dequeue),
     .entry_valid (entry_valid),
@@ -548,7 +556,10 @@ module indri_dir (
     .parity_way       (parity_way),
     .parity_bank      (parity_bank),
     .err_inject       (err_inject),
-    .err_injected     (err_injected)
+    .err_injected     (err_injected),
+    .region_base      (region_base),
+    .region_size      (region_size),
+    .region_coarse    (region_coarse)
   );
 
   // Link outputs are masked by the synchronized reset, which asserts with
diff --git a/rtl/top/indri_dir.vlt b/rtl/top/indri_dir.vlt
index 5bbe96d..f1cc3c3 100644
--- a/rtl/top/indri_dir.vlt
+++ b/rtl/top/indri_dir.vlt
@@ -12,8 +12,8 @@ lint_off -rule UNUSEDSIGNAL -file "*rtl/top/indri_ahb_slave.sv" -match "*'ahb_ht
 // Engine token bits above the pending-write index are constant and not read
 lint_off -rule UNUSEDSIGNAL -file "*rtl/top/indri_dir.sv" -match "*'engine_msg_data'*"
 
-// Only ERR_INJECT is writable in this revision
-lint_off -rule UNUSEDSIGNAL -file "*rtl/top/indri_regfile.sv" -match "*'access_wdata'[31:3]*"
+// Region writes leave bits 30 to 28 out
+lint_off -rule UNUSEDSIGNAL -file "*rtl/top/indri_regfile.sv" -match "*'access_wdata'[30:28]*"
 
 // The gate checks wait for the reset pin, which otherwise only resets the
 // synchronizers
diff --git a/rtl/top/indri_ingress.sv b/rtl/top/indri_ingress.sv
index 923383b..35d8b8a 100644
--- a/rtl/top/indri_ingress.sv
+++ b/rtl/top/indri_ingress.sv
@@ -2,7 +2,9 @@
 // and a request is written from the link pins straight into a free entry. An
 // age order over the entries lets the switch pick the oldest request of each
 // bank, and every entry that leaves returns one link credit, but none before
-// all banks have finished their clear.
+// all banks have finished their clear. The request's tag is matched against
+// the region table as it is written, and the entry keeps the result as its
+// coarse bit, so a later region write never changes a request inside.
 module indri_ingress
   import indri_pkg::*;
 (
@@ -14,10 +16,14 @@ module indri_ingress
   output logic                                            req_credit,
   output logic                                            accepted,
 
+  input  logic [REGIONS-1:0][TAG_W-1:0]                   region_base,
+  input  logic [REGIONS-1:0][REGION_SIZE_W-1:0]           region_size,
+  input  logic [REGIONS-1:0]                              region_coarse,
+
   input  logic                                            all_clear,
   input  logic [INGRESS_ENTRIES-1:0]                      dequeue,
   output logic [INGRESS_ENTRIES-1:0]                      entry_valid,
-  output logic [INGRESS_ENTRIES-1:0][REQ_USED_W-1:0]      entry_data,
+  output logic [INGRESS_ENTRIES-1:0][BREQ_W-1:0]          entry_data,
   output logic [INGRESS_ENTRIES-1:0][INGRESS_ENTRIES-1:0] entry_ahead
 );
 
@@ -32,7 +38,7 @@ module indri_ingress
   endfunction
 
   logic [ENTRIES-1:0]                 valid_q;
-  logic [ENTRIES-1:0][REQ_USED_W-1:0] data_q;
+  logic [ENTRIES-1:0][BREQ_W-1:0]     data_q;
   logic [PAIRS-1:0]                   first_older_q;
   logic [HELD_W-1:0]                  held_q;
   logic                               credit_q;
@@ -54,10 +60,30 @@ module indri_ingress
       valid_q <= (valid_q & ~dequeue) | write;
   end
 
+  // Region match. An entry compares the tag from bit size upwards, so a size of 23 or
+  // more matches every tag.
+  logic [TAG_W-1:0]   request_tag;
+  logic [REGIONS-1:0] region_hit;
+  logic               coarse;
+
+  assign request_tag = req_data[REQ_LINE_LO + LINE_TAG_LO +: TAG_W];
+
+  for (genvar n = 0; n < REGIONS; n++) begin : g_region
+    logic [TAG_W-1:0] compared;
+
+    for (genvar position = 0; position < TAG_W; position++) begin : g_position
+      assign compared[position] = REGION_SIZE_W'(position) >= region_size[n];
+    end
+
+    assign region_hit[n] = region_coarse[n] && ((request_tag ^ region_base[n]) & compared) == '0;
+  end
+
+  assign coarse = |region_hit;
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
       if (write[i])
-        data_q[i] <= req_data;
+        data_q[i] <= {coarse, req_data};
     end
   end
 
diff --git a/rtl/top/indri_regfile.sv b/rtl/top/indri_regfile.sv
index a6da145..ce64a83 100644
--- a/rtl/top/indri_regfile.sv
+++ b/rtl/top/indri_regfile.sv
@@ -3,7 +3,8 @@
 // which reads or writes the registers and answers by copying the toggle into
 // the acknowledge toggle. The access address and data are held by the slave
 // until that answer, so they cross without synchronizers. A reset of either
-// domain clears both toggles and the request synchronizer.
+// domain clears both toggles and the request synchronizer. The region table
+// is read by the ingress buffer's match and is reset with dir_clk only.
 module indri_regfile
   import indri_pkg::*;
 (
@@ -30,7 +31,11 @@ module indri_regfile
   input  logic [BANK_W-1:0] parity_bank,
 
   output logic [BANKS-1:0]  err_inject,
-  input  logic [BANKS-1:0]  err_injected
+  input  logic [BANKS-1:0]  err_injected,
+
+  output logic [REGIONS-1:0][TAG_W-1:0]         region_base,
+  output logic [REGIONS-1:0][REGION_SIZE_W-1:0] region_size,
+  output logic [REGIONS-1:0]                    region_coarse
 );
 
   // word addresses, ahb_haddr[11:2]
@@ -43,8 +48,9 @@ module indri_regfile
   localparam logic [9:0] ADDR_NACKS = 10'h006;
   localparam logic [9:0] ADDR_TRAPS = 10'h007;
   localparam logic [9:0] ADDR_ACK_ERRORS = 10'h008;
+  localparam logic [5:0] ADDR_REGION = 6'h04;   // 0x100 to 0x13C
 
-  localparam logic [31:0] ID_VALUE = 32'h1D1D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h1D1D_0002;
 
   logic              handshake_clear;
   logic              request_sync;
@@ -66,6 +72,11 @@ module indri_regfile
   logic [31:0]       traps;
   logic [31:0]       ack_errors;
   logic [BANK_W-1:0] inject_bank_q;
+  logic              region_access;
+  logic [REGIONS-1:0][TAG_W-1:0]         region_base_q;
+  logic [REGIONS-1:0][REGION_SIZE_W-1:0] region_size_q;
+  logic [REGIONS-1:0]                    region_coarse_q;
+  logic [3:0]        region_index;
 
   // access handshake
   assign handshake_clear = !rst_n || !fab_rst_n;
@@ -87,6 +98,9 @@ module indri_regfile
   end
 
   // read data
+  assign region_access = access_addr[9:4] == ADDR_REGION;
+  assign region_index = access_addr[3:0];
+
   always_comb begin
     case (access_addr)
       ADDR_ID:
@@ -110,6 +124,8 @@ module indri_regfile
       default:
         read_value = '0;
     endcase
+    if (region_access)
+      read_value = {region_coarse_q[region_index], 3'd0, region_size_q[region_index], region_base_q[region_index]};
   end
 
   always_ff @(posedge clk) begin
@@ -159,6 +175,23 @@ module indri_regfile
     end
   end
 
+  // region table
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      region_base_q <= '0;
+      region_size_q <= '0;
+      region_coarse_q <= '0;
+    end else if (access && access_write && region_access) begin
+      region_base_q[region_index] <= access_wdata[TAG_W-1:0];
+      region_size_q[region_index] <= access_wdata[TAG_W +: REGION_SIZE_W];
+      region_coarse_q[region_index] <= access_wdata[31];
+    end
+  end
+
+  assign region_base = region_base_q;
+  assign region_size = region_size_q;
+  assign region_coarse = region_coarse_q;
+
   // counters
   indri_event_counter u_requests (
     .clk       (clk),
diff --git a/rtl/top/indri_switch.sv b/rtl/top/indri_switch.sv
index b0ae511..7f712b5 100644
--- a/rtl/top/indri_switch.sv
+++ b/rtl/top/indri_switch.sv
@@ -2,7 +2,8 @@
 // engine (banks 0 and 2 west, banks 1 and 3 east) has one dispatch register
 // that drives a request bus shared by its two banks, with a valid for each.
 // Every cycle each side takes the oldest ingress entry whose bank holds a
-// request credit, so requests to one bank keep their order.
+// request credit, so requests to one bank keep their order. The entry's
+// coarse bit goes out on bus bit 57.
 module indri_switch
   import indri_pkg::*;
 (
@@ -13,7 +14,7 @@ module indri_switch
   input  logic [BANK_W-1:0]                               req_bank,
 
   input  logic [INGRESS_ENTRIES-1:0]                      entry_valid,
-  input  logic [INGRESS_ENTRIES-1:0][REQ_USED_W-1:0]      entry_data,
+  input  logic [INGRESS_ENTRIES-1:0][BREQ_W-1:0]          entry_data,
   input  logic [INGRESS_ENTRIES-1:0][INGRESS_ENTRIES-1:0] entry_ahead,
   output logic [INGRESS_ENTRIES-1:0]                      dequeue,
 
@@ -35,11 +36,11 @@ module indri_switch
   logic [BANKS-1:0]                    credit_ok;
   logic [SIDES-1:0][ENTRIES-1:0]       candidate;
   logic [SIDES-1:0][ENTRIES-1:0]       select;
-  logic [SIDES-1:0][REQ_USED_W-1:0]    dispatch_next;
+  logic [SIDES-1:0][BREQ_W-1:0]        dispatch_next;
   logic [BANKS-1:0]                    dispatched;
   logic [BANKS-1:0]                    waiting;
 
-  logic [SIDES-1:0][REQ_USED_W-1:0]    dispatch_q;
+  logic [SIDES-1:0][BREQ_W-1:0]        dispatch_q;
   logic [BANKS-1:0]                    bank_valid_q;
   logic [BANKS-1:0][CREDIT_W-1:0]      credit_q;
   logic [BANKS-1:0]                    clear_q;
@@ -60,14 +61,14 @@ module indri_switch
 
   // oldest entry per side among the banks with a credit
   for (genvar s = 0; s < SIDES; s++) begin : g_side
-    logic [ENTRIES:0][REQ_USED_W-1:0] gather;
+    logic [ENTRIES:0][BREQ_W-1:0] gather;
 
     assign candidate[s] = (bank_entries[s] & {ENTRIES{credit_ok[s]}}) | (bank_entries[s + SIDES] & {ENTRIES{credit_ok[s + SIDES]}});
     assign gather[0] = '0;
 
     for (genvar i = 0; i < ENTRIES; i++) begin : g_select
       assign select[s][i] = candidate[s][i] && (candidate[s] & entry_ahead[i]) == '0;
-      assign gather[i + 1] = gather[i] | ({REQ_USED_W{select[s][i]}} & entry_data[i]);
+      assign gather[i + 1] = gather[i] | ({BREQ_W{select[s][i]}} & entry_data[i]);
     end
 
     assign dispatch_next[s] = gather[ENTRIES];
@@ -116,9 +117,8 @@ module indri_switch
     end
   end
 
-  // The coarse bit is low in this revision.
-  assign west_data = {1'b0, dispatch_q[0]};
-  assign east_data = {1'b0, dispatch_q[1]};
+  assign west_data = dispatch_q[0];
+  assign east_data = dispatch_q[1];
   assign bank_valid = bank_valid_q;
   assign wake = wake_q | wake_link_q;
   assign all_clear = all_clear_q;
