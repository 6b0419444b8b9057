# TIMING REPAIR
# The 1.5 GHz grade swaps cells of the paths that still miss after each
# setup repair, from the clock tree on, to SLVT. The margin of 5 ps above
# zero covers the wires of the following stage.
set slvt_swap_margin 5
