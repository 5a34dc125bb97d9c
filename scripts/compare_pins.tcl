# Die, core and every pin's shapes of two databases, for comparing a release's block with an earlier one's
#
# PINS_ODB          the database to judge (release 1.2's final database)
# PINS_REFERENCE    the earlier release's database (release 1.1's floorplan, whose pins its ECO kept)
# PINS_BAD_INPUT    1: move one pin of the judged copy by one track first, so the comparison must fail

proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# {name direction {layer xmin ymin xmax ymax}...} of every signal pin, by name
proc pins {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set found [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
  return $found
}

set db [ord::get_db]
read_db $::env(PINS_REFERENCE)
set reference_block [[$db getChip] getBlock]
set reference_outline [outline $reference_block]
set reference_pins [pins $reference_block]

set judged_db [odb::dbDatabase_create]
odb::read_db $judged_db $::env(PINS_ODB)
set block [[$judged_db getChip] getBlock]
if {[info exists ::env(PINS_BAD_INPUT)] && $::env(PINS_BAD_INPUT)} {
  set bterm [$block findBTerm exch_in_valid]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set pin [lindex [$bterm getBPins] 0]
  set moved [list [$box xMin] [expr {[$box yMin] + 144}] [$box xMax] [expr {[$box yMax] + 144}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$moved
}
set judged_outline [outline $block]
set judged_pins [pins $block]

set failed 0
if {$judged_outline ne $reference_outline} {
  puts "FAIL: compare_pins: die and core differ ($judged_outline against $reference_outline)"
  set failed 1
}
set differ {}
foreach name [lsort -unique [concat [dict keys $reference_pins] [dict keys $judged_pins]]] {
  if {![dict exists $reference_pins $name] || ![dict exists $judged_pins $name] ||
      [dict get $reference_pins $name] ne [dict get $judged_pins $name]} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  puts "FAIL: compare_pins: [llength $differ] pins differ in name, direction, layer or shape: [lrange $differ 0 9]"
  set failed 1
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
puts [format "compare_pins: die %.3f x %.3f um, %d signal pins, %d differ" \
  [expr {([lindex $judged_outline 2] - [lindex $judged_outline 0]) / $microns}] \
  [expr {([lindex $judged_outline 3] - [lindex $judged_outline 1]) / $microns}] [dict size $judged_pins] [llength $differ]]
if {$failed} { exit 1 }
puts "PASS: compare_pins: the same die, core and pins as $::env(PINS_REFERENCE)"
