# Die, core and every pin's shapes of two databases, for comparing a release's block with an earlier one's, and
# the size and pins of a hand-off LEF against the earlier database's die and pins
#
# PINS_ODB          the database to judge (release 1.2's final database)
# PINS_LEF          or the hand-off LEF to judge (release 1.2's build/views/fft_engine.lef); one of the two is needed
# PINS_REFERENCE    the earlier release's database (release 1.1's floorplan, whose pins its ECO kept)
# PINS_BAD_INPUT    1: move one pin of the judged database by one track first, so the comparison must fail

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

set judge_odb [expr {[info exists ::env(PINS_ODB)] && $::env(PINS_ODB) ne ""}]
set judge_lef [expr {[info exists ::env(PINS_LEF)] && $::env(PINS_LEF) ne ""}]
if {!$judge_odb && !$judge_lef} {
  puts "FAIL: compare_pins: neither PINS_ODB nor PINS_LEF names a file to judge"
  exit 1
}

# a list of names whose entries differ between two dicts, or that only one holds
proc differing {reference judged} {
  set differ {}
  foreach name [lsort -unique [concat [dict keys $reference] [dict keys $judged]]] {
    if {![dict exists $reference $name] || ![dict exists $judged $name] ||
        [dict get $reference $name] ne [dict get $judged $name]} {
      lappend differ $name
    }
  }
  return $differ
}

set failed 0
set microns [expr {double([$reference_block getDbUnitsPerMicron])}]
if {$judge_odb} {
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

  if {$judged_outline ne $reference_outline} {
    puts "FAIL: compare_pins: die and core differ ($judged_outline against $reference_outline)"
    set failed 1
  }
  set differ [differing $reference_pins $judged_pins]
  if {[llength $differ]} {
    puts "FAIL: compare_pins: [llength $differ] pins differ in name, direction, layer or shape: [lrange $differ 0 9]"
    set failed 1
  }
  puts [format "compare_pins: die %.3f x %.3f um, %d signal pins, %d differ" \
    [expr {([lindex $judged_outline 2] - [lindex $judged_outline 0]) / $microns}] \
    [expr {([lindex $judged_outline 3] - [lindex $judged_outline 1]) / $microns}] [dict size $judged_pins] [llength $differ]]
}

# The LEF is read as a library into the reference's database, which gives it the same technology and units. Its
# macro's origin is the die's lower left corner (0 0), so pin shapes compare with the die's pins as they stand.
if {$judge_lef} {
  read_lef -library $::env(PINS_LEF)
  set master [$db findMaster fft_engine]
  if {$master eq "NULL" || $master eq ""} {
    puts "FAIL: compare_pins: $::env(PINS_LEF) holds no macro fft_engine"
    exit 1
  }
  set die [$reference_block getDieArea]
  set size [list [$master getWidth] [$master getHeight]]
  set reference_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
  if {$size ne $reference_size || [$die xMin] != 0 || [$die yMin] != 0} {
    puts "FAIL: compare_pins: LEF size $size differs from the die ([$die xMin] [$die yMin] [$die xMax] [$die yMax])"
    set failed 1
  }
  set lef_pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
  }
  set differ [differing $reference_pins $lef_pins]
  if {[llength $differ]} {
    puts "FAIL: compare_pins: [llength $differ] LEF pins differ in name, direction, layer or shape: [lrange $differ 0 9]"
    set failed 1
  }
  puts [format "compare_pins: LEF macro %.3f x %.3f um, %d signal pins, %d differ" \
    [expr {[lindex $size 0] / $microns}] [expr {[lindex $size 1] / $microns}] [dict size $lef_pins] [llength $differ]]
}
if {$failed} { exit 1 }
puts "PASS: compare_pins: [expr {$judge_odb ? "the same die, core and pins" : "the same size and pins"}] as $::env(PINS_REFERENCE)"
