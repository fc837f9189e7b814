diff --git a/flow/lib/clock_fix.tcl b/flow/lib/clock_fix.tcl
index c50cb67..1cbcabe 100644
--- a/flow/lib/clock_fix.tcl
+++ b/flow/lib/clock_fix.tcl
@@ -35,9 +35,11 @@ foreach inst [$block getInsts] {
     lappend dropped [list [$inst getName] CLK $::env(FIX_ROOT)]
 }
 puts "fix: [llength $dropped] clock pins on no net"
+# Save the block as it is when no pin is dropped
+# The script is not sourced from a proc, so it ends with exit rather than return.
 if {![llength $dropped]} {
     save_stage $::env(FIX_TO)
-    return
+    exit
 }
 
 global_route -start_incremental
