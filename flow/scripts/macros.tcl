source $::env(FLOW_SCRIPTS)/outline.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set height [[ram_master] getHeight]

proc place_ram {wrapper x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name $wrapper.u_macro -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -orientation $orientation
}

# brick macros, southwest quadrant
# Each pair stands in one row, its two macros facing each other across the
# channel that holds the address and write registers and the read crossbar.
# Stacked macros are two halos apart, so that no row is left between them.
set pitch [expr {$height + 2 * [micron $::env(MACRO_ROWS_HALO_Y)]}]
set channel_east [lindex [brick_channel] 1]
foreach pair {2 1 0} row {0 1 2} {
  set y [expr {[$core yMin] + $row * $pitch}]
  place_ram u_brick${pair}_ram0 [$core xMin] $y MY
  place_ram u_brick${pair}_ram1 $channel_east $y R0
}

# exchange macros, south arm under the notch
# The receiver takes the band between them and the exchange-in pins.
set receiver_band [micron 14]
set notch_y [lindex [notch_box] 1]
set y [expr {$notch_y - $receiver_band - $height}]
foreach ram {u_exch0 u_exch1} x [exchange_macro_x] {
  place_ram $ram $x $y R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
