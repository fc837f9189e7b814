# Failing case of the floorplan check: take the scan input of one flop of chain 3 off its chain.
# The check must then find chain 3 broken and a scan flop off every chain.
set case_block [ord::get_db_block]
set case_net [[$case_block findBTerm "scan_in\[3\]"] getNet]
set case_flop ""
for {set case_step 0} {$case_step < 40 && $case_flop eq ""} {incr case_step} {
    foreach case_iterm [$case_net getITerms] {
        if {[[$case_iterm getMTerm] getName] eq "SI"} { set case_flop [$case_iterm getInst] }
    }
    if {$case_flop eq ""} {
        # step through the hold buffer that stitching puts on the scan input
        foreach case_iterm [$case_net getITerms] {
            if {[$case_iterm isInputSignal]} {
                foreach case_out [[$case_iterm getInst] getITerms] {
                    if {[$case_out isOutputSignal] && [$case_out getNet] ne "NULL"} { set case_net [$case_out getNet] }
                }
                break
            }
        }
    }
}
# the tenth flop along the chain
for {set case_step 0} {$case_step < 9} {incr case_step} {
    set case_next [[$case_flop findITerm QN] getNet]
    foreach case_iterm [$case_next getITerms] {
        if {[[$case_iterm getMTerm] getName] eq "SI"} { set case_flop [$case_iterm getInst]; break }
    }
}
puts "case: [$case_flop getName]/SI taken off its chain"
[$case_flop findITerm SI] disconnect
