diff --git a/flow/lib/clock_util.tcl b/flow/lib/clock_util.tcl
index 1df3d57..5a8e819 100644
--- a/flow/lib/clock_util.tcl
+++ b/flow/lib/clock_util.tcl
@@ -80,6 +80,62 @@ proc swap_clock_flavour {roots} {
     puts "clock: $swapped buffers swapped to LVT"
 }
 
+# Move each buffer of the named trees that drives loads more than limit um away to the centre of its loads' box,
+# where that brings every load within the limit
+# The tree builder puts a level's buffers at the centres of the regions that it splits the die into. Where a
+# region's sinks lie to one side, as port registers along an edge do, a buffer can drive loads 75 um away, and
+# the long wire clocks them late, by more at the fast corner than at the slow one. Only the builder's level and
+# leaf buffers (clkbuf_*) move: the repeaters of its root wire repair (wire*) would shift the whole tree. A branch
+# that a move can't bring within the limit is left as it is.
+proc centre_tree_buffers {roots limit} {
+    set block [ord::get_db_block]
+    set dbu [$block getDefUnits]
+    set moves {}
+    foreach root $roots {
+        set queue [list [$block findNet $root]]
+        while {[llength $queue]} {
+            set queue [lassign $queue current]
+            foreach iterm [$current getITerms] {
+                if {![$iterm isInputSignal]} continue
+                set inst [$iterm getInst]
+                if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
+                set output [[$inst findITerm Y] getNet]
+                if {$output eq "NULL"} continue
+                lappend queue $output
+                if {![string match clkbuf_* [$inst getName]]} continue
+                lassign [[$inst findITerm Y] getAvgXY] - x y
+                set far 0
+                set xs {}
+                set ys {}
+                foreach load [$output getITerms] {
+                    if {![$load isInputSignal]} continue
+                    lassign [$load getAvgXY] - load_x load_y
+                    lappend xs $load_x
+                    lappend ys $load_y
+                    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
+                }
+                if {![llength $xs] || $far <= $limit * $dbu} continue
+                set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
+                set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
+                set nearer 0
+                foreach load_x $xs load_y $ys {
+                    set nearer [expr {max($nearer, abs($load_x - $centre_x) + abs($load_y - $centre_y))}]
+                }
+                if {$nearer > $limit * $dbu} continue
+                lappend moves [list $inst [expr {$centre_x - $x}] [expr {$centre_y - $y}] $far $nearer]
+            }
+        }
+    }
+    foreach move $moves {
+        lassign $move inst dx dy far nearer
+        lassign [$inst getLocation] inst_x inst_y
+        $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
+        puts [format "clock: %s moved %.1f um, farthest load %.1f um away, was %.1f" [$inst getName] \
+            [expr {(abs($dx) + abs($dy)) / double($dbu)}] [expr {$nearer / double($dbu)}] [expr {$far / double($dbu)}]]
+    }
+    puts "clock: [llength $moves] tree buffers moved to the centre of their loads"
+}
+
 # Repair hold with delay cells alone
 proc repair_hold {margin cells} {
     global kit
diff --git a/flow/lib/cts_repair.tcl b/flow/lib/cts_repair.tcl
index d6efed5..1e763f1 100644
--- a/flow/lib/cts_repair.tcl
+++ b/flow/lib/cts_repair.tcl
@@ -17,6 +17,9 @@ foreach inst [[ord::get_db_block] getInsts] {
 # The tree builder's long-wire repair buffers the roots with cells of any flavour.
 swap_clock_flavour $clock(roots)
 
+# Bring the loads of tree buffers that drive far branches within reach
+centre_tree_buffers $clock(roots) $clock(branch_limit)
+
 # Hang the memories on the nearest leaf of their own tree
 attach_clock_pins $detached
 set_propagated_clock [all_clocks]
diff --git a/flow/transport_switch/clock.tcl b/flow/transport_switch/clock.tcl
index a4e3daa..c870add 100644
--- a/flow/transport_switch/clock.tcl
+++ b/flow/transport_switch/clock.tcl
@@ -6,6 +6,13 @@ set clock(root_buffer) BUFx12f_ASAP7_75t_L
 set clock(sink_cluster_diameter) 50
 set clock(sink_cluster_size) 24
 
+# Farthest load of a tree buffer, in um (Manhattan)
+# On the ECO's tree two level-6 buffers drove leaves of port 4, at the die's right edge, 75 and 77 um away; the
+# wire clocked port 4's rx registers up to 110 ps after the tree's mean at SS, and 155 ps after the input budget's
+# reference register on the hold check at FF, so that hold repair put two delay cells on each DisplayPort input,
+# which then missed setup at global route.
+set clock(branch_limit) 65
+
 # Clock the packet buffers and path tables from the register tree
 # The tree builder would put them on a macro tree of their own, early against their flops.
 set clock(detach_macros) {fakeram7_64x256 fakeram7_64x28}
