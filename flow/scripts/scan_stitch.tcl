# Eight chains, each a vertical slice of the placed flops. A chain runs north
# along the west half of its slice and back south along the east half, so
# that both of its ends lie near the scan pins on the south edge. SDFH has
# only QN, so every stage inverts the shifted data.
#
# Within each half the flops are grouped by the clock net that reaches them (the
# gate of their register group), groups in order of their mean height. A hop
# between two gated branches is a hold path as long as the branches' skew; on
# run 5 grouping cut such hops from 6,018 to 422 and the hold TNS after the tree
# from -57.4 ns to -20.4 ns (runs/09_chain_order.rst).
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
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]

# flops of one half-slice, grouped by clock net, the groups by mean height
proc by_clock_net {entries decreasing} {
  set total {}
  set count {}
  foreach entry $entries {
    lassign $entry inst x y net
    dict incr count $net
    dict set total $net [expr {[dict exists $total $net] ? [dict get $total $net] + $y : $y}]
  }
  set keyed {}
  foreach entry $entries {
    set net [lindex $entry 3]
    lappend keyed [list [expr {double([dict get $total $net]) / [dict get $count $net]}] $net [lindex $entry 2] $entry]
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set keyed [lsort $direction -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort $direction -real -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  set half [expr {[llength $slice] / 2}]
  set north [by_clock_net [lrange $slice 0 [expr {$half - 1}]] 0]
  set south [by_clock_net [lrange $slice $half end] 1]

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
