# Transport switch engineering changes

# Hold repair
# The memories' inputs need about 50 ps of hold at every corner, so repair to a margin that covers the
# 4 to 6 ps that flat timing at the chip top adds.
set eco(hold_margin) 10
set eco(hold_cells) $kit(hold)
set eco(setup_margin) 5

# Routes of the ECO before it stops
set eco(route_attempts) 3
