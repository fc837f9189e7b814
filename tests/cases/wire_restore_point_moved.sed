# Copy of flow/lib/wire_restore.tcl that writes each restored wire with its last coordinate moved by 18 units,
# so that the check of the copy against the original must stop the stage
s/^    encode_wire \$net \$ops$/    encode_wire $net [lreplace $ops end end [lreplace [lindex $ops end] end end [expr {[lindex $ops end end] + 18}]]]/
