# Stage settings

# Print the setting groups that a stage reads, so that make hashes only those
source flow/$env(FLOW_BLOCK)/setup.tcl
foreach group $argv {
    foreach key [lsort [array names $group]] {
        puts [list $group $key [set ${group}($key)]]
    }
}
