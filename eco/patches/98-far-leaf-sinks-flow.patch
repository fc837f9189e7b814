diff --git a/flow/lib/clock_util.tcl b/flow/lib/clock_util.tcl
index 5858cd5..2c0f899 100644
--- a/flow/lib/clock_util.tcl
+++ b/flow/lib/clock_util.tcl
@@ -137,11 +137,12 @@ proc centre_tree_buffers {roots limit} {
 }
 
 # Move each register or clock gate clock pin that lies more than limit um from its driver on a net that also drives
-# tree buffers to the nearest leaf net of its tree
+# tree buffers, or more than leaf_limit um from its driver on a leaf net, to the nearest leaf net of its tree
 # The tree builder can hang a sink on an upper level's buffer. On the ECO's tree an output port's register hung on
 # a level-4 BUFx24 about 95 um away, and that wire broke the clock slew limit at TT. A leaf clocks it with the tree's
-# latency instead.
-proc hang_far_sinks {roots limit} {
+# latency instead. A leaf's cluster can also take a clock gate far from its buffer while another leaf's buffer
+# stands beside the gate.
+proc hang_far_sinks {roots limit leaf_limit} {
     set block [ord::get_db_block]
     set dbu [$block getDefUnits]
     set moved 0
@@ -158,24 +159,28 @@ proc hang_far_sinks {roots limit} {
                 set inst [$iterm getInst]
                 set master [[$inst getMaster] getName]
                 if {[regexp {^(BUF|INV)x} $master]} {
+                    # Count no dummy load, whose output is open, so that a leaf with one stays a leaf
                     set output [[$inst findITerm Y] getNet]
-                    if {$output ne "NULL"} { lappend queue $output }
-                    incr buffers
+                    if {$output ne "NULL"} {
+                        lappend queue $output
+                        incr buffers
+                    }
                 } elseif {[regexp {^(DFF|SDF|ICG)} $master]} {
                     lappend sinks $iterm
                 }
             }
             set driver [$current getFirstOutput]
             if {$driver eq "NULL" || ![llength $sinks]} continue
+            set reach $limit
             if {!$buffers} {
                 lappend leaves $current
-                continue
+                set reach $leaf_limit
             }
             lassign [$driver getAvgXY] - x y
             foreach iterm $sinks {
                 lassign [$iterm getAvgXY] - sink_x sink_y
                 set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
-                if {$distance > $limit * $dbu} {
+                if {$distance > $reach * $dbu} {
                     lappend far [list $iterm $distance]
                 }
             }
diff --git a/flow/lib/cts_repair.tcl b/flow/lib/cts_repair.tcl
index f909b1b..3da1f2c 100644
--- a/flow/lib/cts_repair.tcl
+++ b/flow/lib/cts_repair.tcl
@@ -19,7 +19,7 @@ swap_clock_flavour $clock(roots)
 
 # Bring the loads of tree buffers that drive far branches within reach
 centre_tree_buffers $clock(roots) $clock(branch_limit)
-hang_far_sinks $clock(roots) $clock(branch_limit)
+hang_far_sinks $clock(roots) $clock(branch_limit) $clock(leaf_limit)
 
 # Hang the memories on the nearest leaf of their own tree
 attach_clock_pins $detached
diff --git a/flow/transport_switch/clock.tcl b/flow/transport_switch/clock.tcl
index c870add..bc5df70 100644
--- a/flow/transport_switch/clock.tcl
+++ b/flow/transport_switch/clock.tcl
@@ -13,6 +13,12 @@ set clock(sink_cluster_size) 24
 # which then missed setup at global route.
 set clock(branch_limit) 65
 
+# Farthest sink of a leaf buffer, in um (Manhattan)
+# On the ECO's tree two clock gates hung 62 um from their leaf buffers with another leaf's buffer 1 to 2 um away, and
+# the placement estimate gave them 59.6 ps of clock slew at TT against the 60 ps limit. Every other sink of a leaf
+# lay within 40 um.
+set clock(leaf_limit) 45
+
 # Clock the packet buffers and path tables from the register tree
 # The tree builder would put them on a macro tree of their own, early against their flops.
 set clock(detach_macros) {fakeram7_64x256 fakeram7_64x28}
