# Writes the die, the rows, the macros and the standard cells of a database as boxes in microns, for layout_png.py.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(LAYOUT_BOXES) w]

proc emit {out kind box scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

emit $out die [$block getDieArea] $scale
foreach row [$block getRows] { emit $out row [$row getBBox] $scale }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit $out macro [$inst getBBox] $scale
  } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_SPACER"} {
    emit $out cell [$inst getBBox] $scale
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  emit $out pin [$bterm getBBox] $scale
}
close $out
