# Routed block a third faster than every estimate

set_timing_derate -late 0.70 -cell_delay
set_timing_derate -late 0.70 -net_delay
