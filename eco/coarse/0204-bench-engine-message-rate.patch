diff --git a/designs/indri_dir.json b/designs/indri_dir.json
index dd2f677..934f5d1 100644
--- a/designs/indri_dir.json
+++ b/designs/indri_dir.json
@@ -81,7 +81,7 @@
       "+revision=coarse +test=coarse_workload",
       "+revision=coarse +test=coarse_put,coarse_gets_new_cluster,coarse_region_toggle,coarse_owned_gets,coarse_same_set",
       "+revision=coarse +test=coarse_multicast,coarse_region_rewrite,coarse_every_way,coarse_handler_vector",
-      "+revision=coarse +test=coarse_reset,coarse_every_region"
+      "+revision=coarse +test=coarse_reset,coarse_every_region,coarse_message_rate"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/indri_tb.sv b/tb/indri_tb.sv
index 50fe1c7..51e037f 100644
--- a/tb/indri_tb.sv
+++ b/tb/indri_tb.sv
@@ -542,6 +542,7 @@ module indri_tb;
       "coarse_handler_vector": test_coarse_handler_vector();
       "coarse_region_rewrite": test_coarse_region_rewrite();
       "coarse_every_region": test_coarse_every_region();
+      "coarse_message_rate": test_coarse_message_rate();
       "coarse_reset": test_coarse_reset();
       "coarse_workload": test_coarse_workload();
       default: begin
diff --git a/tb/indri_tb_coarse.svh b/tb/indri_tb_coarse.svh
index 57ac808..f5cfec7 100644
--- a/tb/indri_tb_coarse.svh
+++ b/tb/indri_tb_coarse.svh
@@ -594,6 +594,79 @@
     check_registers("after coarse_multicast");
   endtask
 
+  // A write to a coarse entry, whose Invs must leave on consecutive cycles. The
+  // offsets of the Invs from the first are printed, so a gap shows where it fell.
+  task automatic expect_inv_rate(input line_t line, input int writer, input int expected[$], input string where);
+    int mark;
+    int span;
+    int count;
+    string offsets;
+    string late;
+    settle(where);
+    mark = cores.inv_log.size();
+    expect_operation(writer, GETM, line, GRANT_M, where);
+    expect_invs(mark, expected, line, where);
+    count = cores.inv_log.size() - mark;
+    if (count == 0) begin
+      fail($sformatf("%s: no Inv", where));
+      return;
+    end
+    span = int'(cores.inv_log[cores.inv_log.size() - 1].at - cores.inv_log[mark].at) + 1;
+    offsets = "";
+    late = "";
+    for (int i = mark; i < cores.inv_log.size(); i++) begin
+      offsets = {offsets, (i > mark) ? " " : "", $sformatf("%0d", cores.inv_log[i].at - cores.inv_log[mark].at)};
+      if (i > mark && cores.inv_log[i].at != cores.inv_log[i - 1].at + 1)
+        late = {late, (late.len() > 0) ? " " : "", $sformatf("%0d", cores.inv_log[i].dst)};
+    end
+    $display("%s: %0d Invs in %0d cycles, at offsets {%s}", where, count, span, offsets);
+    if (span != count)
+      fail($sformatf("%s: %0d Invs took %0d cycles, with a gap before the Invs to cores {%s}", where, count, span, late));
+  endtask
+
+  // Engine message rate. A multicast sends one Inv a cycle while the message link
+  // returns each credit in the cycle after its message.
+  task automatic test_coarse_message_rate();
+    line_t line;
+    int expected[$];
+    start_up();
+    coarse_only("coarse_message_rate");
+    cores.log_invs = 1;
+    links.stall_percent = 0;
+    write_region(0, make_region(23'h0, 23, 1));
+    u_ahb.expect_read(REG_REGION, 32'h8B80_0000, "REGION[0] of every tag");
+
+    // Clusters 0 and 31, and 7 Invs for core 0
+    line = make_line(1, 30, 23'h00123);
+    convert_line(line, '{0, 1, 124, 125, 126}, "conversion by core 126");
+    perform_quiet(3, GETS, line);
+    perform_quiet(127, GETS, line);
+    expect_coarse(line, 32'h8000_0001, "clusters 0 and 31");
+    expect_inv_rate(line, 0, '{1, 2, 3, 124, 125, 126, 127}, "GetM of core 0 to clusters 0 and 31");
+    expect_owner(line, 0, "GetM of core 0 to clusters 0 and 31");
+
+    // Every cluster, and 127 Invs for core 0
+    line = make_line(2, 31, 23'h00124);
+    convert_line(line, '{0, 4, 8, 12, 16}, "conversion of clusters 0 to 4");
+    for (int cluster = 5; cluster < CLUSTERS; cluster++) perform_quiet(4 * cluster, GETS, line);
+    expect_coarse(line, 32'hFFFF_FFFF, "every cluster");
+    cluster_cores(0, CLUSTERS - 1, 0, expected);
+    expect_inv_rate(line, 0, expected, "GetM of core 0 to every cluster");
+    expect_owner(line, 0, "GetM of core 0 to every cluster");
+
+    // Clusters 1, 2 and 30, and 11 Invs for core 4
+    line = make_line(3, 32, 23'h00125);
+    convert_line(line, '{4, 8, 120, 9, 121}, "conversion by core 121");
+    expect_coarse(line, 32'h4000_0006, "clusters 1, 2 and 30");
+    expected = '{5, 6, 7};
+    cluster_cores(2, 2, -1, expected);
+    cluster_cores(30, 30, -1, expected);
+    expect_inv_rate(line, 4, expected, "GetM of core 4 to clusters 1, 2 and 30");
+    expect_owner(line, 4, "GetM of core 4 to clusters 1, 2 and 30");
+    settle("end of coarse_message_rate");
+    check_registers("after coarse_message_rate");
+  endtask
+
   // Row D5: the table's fields and match, then the table rewritten under traffic
   task automatic test_coarse_region_rewrite();
     logic [31:0] written[REGIONS];
