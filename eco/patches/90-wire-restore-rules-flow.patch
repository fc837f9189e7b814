diff --git a/flow/lib/wire_restore.tcl b/flow/lib/wire_restore.tcl
index fbfd149..60ad0d4 100644
--- a/flow/lib/wire_restore.tcl
+++ b/flow/lib/wire_restore.tcl
@@ -45,24 +45,49 @@ proc net_pins {net} {
     return [lsort $pins]
 }
 
+# Non-default rule names of a block by layer rule id
+proc rule_names {block} {
+    set names [dict create]
+    foreach ndr [$block getNonDefaultRules] {
+        foreach layer [[[$block getDataBase] getTech] getLayers] {
+            set layer_rule [$ndr getLayerRule $layer]
+            if {$layer_rule ne "NULL"} { dict set names [$layer_rule getId] [$ndr getName] }
+        }
+    }
+    return $names
+}
+
 # A wire decoded into a list of operations, each with its layer, rule, points, vias and pins named
+# The decoder's getRule crashes (signal 11) on the M3 and M4 rules of CTS_NDR_0 in the ECO's routed block, so a
+# path's rule is read from the wire's data instead. The decoder returns each rule operation of the data, in order,
+# as operation 11 after its path, and a block rule (flag 0x80) holds the layer rule's id.
 proc decode_wire {wire} {
     set ops {}
     if {$wire eq "NULL"} { return $ops }
+    set names [rule_names [[$wire getNet] getBlock]]
     set decoder [odb::new_dbWireDecoder]
     $decoder begin $wire
+    set rules {}
+    for {set index 0} {$index < [$wire length]} {incr index} {
+        set code [$wire getOpcode $index]
+        if {($code & 0x1f) != 3} continue
+        if {!($code & 0x80)} { error "restore: net [[$wire getNet] getName] has a technology rule" }
+        set id [$wire getData $index]
+        if {![dict exists $names $id]} { error "restore: net [[$wire getNet] getName] names layer rule $id" }
+        lappend rules [dict get $names $id]
+    }
+    set open -1
     while {1} {
         set op [$decoder next]
         switch $op {
             0 - 3 {
-                set rule [$decoder getRule]
-                lappend ops [list $op [[$decoder getLayer] getName] [$decoder getWireType] \
-                    [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]]
+                lappend ops [list $op [[$decoder getLayer] getName] [$decoder getWireType] ""]
+                set open [expr {[llength $ops] - 1}]
             }
             1 - 2 {
-                set rule [$decoder getRule]
                 lappend ops [list $op [$decoder getJunctionValue] [[$decoder getLayer] getName] \
-                    [$decoder getWireType] [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]]
+                    [$decoder getWireType] ""]
+                set open [expr {[llength $ops] - 1}]
             }
             4 { lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint]] }
             5 { lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
@@ -80,12 +105,18 @@ proc decode_wire {wire} {
                 lappend ops [list $op "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
             }
             10 { lappend ops [list $op [[$decoder getBTerm] getName]] }
-            11 { }
+            11 {
+                if {$open < 0 || ![llength $rules]} { error "restore: net [[$wire getNet] getName] has a rule without its path" }
+                set rules [lassign $rules rule]
+                lset ops $open end $rule
+                set open -1
+            }
             12 { break }
             default { error "restore: wire opcode $op of net [[$wire getNet] getName] not handled" }
         }
     }
     odb::delete_dbWireDecoder $decoder
+    if {[llength $rules]} { error "restore: net [[$wire getNet] getName] has [llength $rules] rules that the decoder passed over" }
     return $ops
 }
 
