# A copy of the placed database with a die 10 um wider than the square, and
# with the first lockup latch of the scan chains cut off from its chain
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + 10 * [$block getDbUnitsPerMicron]}]

# The Tcl binding of odb::Rect refuses coordinates, so init fills them in.
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] $wider [$die yMax]
$block setDieArea $outline

set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  puts "no lockup latch scan_lockup_0 in $::env(CHECK_ODB)"
  exit 1
}
[$latch findITerm D] disconnect

write_db $::env(BAD_ODB)
