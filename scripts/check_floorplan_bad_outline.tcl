# A copy of a database with the first lockup latch of the scan chains cut off from its chain, and either a die
# 10 um wider than the square (BAD_KIND outline) or a scan flop moved into the notch (BAD_KIND notch)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set kind [expr {[info exists ::env(BAD_KIND)] ? $::env(BAD_KIND) : "outline"}]

if {$kind eq "outline"} {
  # The Tcl binding of odb::Rect refuses coordinates, so init fills them in.
  set wider [expr {[$die xMax] + 10 * $units}]
  set outline [odb::Rect]
  $outline init [$die xMin] [$die yMin] $wider [$die yMax]
  $block setDieArea $outline
} else {
  set moved ""
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set moved $inst; break }
  }
  $moved setLocation [expr {[$die xMax] - 20 * $units}] [expr {[$die yMax] - 20 * $units}]
  puts "moved [$moved getName] into the notch"
}

set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
  puts "no lockup latch scan_lockup_0 in $::env(CHECK_ODB)"
  exit 1
}
[$latch findITerm D] disconnect

write_db $::env(BAD_ODB)
