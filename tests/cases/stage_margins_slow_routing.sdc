# Routed block a third slower than every estimate

set_timing_derate -late 1.30 -cell_delay
set_timing_derate -late 1.30 -net_delay
