diff --git a/flow/lib/place.tcl b/flow/lib/place.tcl
index 6411faa..a727e3b 100644
--- a/flow/lib/place.tcl
+++ b/flow/lib/place.tcl
@@ -3,6 +3,16 @@
 source flow/lib/common.tcl
 source flow/lib/report_paths.tcl
 load_stage 4_global_place $design(main_mode)
+
+# Give every constant pin a tie cell of its own beside it
+# Synthesis maps each constant to one tie cell for the whole block. On the ECO's layout the constant-0 net ran
+# from an output port to the reset synchronizers' D pins, and its slew there broke the limit. The ties go in
+# before the first parasitics estimate, which they would leave out of date.
+foreach tie [list $kit(tie_low) $kit(tie_high)] {
+    lassign $tie cell port
+    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
+    repair_tie_fanout $library/$cell/$port
+}
 estimate_parasitics -placement
 
 # Buffer the ports and repair slew, capacitance and fanout
