# ECO round on the routed block in one mode, slow and fast corners loaded: threshold-voltage swaps within a
# footprint first, then hold buffers and sizing, routed again net by net

source $::env(FLOW_SCRIPTS)/eco_load.tcl

# Hold is mended to 8 ps in this session's view, so that the check's own FF session reads the block's +3.5 ps
# floor (doc/plan.rst, Release 1.2). With both corners loaded this session read hold up to 2.4 ps kinder than the
# check at FF (run 23e), and at a 5 ps margin three endpoints stayed at +2.62 ps through three rounds.
set hold_margin [eco_setting ECO_HOLD_MARGIN 8]
# Setup is mended to 2 ps above the check's floor, the flow's setup margin.
set setup_margin [eco_setting ECO_SETUP_MARGIN [expr {[eco_setting SETUP_SLACK_MARGIN 0] + 2}]]
set port_bound [eco_setting ECO_PORT_BOUND 40]
set slvt_cap [eco_setting ECO_SLVT_CAP 20]
set output_odb [eco_setting ECO_OUT_ODB]
set output_root [file rootname $output_odb]
set changes {}

proc report_state {label} {
  set setup_ends [llength [failing_ends setup $::setup_margin]]
  set hold_ends [llength [failing_ends hold $::hold_margin]]
  utl::info FLW 961 [format "%s (%s): setup %.2f ps, hold %.2f ps, %d setup and %d hold endpoints under margin" \
    $label $::eco_mode [worst_slack setup] [worst_slack hold] $setup_ends $hold_ends]
}
report_state before

# flavours
# The three flavours of a cell share outline and pins, so a swap needs no routing. Slowest first.
set flavours {R L SL}
set db [ord::get_db]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# the master one flavour slower (step -1) or faster (+1) with the same outline and pins, or ""
proc flavour_step {master step} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set other [$::db findMaster $base[lindex $::flavours $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return $other
}

proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr all
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {100.0 * $slvt / $all}]
}

# worst slack through an instance's outputs, in ps
proc through_slack {inst check} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        && ![string match CLK [[$iterm getMTerm] getName]]} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

proc swap {inst master reason} {
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] [$master getName]
  lappend ::changes "swapped [$inst getName] $old [$master getName] $reason"
}

# a path end by name: a register's pin, or an output port (run 38's first setup path ended at brick_in_tready)
proc end_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} { return $pins }
  return [get_ports $name]
}

# {endpoint {cells}} of each end under a slack: the cells of its worst path from the endpoint back, without the
# endpoint's own register and clock cells. Names only, because path ends do not survive a netlist change.
proc failing_paths {check below} {
  set found {}
  foreach path_end [failing_ends $check $below] {
    set path [$path_end path]
    set end_pin [$path pin]
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]
    set cells {}
    foreach pin [lreverse [$path pins]] {
      if {[catch { sta::sta_to_db_inst [get_cells -of_objects $pin] } inst] || $inst eq "NULL" || $inst eq $end_inst} continue
      if {[$inst getName] in $cells || [is_clock_cell $inst]} continue
      lappend cells [$inst getName]
    }
    lappend found [list [get_full_name $end_pin] $cells]
  }
  return $found
}

# cfg_clk's root cells, one flavour at a time toward core_clk's mean at SS. The tree step matches the two on
# estimated clock wires, and run 23a's routed block read cfg_clk 13.8 ps late.
set offset [cfg_offset]
set cfg_swaps 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {abs($offset) <= 6} break
  if {![string match cfg_clk_delay_* [$inst getName]]} continue
  set original [$inst getMaster]
  set other [flavour_step $original [expr {$offset > 0 ? 1 : -1}]]
  if {$other eq ""} continue
  replace_cell [$inst getName] [$other getName]
  set now [cfg_offset]
  if {abs($now) >= abs($offset)} {
    replace_cell [$inst getName] [$original getName]
    continue
  }
  lappend changes [format "swapped %s %s %s cfg_clk %+.1f to %+.1f ps from core_clk" [$inst getName] \
    [$original getName] [$other getName] $offset $now]
  set offset $now
  incr cfg_swaps
}
utl::info FLW 979 [format "cfg_clk root: %d threshold-voltage swaps, %+.1f ps from core_clk's mean" $cfg_swaps $offset]

# Range of core_clk's sink arrivals: the clock cell in front of the latest register is made one flavour faster,
# or the one in front of the earliest one flavour slower, while the range narrows and setup keeps its margin.
set range_swaps 0
for {set step 0} {$step < 12} {incr step} {
  lassign [sink_range] earliest earliest_pin latest latest_pin
  set range [expr {$latest - $earliest}]
  if {$range <= 116} break
  set setup_before [worst_slack setup]
  set narrowed 0
  foreach {pin direction} [list $latest_pin 1 $earliest_pin -1] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set original [$inst getMaster]
    set other [flavour_step $original $direction]
    if {$other eq ""} continue
    replace_cell [$inst getName] [$other getName]
    lassign [sink_range] now_earliest - now_latest -
    if {$now_latest - $now_earliest >= $range - 0.5 || [worst_slack setup] < min($setup_before, $setup_margin)} {
      replace_cell [$inst getName] [$original getName]
      continue
    }
    lappend changes [format "swapped %s %s %s clock range %.1f to %.1f ps" [$inst getName] [$original getName] \
      [$other getName] $range [expr {$now_latest - $now_earliest}]]
    incr range_swaps
    set narrowed 1
    break
  }
  if {!$narrowed} break
}
lassign [sink_range] earliest - latest -
utl::info FLW 980 [format "clock range: %d threshold-voltage swaps, %.1f ps" $range_swaps [expr {$latest - $earliest}]]

# Port skew first, since it moves clock arrivals: a port register far from its clock's mean gets a faster or
# slower flavour of the clock cell that drives it, when every port register on that net ends nearer the mean and
# setup keeps its margin. Hold paths that it shortens are mended by the hold swaps after it.
set registers [port_registers $block]
set means [clock_means]
proc net_offset {net means} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {$name ni $::registers} continue
    foreach entry [port_offsets [list $name] $means] {
      if {abs([lindex $entry 0]) > abs($worst)} { set worst [lindex $entry 0] }
    }
  }
  return $worst
}
set swaps 0
set done {}
foreach entry [lsort -real -decreasing -index 0 [lmap entry [port_offsets $registers $means] {
    lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] }]] {
  lassign $entry size name clock corner
  if {$size <= $port_bound} break
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[$net getName] in $done} continue
  lappend done [$net getName]
  set driver [[$net getFirstOutput] getInst]
  set offset [net_offset $net $means]
  set step [expr {$offset > 0 ? 1 : -1}]
  set setup_before [worst_slack setup]
  while {[set other [flavour_step [$driver getMaster] $step]] ne ""} {
    set original [$driver getMaster]
    replace_cell [$driver getName] [$other getName]
    set now [net_offset $net $means]
    if {abs($now) >= abs($offset) || [worst_slack setup] < min($setup_before, $setup_margin)} {
      replace_cell [$driver getName] [$original getName]
      break
    }
    lappend changes [format "swapped %s %s %s port register %s %+.1f to %+.1f ps" [$driver getName] \
      [$original getName] [$other getName] $name $offset $now]
    incr swaps
    set offset $now
    if {abs($offset) <= $port_bound} break
  }
}
set worst_port [lindex [lsort -real -decreasing [lmap entry [port_offsets $registers $means] { expr {abs([lindex $entry 0])} }]] 0]
utl::info FLW 972 [format "port skew: %d threshold-voltage swaps, worst port register %.1f ps from its clock's mean" \
  $swaps $worst_port]
# Setup: the cells of each long path are made faster one flavour at a time, where the hold slack through them
# stays above the margin and SLVT stays under its cap.
set swaps 0
foreach target [failing_paths setup $setup_margin] {
  set end_pin [end_object [lindex $target 0]]
  foreach name [lindex $target 1] {
    set inst [$block findInst $name]
    if {[get_property $end_pin slack_max] >= $setup_margin} break
    while {[set faster [flavour_step [$inst getMaster] 1]] ne ""} {
      if {[string match *_SL [$faster getName]] && [slvt_share] > $slvt_cap} break
      set before [get_property $end_pin slack_max]
      set original [$inst getMaster]
      replace_cell [$inst getName] [$faster getName]
      if {[through_slack $inst hold] < $hold_margin || [get_property $end_pin slack_max] <= $before} {
        replace_cell [$inst getName] [$original getName]
        break
      }
      lappend changes "swapped [$inst getName] [$original getName] [$faster getName] setup at [get_full_name $end_pin]"
      incr swaps
      if {[get_property $end_pin slack_max] >= $setup_margin} break
    }
  }
}
utl::info FLW 971 "setup: $swaps threshold-voltage swaps"

# Hold: the cells of each short path are slowed one flavour at a time, from the endpoint back, where the setup
# slack through them stays above the margin.
set swaps 0
foreach target [failing_paths hold $hold_margin] {
  set end_pin [end_object [lindex $target 0]]
  foreach name [lindex $target 1] {
    set inst [$block findInst $name]
    if {[get_property $end_pin slack_min] >= $hold_margin} break
    while {[set slower [flavour_step [$inst getMaster] -1]] ne ""} {
      set before [get_property $end_pin slack_min]
      set original [$inst getMaster]
      replace_cell [$inst getName] [$slower getName]
      if {[through_slack $inst setup] < $setup_margin || [get_property $end_pin slack_min] <= $before} {
        replace_cell [$inst getName] [$original getName]
        break
      }
      lappend changes "swapped [$inst getName] [$original getName] [$slower getName] hold at [get_full_name $end_pin]"
      incr swaps
      if {[get_property $end_pin slack_min] >= $hold_margin} break
    }
  }
}
utl::info FLW 970 "hold: $swaps threshold-voltage swaps"

report_state "after swaps"

# Buffers and sizing
# What swaps could not mend goes to the resizer: hold buffers, and sizing or buffering on long paths. Its cells
# are legalized with every other cell locked and their nets routed again. Hold counts as left below the block's
# +3.5 ps floor, which the check judges.
set resized 0
set hold_left [llength [failing_ends hold 3.5]]
set setup_left [llength [failing_ends setup 0]]
if {$hold_left || $setup_left} {
  source $::env(FLOW_SCRIPTS)/eco_route.tcl
  set resized 1
}

report_state after
write_db $output_odb
write_def [file rootname $output_odb].def
set list [open ${output_root}_changes.txt w]
puts $list [join $changes \n]
close $list
utl::info FLW 973 "[llength $changes] changes in ${output_root}_changes.txt; routing touched: $resized"
