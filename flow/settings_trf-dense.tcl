# FLOORPLAN
# trf's width in at most 90% of its area: 254 rows of 0.27 um give 68.58 um
# and 20,960.8 um2 (at most 21,018.5 allowed). Bands, slices and halos
# follow trf's rule on the shorter core.
set die_size {305.64 68.58}     ;# 5660 sites by 254 rows

# SPARE CELLS
# trf's dense boxes with the north band's box moved down to this die's
# north band.
set spare_dense_boxes {
  {0.0 0.0 40.0 68.58 3 3}
  {40.0 57.37 120.0 68.58 4 1}
  {19.0 0.27 305.64 10.0 12 1}
}
