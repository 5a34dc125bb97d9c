# Hand-off LEF with the router's notch left free
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# notch, from the floorplan's placement blockage at the northeast corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $notch]} {
  utl::error FLW 1010 "no placement blockage at the northeast corner of the die"
}
lassign $notch notch_x notch_y

proc in_notch {box} {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

# nothing of the block in the notch
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} { lappend intruders "instance [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_notch $wire]} { lappend intruders "[$net getName] on [[$wire getTechLayer] getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
if {[llength $intruders]} {
  utl::error FLW 1011 "[llength $intruders] shapes in the notch, among them [lrange $intruders 0 4]"
}

# Signal routes are kept out by the floorplan's obstructions, which must therefore cover the notch on every
# routing layer.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    utl::error FLW 1012 "the notch is not obstructed on [$layer getName], so routes may lie in it"
  }
}

# obstructions as the L
# The abstract writer covers the whole bounding square with obstructions on every layer it uses, notch included,
# while the top places the torus router in the notch. Each such rectangle is therefore written again as the two
# that cover the L, which is right only because nothing of the block lies in the notch (checked above).
proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}
set whole [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set south_arm "RECT [lindex $whole 0] [lindex $whole 1] [lindex $whole 2] [microns $notch_y] ;"
set west_arm "RECT [lindex $whole 0] [microns $notch_y] [microns $notch_x] [lindex $whole 3] ;"

set input [open $::env(VIEWS_LEF_IN)]
set lines [split [read $input] "\n"]
close $input
set written {}
set in_obstruction 0
set rewritten 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] { lappend box [format %.3f $value] }
    if {$box ne $whole} {
      utl::error FLW 1013 "obstruction $box is not the whole die $whole, so the L can't be written from it"
    }
    lappend written "$indent$south_arm" "$indent$west_arm"
    incr rewritten
    continue
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  lappend written $line
}
if {!$rewritten} {
  utl::error FLW 1014 "no obstruction found in $::env(VIEWS_LEF_IN)"
}
set output [open $::env(VIEWS_LEF_OUT) w]
puts -nonewline $output [join $written "\n"]
close $output
utl::info FLW 1015 "notch from ([microns $notch_x], [microns $notch_y]) left free: $rewritten obstruction layers written as the L"
