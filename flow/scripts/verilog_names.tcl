# Hand-off database with names that Verilog accepts
#
# A net may not share its name with an instance in Verilog. Run 12's scan stitcher named each lockup
# latch's output net after the latch, so such a net gets the suffix _q here. The layout is unchanged.
read_db $::env(NAMES_IN_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_q
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} { append new_name _q }
  $net rename $new_name
  incr renamed
}
utl::info FLW 970 "$renamed nets renamed apart from instances of the same name."

write_db $::env(NAMES_OUT_ODB)
write_verilog $::env(NAMES_OUT_VERILOG)
