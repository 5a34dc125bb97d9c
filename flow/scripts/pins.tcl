source $::env(FLOW_SCRIPTS)/outline.tcl

# Spreads the ports evenly along one edge, on the layer's tracks, with each
# pin lying inside the core side of the edge.
proc place_edge_pins {ports edge layer_name edge_position from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west notch_vertical}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $from && $track <= $to} { lappend usable $track }
  }

  # long enough for the layer's minimum area
  set units [$block getDbUnitsPerMicron]
  set width [$layer getWidth]
  set length [expr {max($width, int(ceil([$layer getArea] * $units * $units / $width)))}]
  set count [llength $ports]
  if {$count > [llength $usable] / 2} {
    utl::error FLW 901 "$count pins do not fit on the $edge edge"
  }

  set half [expr {$width / 2}]
  set step [expr {double([llength $usable]) / $count}]
  set index 0
  foreach port $ports {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    incr index
    switch $edge {
      west           { set box [list 0 [expr {$track - $half}] $length [expr {$track + $half}]] }
      south          { set box [list [expr {$track - $half}] 0 [expr {$track + $half}] $length] }
      notch_vertical { set box [list [expr {$edge_position - $length}] [expr {$track - $half}] $edge_position [expr {$track + $half}]] }
      notch_horizontal { set box [list [expr {$track - $half}] [expr {$edge_position - $length}] [expr {$track + $half}] $edge_position] }
    }
    set bterm [$block findBTerm $port]
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}

proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y
set margin [micron 2]

# streams, west edge above the brick macros
set streams [ports_matching brick_in_tvalid brick_in_tready brick_in_tlast brick_in_tdata* \
  result_out_tvalid result_out_tready result_out_tlast result_out_tdata*]
place_edge_pins $streams west M4 0 [expr {$notch_y + $margin}] [expr {[$die yMax] - $margin}]

# exchange out, vertical edge of the notch
set exchange_out [ports_matching exch_out_credit* exch_out_valid exch_out_head* exch_out_data*]
place_edge_pins $exchange_out notch_vertical M4 $notch_x [expr {$notch_y + $margin}] [expr {[$die yMax] - $margin}]

# exchange in, horizontal edge of the notch above the receiver
set exchange_in [ports_matching exch_ready exch_in_credit* exch_in_valid exch_in_head* exch_in_data*]
set exchange_west [lindex [exchange_macro_x] 0]
place_edge_pins $exchange_in notch_horizontal M5 $notch_y $exchange_west [expr {[$die xMax] - $margin}]

# clocks, resets and scan, south edge below the brick channel
set test [ports_matching scan_in* core_rst_n scan_en core_clk cfg_clk test_mode cfg_rst_n scan_out*]
lassign [brick_channel] channel_west channel_east
place_edge_pins $test south M5 0 [expr {$channel_west + $margin}] [expr {$channel_east - $margin}]

# AXI4-Lite, south edge of the south arm
set registers [ports_matching axil_aw* axil_w* axil_b* axil_ar* axil_r*]
place_edge_pins $registers south M5 0 [expr {$notch_x + $margin}] [expr {[$die xMax] - $margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "ports without a pin: $unplaced"
}
