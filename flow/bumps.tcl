# CORE BUMPS
# Each rail has a bump every 50 um along x and y. Along a bump row the
# columns alternate VDD and VSS at half that pitch, and the array is centred
# on the core. The M9 straps are offset so that every bump lands on a strap
# of its own net.
set bump_pitch 50.0
set bump_pad 16.0
set bump_points_step 2.0

set core_box [[ord::get_db_block] getCoreArea]
set core_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {double([$core_box xMin]) / $core_dbu}]
set core_y [expr {double([$core_box yMin]) / $core_dbu}]
set core_width [expr {double([$core_box dx]) / $core_dbu}]
set core_height [expr {double([$core_box dy]) / $core_dbu}]

set column_step [expr {$bump_pitch / 2}]
set column_count [expr {int($core_width / $column_step)}]
set first_column [expr {($core_width - ($column_count - 1) * $column_step) / 2}]
set bump_row_count [expr {int($core_height / $bump_pitch) + 1}]
set first_row [expr {($core_height - ($bump_row_count - 1) * $bump_pitch) / 2}]

set bumps {}
for {set column 0} {$column < $column_count} {incr column} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  for {set row 0} {$row < $bump_row_count} {incr row} {
    lappend bumps [list $net [expr {$core_x + $first_column + $column * $column_step}] \
      [expr {$core_y + $first_row + $row * $bump_pitch}]]
  }
}
