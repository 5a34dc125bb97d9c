# Floorplan and scan targets of the database that CHECK_ODB names, at the stage that CHECK_STAGE names

# The starting utilization belongs to the first placement. Tree, repair and hold buffers raise it later, so
# the final database reports it without a bound and is held to everything else.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  puts "FAIL: unknown stage '$stage' (placed or final)"
  exit 1
}
puts "stage: $stage"

set target_utilization 53.0
set utilization_tolerance 3.0
set chain_count 8

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr failures
  }
}

# flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {OUTLINE_SIDE BRICK_CHANNEL EXCHANGE_GAP MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  set ::env($name) [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
source flow/scripts/outline.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# The routed segments and vias of a signal net, each as {layer x1 y1 x2 y2}.
# The iterator reuses one shape object, so the values are copied at once.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$shape getTechLayer]
      set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_overlaps {shape x1 y1 x2 y2} {
  lassign $shape layer left bottom right top
  return [expr {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1}]
}

# outline
set side [micron [dict get $settings OUTLINE_SIDE]]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $side && [$die yMax] == $side}] \
  "die is the square of side [dict get $settings OUTLINE_SIDE] um (found [um [$die dx]] x [um [$die dy]])"
set half [expr {$side / 2.0}]
set grid [micron 0.27]
verdict [expr {abs($notch_x - $half) < $grid && abs($notch_y - $half) < $grid}] \
  "notch corner at ([um $notch_x], [um $notch_y]) is the middle of the square"

# utilization over the L
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set notch_in_core [expr {double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)}]
set l_area [expr {double([$core dx]) * [$core dy] - $notch_in_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set utilization_line [format "utilization over the L %.1f%% (cells and taps %.0f um2, macros %.0f um2, L %.0f um2)" \
  $utilization [expr {$cell_area / $units / $units}] [expr {$macro_area / $units / $units}] [expr {$l_area / $units / $units}]]
if {$stage eq "placed"} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%s, target %.0f +- %.0f" $utilization_line $target_utilization $utilization_tolerance]
} else {
  puts "info: $utilization_line, no bound after placement"
}

# nothing in the notch
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend inside [$inst getName] }
}
verdict [expr {![llength $inside]}] "no instance in the notch ([llength $inside] found)"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { incr rows }
}
verdict [expr {$rows == 0}] "no row in the notch ($rows found)"

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    set covered 1
  }
}
verdict $covered "a placement blockage covers the notch"

set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} { lappend open_layers [$layer getName] }
}
verdict [expr {![llength $open_layers]}] "routing obstructions cover the notch on every layer (open: $open_layers)"

set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} { incr wires }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[shape_overlaps $shape $notch_x $notch_y [$die xMax] [$die yMax]]} { incr wires }
  }
}
verdict [expr {$wires == 0}] "no wire or strap in the notch ($wires found)"

# Every cell must reach both supplies, the ones along the notch too.
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net}]}] "every shape and instance on $net connects to its pins"
}

# pins by edge
proc pin_edge {box} {
  global die notch_x notch_y
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_vertical }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_horizontal }
  return elsewhere
}

set expected_edges {
  brick_in_*      west
  result_out_*    west
  exch_out_*      notch_vertical
  exch_in_*       notch_horizontal
  exch_ready      notch_horizontal
  axil_*          south
  core_clk        south
  cfg_clk         south
  core_rst_n      south
  cfg_rst_n       south
  scan_en         south
  test_mode       south
  scan_in*        south
  scan_out*       south
}
set brick_top 0
foreach inst $macros {
  if {[string match u_brick* [$inst getName]]} { set brick_top [expr {max($brick_top, [[$inst getBBox] yMax])}] }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set expected ""
  dict for {pattern edge} $expected_edges {
    if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [pin_edge $box]
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge"
  } elseif {$edge eq "west" && [$box yMin] < $brick_top} {
    lappend misplaced "$name beside the brick macros"
  }
}
verdict [expr {![llength $misplaced]}] "pins on their edges, supplies on M9 ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# macros
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  if {[$pin xMin] == [$box xMin]} { return west }
  if {[$pin xMax] == [$box xMax]} { return east }
  if {[$pin yMin] == [$box yMin]} { return south }
  return north
}

set wrong {}
set west_column {}
set east_column {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match u_brick* $name]} {
    if {[$box xMin] == [$core xMin]} {
      lappend west_column $inst
      if {[pin_side $inst] ne "east"} { lappend wrong "$name faces [pin_side $inst]" }
    } else {
      lappend east_column $inst
      if {[pin_side $inst] ne "west"} { lappend wrong "$name faces [pin_side $inst]" }
    }
  } elseif {[string match u_exch* $name]} {
    if {[pin_side $inst] ne "west"} { lappend wrong "$name faces [pin_side $inst]" }
    if {[$box xMin] < $notch_x || [$box yMax] > $notch_y} { lappend wrong "$name outside the south arm" }
  } else {
    lappend wrong "$name is not a known macro"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name is not fixed" }
}
verdict [expr {[llength $west_column] == 3 && [llength $east_column] == 3}] \
  "three brick macros flush with the west core edge and three across the channel"
set channel_ok 1
foreach west $west_column {
  foreach east $east_column {
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} continue
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {abs($channel - [micron [dict get $settings BRICK_CHANNEL]]) > [micron 1]} { set channel_ok 0 }
  }
}
verdict $channel_ok "brick channel is [dict get $settings BRICK_CHANNEL] um wide"
verdict [expr {![llength $wrong]}] "macro pins face the channel or the lanes ([join $wrong {, }])"

# keep-outs
set halo_x [micron [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [micron [dict get $settings MACRO_ROWS_HALO_Y]]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [$cell getBBox] $x1 $y1 $x2 $y2]} { lappend intruders [$cell getName] }
  }
}
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < [micron 14]} { incr short_rows }
}
verdict [expr {$short_rows == 0}] "no row shorter than 14 um, which would get no tap ($short_rows found)"
verdict [expr {![llength $intruders]}] "no cell within the macro keep-outs ([llength $intruders] found: [lrange $intruders 0 3])"

# routing layers
set routing_ok [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"
  && [dict get $settings MIN_ROUTING_LAYER] in {M1 M2}}]
verdict $routing_ok "signal routing on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], within M1 to M7"
set high 0
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    set layer [$tech findLayer [lindex $shape 0]]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { incr high }
  }
}
verdict [expr {$high == 0}] "no signal wire above M7 ($high found)"

# scan
set plain {}
set scan_flops {}
set lockups {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
    # the chains' lockup latches, which the chain trace below must pass through
    lappend lockups $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![regexp {^u_(core|cfg)_reset\.} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "every flop but the reset synchronizers and the chains' lockup latches is a scan flop ([llength $plain] plain: [lrange $plain 0 3])"

# The scan data of a flop may pass buffers and a lockup latch on its way to the
# next SI. Each latch passed is counted in ::latches_passed.
set latches_passed 0
proc next_in_chain {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      incr ::latches_passed
      set q [$inst findITerm Q]
      if {[$q getNet] ne "NULL"} { lappend found {*}[next_in_chain [$q getNet]] }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet]]
        }
      }
    }
  }
  return $found
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
  verdict 0 "scan chains are stitched (no SI pin is connected)"
} else {
  set complete 0
  set chained 0
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [next_in_chain [$bterm getNet]]
    set length 0
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
      incr length
      set next [next_in_chain [[[lindex $next 0] findITerm QN] getNet]]
      if {$length > [llength $scan_flops]} break
    }
    if {[llength $next] == 1 && [lindex $next 0] eq "scan_out\[$chain\]"} {
      incr complete
      incr chained $length
    } else {
      lappend broken "chain $chain stops after $length flops"
    }
  }
  verdict [expr {$complete == $chain_count && $chained == [llength $scan_flops]}] \
    "$complete of $chain_count chains from scan_in to scan_out, holding $chained of [llength $scan_flops] scan flops ($broken)"
  verdict [expr {$latches_passed == [llength $lockups]}] \
    "the chains pass every lockup latch once ($latches_passed passes, [llength $lockups] latches)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
