# Eight chains, each a vertical slice of the placed flops. A chain runs north
# along the west half of its slice and back south along the east half, so
# that both of its ends lie near the scan pins on the south edge. SDFH has
# only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set chains 8

# Removes the cells that drove a net nobody reads any more, back to the tie.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  set half [expr {[llength $slice] / 2}]
  set north [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $slice $half end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [concat $north $south] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  remove_unread $tied
}
utl::info FLW 920 "Stitched [llength $flops] scan flops into $chains chains."
