diff --git a/designs/indri_bank.json b/designs/indri_bank.json
index f82169e..92d404f 100644
--- a/designs/indri_bank.json
+++ b/designs/indri_bank.json
@@ -65,18 +65,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=directed",
-      "+test=traps",
-      "+test=trap_queue",
-      "+test=writes",
-      "+test=full",
-      "+test=same_set",
-      "+test=parity",
-      "+test=idle",
-      "+test=reset_dir",
-      "+test=reset_fab,reset_both +seed=3",
-      "+test=random +seed=7"
+      "+revision=coarse +test=workload",
+      "+revision=coarse +test=directed",
+      "+revision=coarse +test=traps,trap_queue",
+      "+revision=coarse +test=writes,full",
+      "+revision=coarse +test=same_set,parity",
+      "+revision=coarse +test=idle,reset_dir",
+      "+revision=coarse +test=reset_fab,reset_both +seed=3",
+      "+revision=coarse +test=random +seed=7",
+      "+revision=coarse +test=coarse_workload",
+      "+revision=coarse +test=coarse_put,coarse_gets_new_cluster,coarse_region_toggle,coarse_owned_gets,coarse_same_set",
+      "+revision=coarse +test=coarse_multicast,coarse_region_rewrite,coarse_every_way,coarse_handler_vector",
+      "+revision=coarse +test=coarse_reset"
     ],
     "instance": "dut.u_bank0"
   },
diff --git a/designs/indri_dir.json b/designs/indri_dir.json
index be32e68..d19c264 100644
--- a/designs/indri_dir.json
+++ b/designs/indri_dir.json
@@ -70,18 +70,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=directed",
-      "+test=traps",
-      "+test=trap_queue",
-      "+test=writes",
-      "+test=full",
-      "+test=same_set",
-      "+test=parity",
-      "+test=idle",
-      "+test=reset_dir",
-      "+test=reset_fab,reset_both +seed=3",
-      "+test=random +seed=7"
+      "+revision=coarse +test=workload",
+      "+revision=coarse +test=directed",
+      "+revision=coarse +test=traps,trap_queue",
+      "+revision=coarse +test=writes,full",
+      "+revision=coarse +test=same_set,parity",
+      "+revision=coarse +test=idle,reset_dir",
+      "+revision=coarse +test=reset_fab,reset_both +seed=3",
+      "+revision=coarse +test=random +seed=7",
+      "+revision=coarse +test=coarse_workload",
+      "+revision=coarse +test=coarse_put,coarse_gets_new_cluster,coarse_region_toggle,coarse_owned_gets,coarse_same_set",
+      "+revision=coarse +test=coarse_multicast,coarse_region_rewrite,coarse_every_way,coarse_handler_vector",
+      "+revision=coarse +test=coarse_reset"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/designs/indri_engine.json b/designs/indri_engine.json
index ed08717..517e098 100644
--- a/designs/indri_engine.json
+++ b/designs/indri_engine.json
@@ -65,18 +65,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=directed",
-      "+test=traps",
-      "+test=trap_queue",
-      "+test=writes",
-      "+test=full",
-      "+test=same_set",
-      "+test=parity",
-      "+test=idle",
-      "+test=reset_dir",
-      "+test=reset_fab,reset_both +seed=3",
-      "+test=random +seed=7"
+      "+revision=coarse +test=workload",
+      "+revision=coarse +test=directed",
+      "+revision=coarse +test=traps,trap_queue",
+      "+revision=coarse +test=writes,full",
+      "+revision=coarse +test=same_set,parity",
+      "+revision=coarse +test=idle,reset_dir",
+      "+revision=coarse +test=reset_fab,reset_both +seed=3",
+      "+revision=coarse +test=random +seed=7",
+      "+revision=coarse +test=coarse_workload",
+      "+revision=coarse +test=coarse_put,coarse_gets_new_cluster,coarse_region_toggle,coarse_owned_gets,coarse_same_set",
+      "+revision=coarse +test=coarse_multicast,coarse_region_rewrite,coarse_every_way,coarse_handler_vector",
+      "+revision=coarse +test=coarse_reset"
     ],
     "instance": "dut.u_engine"
   },
