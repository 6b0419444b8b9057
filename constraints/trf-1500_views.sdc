# The Liberty views are written from the functional constraints with every
# set_driving_cell skipped. OpenSTA's model writer counts the clock port's
# driver into every arc of the model, and the block's user adds its own
# driver on top.
rename set_driving_cell ::views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] trf-1500_func.sdc]
} finally {
  rename set_driving_cell {}
  rename ::views_set_driving_cell set_driving_cell
}
