# Metal-only ECO on a copy of the final database: spare cells rewired by the edit script ECO_EDITS between the
# start and end of an incremental global route, and only the edited nets routed again. No repair, legalization or
# fill runs, so every cell keeps its master and place. Release 1.3 added STATUS.transform_done so.
#   ECO_START ECO_OUT ECO_REPORTS ECO_EDITS
#
# The edit script works on $block, lists each rewired pin in eco_changes as {spare pin old_net new_net}, and names
# each net whose pins changed in the dict eco_touched.

set reports $::env(ECO_REPORTS)
file mkdir $reports
read_db $::env(ECO_START)
set block [ord::get_db_block]

# cells as they start, to show that none changed
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states $block]

# edits inside the incremental global route
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
global_route -start_incremental
set eco_changes {}
set eco_touched [dict create]
source $::env(ECO_EDITS)

foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1120 "[dict size $eco_touched] nets to route again: [join [lsort [dict keys $eco_touched]]]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Kept nets route without their non-default rule and get it back afterwards, as in release 1.2's ECO route: the
# router judges their kept pin-access vias under the rule and finds spacing markers that no pass repairs.
set held_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  dict set held_rules [$net getName] $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 1121 "[dict size $held_rules] kept nets without their non-default rule while routing."

proc net_of_pin {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} { return [$bterm getNet] }
    if {![regexp {^(.+)[/:]([^/:]+)$} $candidate - inst_name term_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set route_args [list -output_drc $reports/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1]
set rerouted [dict keys $eco_touched]
set attempt 1
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 3} { error $message }

  # A pin without an access point is blocked by its own net's kept wire, which is routed again too.
  set blocked {}
  foreach line [lsearch -all -inline [split $route_log \n] {*DRT-1231*}] {
    foreach word [regexp -all -inline {\S+} $line] {
      set net [net_of_pin $block [string trimright [string trimleft $word "("] ".,;:)"]]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
      lappend rerouted [$net getName]
      if {[dict exists $held_rules [$net getName]]} {
        $net setNonDefaultRule [dict get $held_rules [$net getName]]
        dict unset held_rules [$net getName]
      }
    }
  }
  if {![llength $blocked]} { utl::error FLW 1122 "DRT-1231 names no pin of this block." }
  utl::warn FLW 1123 "DRT-1231 on [join $blocked], routing those nets again."
  incr attempt
}
dict for {name rule} $held_rules { [$block findNet $name] setNonDefaultRule $rule }

# A route that stops on markers leaves its database beside the marker report, so that they can be read.
set violations [drt::detailed_route_num_drvs]
utl::info FLW 1124 "$violations violations after the detailed route."
if {$violations > 0} {
  write_db $reports/stopped.odb
  utl::error FLW 1125 "The ECO route left $violations violations ($reports/drc.rpt, database $reports/stopped.odb)."
}
if {![design_is_routed]} {
  write_db $reports/stopped.odb
  utl::error FLW 1126 "Nets are left unrouted (database $reports/stopped.odb)."
}

# Antennas are judged, not repaired: a diode would be a new cell.
set antenna_nets [check_antennas -report_file $reports/antennas.log]
if {$antenna_nets > 0} {
  write_db $reports/stopped.odb
  utl::error FLW 1127 "$antenna_nets nets break the antenna rule ($reports/antennas.log)."
}

# no cell changed
set cells_after [cell_states $block]
if {$cells_after ne $cells_before} {
  set differing {}
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} { lappend differing $name }
  }
  utl::error FLW 1128 "Cells changed: [lrange $differing 0 9] ([llength $differing] in all, [dict size $cells_after] against [dict size $cells_before] cells)."
}

set file [open $reports/changes.txt w]
puts $file "# spare pin old_net new_net"
puts $file [join $eco_changes \n]
puts $file "# nets routed again"
puts $file [join [lsort -unique $rerouted] \n]
close $file
write_db $::env(ECO_OUT)
