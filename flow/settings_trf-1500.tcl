# TIMING REPAIR
# The 1.5 GHz grade swaps cells of the paths that still miss after each
# setup repair, from the clock tree on, to SLVT. The margin of 5 ps above
# zero covers the wires of the following stage.
set slvt_swap_margin 5

# CLOCK TREE
# Routed, the long branches of the read address and write-back valid gates
# come out slower than the builder's estimate and set the registers' spread
# (64.3 ps on the first layout at this period). Repeaters every 80 um on those
# branches brought trf's spread from 50.8 to 41.5 ps (record 021). trf kept
# the stock setting because the 22 ps of added latency moved its accumulate
# stages 103 ps apart; this grade's stages lie within 19 ps of each other.
set clock_buffer_distance 80
