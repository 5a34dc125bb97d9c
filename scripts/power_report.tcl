# Standard-cell power of each activity window at the typical corner
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# The mode's SDC measures port budgets on the built tree, so it is read as after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
report_parasitic_annotation
puts "nets [llength [get_nets *]]"

# windows
set out $::env(POWER_OUT)
foreach {name saif} $::env(POWER_WINDOWS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "window $name"
  report_activity_annotation > $out/$name.annotation.txt
  report_power > $out/$name.power.txt
  report_power -format json -digits 6 > $out/$name.power.json
}
