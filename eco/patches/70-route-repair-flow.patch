diff --git a/flow/lib/global_route.tcl b/flow/lib/global_route.tcl
index 64c087e..2845f1e 100644
--- a/flow/lib/global_route.tcl
+++ b/flow/lib/global_route.tcl
@@ -25,7 +25,7 @@ global_route -end_incremental -congestion_report_file $build/reports/7_congestio
 
 # Repair setup to the route margin, then hold with delay cells
 estimate_parasitics -global_routing
-repair_timing -setup -setup_margin $margin(grt) -repair_tns $place(repair_tns) -skip_last_gasp
+repair_timing -setup -setup_margin $margin(grt) -repair_tns $route(repair_tns) -skip_last_gasp
 repair_hold $eco(hold_margin) $eco(hold_cells)
 global_route -start_incremental
 detailed_placement -max_displacement $place(max_displacement)
diff --git a/flow/transport_switch/setup.tcl b/flow/transport_switch/setup.tcl
index 27ed72e..15d2b61 100644
--- a/flow/transport_switch/setup.tcl
+++ b/flow/transport_switch/setup.tcl
@@ -86,5 +86,10 @@ set route(adjustments) {M2 0.5 M3 0.45 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
 set route(congestion_iterations) 50
 set route(end_iteration) 64
 
+# Repair every violating endpoint at global route
+# A share of 20%, as at placement and after the tree, left 228 endpoints of the ECO's RTL failing
+# after the stage's setup repair.
+set route(repair_tns) 100
+
 # Test ports freed in the shift-mode ECO, so that gated registers are timed
 set test(free_ports) {scan_en test_mode}
