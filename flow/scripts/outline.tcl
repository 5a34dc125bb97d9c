# The notch is the northeast quarter of the die, with its inside corner
# snapped to the placement grid so that rows end exactly on its edges.
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set x [expr {[$core xMin] + round(double($half_x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($half_y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y [$die xMax] [$die yMax]]
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ram_master {} {
  return [[ord::get_db] findMaster fakeram7_128x64]
}

# The brick channel runs north from the south edge between the two columns of
# brick macros, the west column being flush with the core's west edge.
proc brick_channel {} {
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr {[$core xMin] + [[ram_master] getWidth]}]
  return [list $x1 [expr {$x1 + [micron $::env(BRICK_CHANNEL)]}]]
}

# The two exchange macros sit side by side under the notch, the eastern one
# flush with the core's east edge, both with their pins to the west.
proc exchange_macro_x {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[ram_master] getWidth]
  set east [expr {[$core xMax] - $width}]
  set west [expr {$east - [micron $::env(EXCHANGE_GAP)] - $width}]
  return [list $west $east]
}
