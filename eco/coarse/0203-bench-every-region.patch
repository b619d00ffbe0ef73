diff --git a/designs/indri_dir.json b/designs/indri_dir.json
index d19c264..dd2f677 100644
--- a/designs/indri_dir.json
+++ b/designs/indri_dir.json
@@ -81,7 +81,7 @@
       "+revision=coarse +test=coarse_workload",
       "+revision=coarse +test=coarse_put,coarse_gets_new_cluster,coarse_region_toggle,coarse_owned_gets,coarse_same_set",
       "+revision=coarse +test=coarse_multicast,coarse_region_rewrite,coarse_every_way,coarse_handler_vector",
-      "+revision=coarse +test=coarse_reset"
+      "+revision=coarse +test=coarse_reset,coarse_every_region"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/indri_tb.sv b/tb/indri_tb.sv
index f853349..50fe1c7 100644
--- a/tb/indri_tb.sv
+++ b/tb/indri_tb.sv
@@ -541,6 +541,7 @@ module indri_tb;
       "coarse_every_way": test_coarse_every_way();
       "coarse_handler_vector": test_coarse_handler_vector();
       "coarse_region_rewrite": test_coarse_region_rewrite();
+      "coarse_every_region": test_coarse_every_region();
       "coarse_reset": test_coarse_reset();
       "coarse_workload": test_coarse_workload();
       default: begin
diff --git a/tb/indri_tb_coarse.svh b/tb/indri_tb_coarse.svh
index da83762..57ac808 100644
--- a/tb/indri_tb_coarse.svh
+++ b/tb/indri_tb_coarse.svh
@@ -679,6 +679,29 @@
     check_registers("after coarse_region_rewrite");
   endtask
 
+  // Every region register in use at once. A tag inside region n converts, and a tag
+  // between region n and region n + 1, outside all of them, traps, so each of the 16
+  // comparators is seen matching and not matching on its own.
+  task automatic test_coarse_every_region();
+    line_t line;
+    int mark;
+    start_up();
+    coarse_only("coarse_every_region");
+    for (int i = 0; i < REGIONS; i++) write_region(i, make_region(23'h40000 + 23'(i << 8), 4, 1));
+    for (int i = 0; i < REGIONS; i++) begin
+      line = make_line(i % 4, 60 + i, 23'h40000 + 23'(i << 8) + 23'(i % 16));
+      convert_line(line, '{4, 8, 12, 16, 20}, $sformatf("conversion in region %0d", i));
+      line = make_line(i % 4, 80 + i, 23'h40000 + 23'(i << 8) + 23'h80);
+      share(line, '{4, 8, 12, 16});
+      mark = handler.seen_records.size();
+      expect_operation(20, GETS, line, GRANT_S, $sformatf("fifth GetS beside region %0d", i));
+      wait_quiet(4000, "fifth GetS beside a region");
+      expect_records(mark, 1, $sformatf("fifth GetS beside region %0d", i));
+    end
+    settle("end of coarse_every_region");
+    check_registers("after coarse_every_region");
+  endtask
+
   // Each reset in mid-traffic, with the table's reset values
   task automatic test_coarse_reset();
     logic [31:0] table_words[REGIONS];
