# Threshold-voltage ECO on the final database
#
# Each listed cell is swapped to another threshold flavour of the same cell.
# The flavours share their outline and pin shapes, so the routing stands and
# only the GDS is written again. The list (ECO_VT_LIST) holds one swap a line:
#   instance  master_now  master_after  reason
# The script stops if an instance is missing, has another master than the list
# expects (the list was made on another layout), or if the two masters differ
# in outline or pins.
read_db $::env(ECO_VT_IN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set list [open $::env(ECO_VT_LIST)]
set swaps 0
foreach line [split [read $list] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(.+)$} $line - name now after reason]} {
    utl::error FLW 980 "ECO list: cannot read '$line'"
  }
  # odb keeps the brackets of bus bits escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { utl::error FLW 981 "ECO list: no instance $name in this layout" }
  set old [$inst getMaster]
  if {[$old getName] ne $now} {
    utl::error FLW 982 "ECO list: $name is [$old getName], not $now; the list was made on another layout"
  }
  set new [$db findMaster $after]
  if {$new eq "NULL"} { utl::error FLW 983 "ECO list: no master $after" }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
      || [pin_shapes $old] ne [pin_shapes $new]} {
    utl::error FLW 984 "ECO list: $now and $after differ in outline or pins"
  }
  $inst swapMaster $new
  incr swaps
  utl::info FLW 985 "$name: $now to $after ($reason)"
}
close $list
utl::info FLW 986 "$swaps cells swapped to another threshold flavour; wires untouched."
write_db $::env(ECO_VT_OUT_ODB)
write_def $::env(ECO_VT_OUT_DEF)
