# Release 1.1's ECO session on a copy of release 1.0's final database: the netlist change, its cells placed on
# free sites, the changed nets routed incrementally, fill put back.
#   ECO_START ECO_OUT ECO_REPORTS [ECO_STOP=placed]

set here [file dirname [info script]]
set reports $::env(ECO_REPORTS)
file mkdir $reports
read_db $::env(ECO_START)
set block [ord::get_db_block]

# The incremental global route must see the database before any edit.
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
global_route -start_incremental

source $here/netlist.tcl
source $here/place.tcl
global_connect
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1030 "[$inst getName]/[[$iterm getMTerm] getName] has no supply."
    }
  }
}

proc write_changes {} {
  set file [open $::reports/changes.txt w]
  puts $file [join $::eco_changes \n]
  close $file
}

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  write_changes
  write_db $::env(ECO_OUT)
  exit
}

# changed nets, or with ECO_ROUTE=full every signal net, keeping the global routes as guides
set rerouted {}
set full [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {!$full && ![dict exists $eco_touched [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted [$net getName]
}
utl::info FLW 1031 "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# The router reads the kept wiring of a net with a non-default rule (the clock tree's double spacing) under that
# rule, pin-access vias included, and on release 1.0's unchanged database it then finds 660 spacing violations to
# the rails and to neighbours that it can't repair (runs/17_eco_route.rst). Nets that keep their wiring therefore
# lose the rule while the router runs, since their wiring meets the default one, and get it back afterwards.
set held_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getName] in $rerouted} continue
  lappend held_rules $net $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 1036 "[expr {[llength $held_rules] / 2}] kept nets without their non-default rule while routing"

proc net_of_pin {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    if {![regexp {^(.+)[/:]([^/:]+)$} $candidate - inst_name term_name]} continue
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $term_name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# A pin that the router finds without an access point (DRT-1231) is blocked by the kept wire of its own net,
# which is then routed again too.
set route_args [list -output_drc $reports/drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 3} { error $message }
  set blocked {}
  foreach line [lsearch -all -inline [split $route_log \n] {*DRT-1231*}] {
    foreach word [regexp -all -inline {\S+} $line] {
      set net [net_of_pin [string trim $word "(),.;:"]]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend blocked [$net getName]
      lappend rerouted [$net getName]
    }
  }
  if {![llength $blocked]} { utl::error FLW 1037 "DRT-1231 names no pin of this block." }
  utl::warn FLW 1038 "DRT-1231 on [join $blocked], routing those nets again."
}
write_db $reports/routed.odb
set violations [drt::detailed_route_num_drvs]
utl::info FLW 1032 "$violations violations after the detailed route"
if {$violations > 0} { utl::error FLW 1033 "The ECO route left $violations violations ($reports/drc.rpt)." }

# antennas of the rerouted nets
for {set round 0} {[check_antennas -report_file $reports/antennas_$round.log] && $round < 3} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  if {[drt::detailed_route_num_drvs] > 0} { utl::error FLW 1034 "The route after antenna repair has violations." }
}
if {![design_is_routed]} { utl::error FLW 1035 "Nets are left unrouted." }
foreach {net rule} $held_rules { $net setNonDefaultRule $rule }

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

lappend eco_changes {*}[lmap name $rerouted { string cat "rerouted " $name }]
write_changes
write_db $::env(ECO_OUT)
