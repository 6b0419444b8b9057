# FLOORPLAN
# trf's width in at most 90% of its area: 254 rows of 0.27 um give 68.58 um
# and 20,960.8 um2 (at most 21,018.5 allowed). Bands, slices and the x halo
# follow trf's rule on the shorter core.
set die_size {305.64 68.58}     ;# 5660 sites by 254 rows

# The SRAMs' top and bottom edges carry no pins, so their halo only has to
# keep the rows clear of the SRAM grid's own 0.3 um halo. Taking it from
# 1.2 to 0.35 um gives back about 270 um2 of rows over the 16 SRAMs.
set sram_margin_y 0.3
set sram_halo_y 0.35

# PINS
# The north and south pins keep trf's x positions, which the shorter die
# leaves as they are. The west edge keeps trf's order, spread over its
# shorter length.
set west_pin_reference views/trf.lef

# CLOCK TREE
# The store port's eight slice gates take their enable from cache_st_ready.
# On this die their gating check was the worst path from the tree on, and
# global route left it at -49.6 ps with RVT gates, where trf closes it.
set slvt_port_gates 1

# SPARE CELLS
# trf's dense boxes with the north band's box moved down to this die's
# north band.
set spare_dense_boxes {
  {0.0 0.0 40.0 68.58 3 3}
  {40.0 57.37 120.0 68.58 4 1}
  {19.0 0.27 305.64 10.0 12 1}
}

# ACCUMULATE STAGES
# Routed, the adder's round stage (r4) comes out 46 ps faster than on trf's
# layout, with a worst slack of +117.6 ps against +9.2 ps for the add stage
# (r2), 108.4 ps apart. The ECO stage swaps the slower stages' paths
# to SLVT until every stage lies within 70 ps of the fastest, 10 ps under
# the limit of 80 for the extraction.
set stage_spread_target 70
