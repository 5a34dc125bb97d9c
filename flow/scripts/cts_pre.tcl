# Clock wires are estimated on M5, whose resistance is well under the platform's default per micron.
set_wire_rc -clock -layer M5

# The macros come off the register tree here and go back on it after the tree is built, about 60 ps ahead of
# the registers that drive their address and write pins (design review R6). Left on, the tree builder gives
# them a macro tree of their own that arrives over 200 ps late.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 930 "Took [llength $::macro_clock_pins] macro clock pins off the tree."
