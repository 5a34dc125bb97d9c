# Eight chains, each a vertical slice of the placed flops. A chain runs north
# along the west half of its slice and back south along the east half, so
# that both of its ends lie near the scan pins on the south edge. SDFH has
# only QN, so every stage inverts the shifted data.
#
# Within each half the flops are grouped by the clock net that reaches them (the
# gate of their register group), groups in order of their mean height. A hop
# between two gated branches is a hold path as long as the branches' skew; on
# run 5 grouping cut such hops from 6,018 to 422 and the hold TNS after the tree
# from -57.4 ns to -20.4 ns (runs/09_chain_order.rst). Once the tree is built,
# scan_order.tcl groups each half again by clock leaf.
#
# Within each half the flops of core_clk come before those of cfg_clk going
# north and after them going south, so that a chain changes clock at most
# twice, at its turn. Where it does, a lockup latch (DLLx1, open while the
# launching flop's clock is low) holds the shifted bit for half a cycle, so that
# the skew between the two clock ports can't break the shift.

# spare cells first, so that the chains take the spare flops
source $::env(FLOW_SCRIPTS)/spares.tcl

set block [ord::get_db_block]
set chains 8

# The clock port behind a clock net, through the clock gates and any buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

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
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [$clock_net getName] [expr {[clock_port $clock_net] eq "cfg_clk"}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $chains}]

# flops of one half-slice, grouped by clock net, the groups by mean height, and
# the clock ports in the order core_clk, cfg_clk (going north) or the reverse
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
    lappend keyed [list [expr {double([dict get $total $net]) / [dict get $count $net]}] $net [lindex $entry 2] $entry \
      [lindex $entry 4]]
  }
  set direction [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set keyed [lsort $direction -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort $direction -real -index 0 $keyed]
  set keyed [lsort $direction -integer -index 4 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [lrange $flops [expr {int(round($chain * $per_chain))}] [expr {int(round(($chain + 1) * $per_chain)) - 1}]]
  set half [expr {[llength $slice] / 2}]
  set north [by_clock_net [lrange $slice 0 [expr {$half - 1}]] 0]
  set south [by_clock_net [lrange $slice $half end] 1]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_entry ""
  foreach entry [concat $north $south] {
    set inst [lindex $entry 0]
    if {$previous_entry ne "" && [lindex $entry 4] != [lindex $previous_entry 4]} {
      # lockup latch on the launching flop's clock net, placed beside it
      lassign $previous_entry launch x y clock_net
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [$block findNet $clock_net]
      set previous [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_entry $entry
  }

  # The RTL ties scan_out low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  remove_unread $tied
}
# The scan ports carry no function in the RTL (the inputs are unread, the
# outputs tied low), so the flow's port buffering, which runs before global
# placement, left them bare. Each now gets a buffer of its own beside its pin:
# scan_in drives only its buffer, and scan_out is driven only by its buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc beside_pin {inst bterm core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_${chain}_buffer]
  beside_pin $buffer $port $core
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered

  set port [$block findBTerm "scan_out\[$chain\]"]
  set last [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_${chain}_buffer]
  beside_pin $buffer $port $core
  set port_net [odb::dbNet_create $block scan_out_${chain}_port]
  $port connect $port_net
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $port_net
}

global_connect
utl::info FLW 920 "Stitched [llength $flops] scan flops into $chains chains with $lockups lockup latches."
