# Failing setup paths of a placed or clock-tree database at the slow corner, written for path_causes.py: the
# worst path to every failing endpoint as JSON, the load count of every signal net, and the place and kind of
# every standard cell. Run through the flow's make run with PATHS_ODB and PATHS_SDC (names in the results folder)
# and PATHS_OUT (a folder).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_ODB) $::env(PATHS_SDC)
set out $::env(PATHS_OUT)
file mkdir $out

# Parasitics from placement, or from a global route made again here as the flow makes it (PATHS_GLOBAL_ROUTE=1),
# whose routes the database does not keep. On a tree (PATHS_PROPAGATED=1) the clocks are propagated.
proc paths_setting {name} {
  return [expr {[info exists ::env($name)] && $::env($name)}]
}
set block [ord::get_db_block]
set propagated [paths_setting PATHS_PROPAGATED]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[paths_setting PATHS_GLOBAL_ROUTE]} {
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# summary at the slow corner
set summary [open $out/summary.txt w]
puts $summary "database $::env(PATHS_ODB)"
puts $summary "clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $summary "parasitics $parasitics"
puts $summary "wns [format %.2f [worst_slack -max]]"
puts $summary "tns [format %.2f [total_negative_slack -max]]"
foreach clock {core_clk cfg_clk} {
  puts $summary "$clock [format %.0f [get_property [get_clocks $clock] period]]"
}
close $summary

# worst path to each endpoint under PATHS_SLACK_MAX ps (default 0, the failing ones)
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -corner WC \
  -format json > $out/paths.json
set summary [open $out/summary.txt a]
puts $summary "slack_max $slack_max"
close $summary

# loads of each signal net
set channel [open $out/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  puts $channel "[$net getName]\t$loads"
}
close $channel

# standard cells: name, master, centre in um
set channel [open $out/cells.tsv w]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  puts $channel [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
close $channel
