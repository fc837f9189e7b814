diff --git a/flow/lib/clock_util.tcl b/flow/lib/clock_util.tcl
index 5a8e819..5858cd5 100644
--- a/flow/lib/clock_util.tcl
+++ b/flow/lib/clock_util.tcl
@@ -136,6 +136,77 @@ proc centre_tree_buffers {roots limit} {
     puts "clock: [llength $moves] tree buffers moved to the centre of their loads"
 }
 
+# Move each register or clock gate clock pin that lies more than limit um from its driver on a net that also drives
+# tree buffers to the nearest leaf net of its tree
+# The tree builder can hang a sink on an upper level's buffer. On the ECO's tree an output port's register hung on
+# a level-4 BUFx24 about 95 um away, and that wire broke the clock slew limit at TT. A leaf clocks it with the tree's
+# latency instead.
+proc hang_far_sinks {roots limit} {
+    set block [ord::get_db_block]
+    set dbu [$block getDefUnits]
+    set moved 0
+    foreach root $roots {
+        set leaves {}
+        set far {}
+        set queue [list [$block findNet $root]]
+        while {[llength $queue]} {
+            set queue [lassign $queue current]
+            set buffers 0
+            set sinks {}
+            foreach iterm [$current getITerms] {
+                if {![$iterm isInputSignal]} continue
+                set inst [$iterm getInst]
+                set master [[$inst getMaster] getName]
+                if {[regexp {^(BUF|INV)x} $master]} {
+                    set output [[$inst findITerm Y] getNet]
+                    if {$output ne "NULL"} { lappend queue $output }
+                    incr buffers
+                } elseif {[regexp {^(DFF|SDF|ICG)} $master]} {
+                    lappend sinks $iterm
+                }
+            }
+            set driver [$current getFirstOutput]
+            if {$driver eq "NULL" || ![llength $sinks]} continue
+            if {!$buffers} {
+                lappend leaves $current
+                continue
+            }
+            lassign [$driver getAvgXY] - x y
+            foreach iterm $sinks {
+                lassign [$iterm getAvgXY] - sink_x sink_y
+                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
+                if {$distance > $limit * $dbu} {
+                    lappend far [list $iterm $distance]
+                }
+            }
+        }
+
+        # Take the nearest leaf for each far sink
+        foreach item $far {
+            lassign $item iterm distance
+            lassign [$iterm getAvgXY] - x y
+            set best NULL
+            set best_distance $distance
+            foreach leaf $leaves {
+                lassign [[$leaf getFirstOutput] getAvgXY] - leaf_x leaf_y
+                set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
+                if {$leaf_distance < $best_distance} {
+                    set best $leaf
+                    set best_distance $leaf_distance
+                }
+            }
+            if {$best eq "NULL"} continue
+            set from [[$iterm getNet] getName]
+            $iterm connect $best
+            incr moved
+            puts [format "clock: %s/%s moved from %s (%.1f um) to leaf %s (%.1f um)" [[$iterm getInst] getName] \
+                [[$iterm getMTerm] getName] $from [expr {$distance / double($dbu)}] [$best getName] \
+                [expr {$best_distance / double($dbu)}]]
+        }
+    }
+    puts "clock: $moved far sinks moved to a leaf"
+}
+
 # Repair hold with delay cells alone
 proc repair_hold {margin cells} {
     global kit
diff --git a/flow/lib/cts_repair.tcl b/flow/lib/cts_repair.tcl
index 1e763f1..f909b1b 100644
--- a/flow/lib/cts_repair.tcl
+++ b/flow/lib/cts_repair.tcl
@@ -19,6 +19,7 @@ swap_clock_flavour $clock(roots)
 
 # Bring the loads of tree buffers that drive far branches within reach
 centre_tree_buffers $clock(roots) $clock(branch_limit)
+hang_far_sinks $clock(roots) $clock(branch_limit)
 
 # Hang the memories on the nearest leaf of their own tree
 attach_clock_pins $detached
