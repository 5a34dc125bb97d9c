# ECO round on the routed block: setup and hold repair at both corners

source $::env(SCRIPTS_DIR)/util.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { utl::error FLW 960 "$name is not set." }
  return $default
}

set_thread_count [setting ECO_THREADS 4]

# worst slack and violating endpoints of each corner, in ps
proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set paths [find_timing_paths -path_delay $min_max -scenes $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set failing 0
      foreach path $paths { if {[$path slack] < 0} { incr failing } }
      utl::info FLW 961 [format "%s: %s %s worst %.2f ps, %d violating endpoints" $label $corner $check $worst $failing]
    }
  }
  utl::info FLW 968 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# {instance {master x y orientation}} of every placed cell
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# {net pins} of every signal net
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# net of a pin that a router message names, or NULL; odb keeps brackets escaped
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

# extraction of the routed wires with the platform's rules into a SPEF file
set ::extraction_corner 0
proc extract_to {file} {
  if {!$::extraction_corner} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
}

proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# libraries and corners
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) { read_liberty -corner $corner $lib }
}

# routed database
# Fillers go first, because an estimate made while they stand stops repair
# later with EST-0104.
read_db [setting ECO_IN_ODB]
remove_fillers
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# parasitics: the SPEF of each corner where ECO_SPEF_<corner> names one, else
# the routed wires extracted here with the platform's rules
set output_odb [setting ECO_OUT_ODB]
set output_root [file rootname $output_odb]
set estimate_only [setting ECO_ESTIMATE 0]
if {$estimate_only} {
  utl::warn FLW 962 "ECO_ESTIMATE is set: parasitics come from global routes, not from extraction."
  estimate_parasitics -global_routing
} else {
  set spef_files [dict create]
  foreach corner $::env(CORNERS) {
    if {[info exists ::env(ECO_SPEF_$corner)] && $::env(ECO_SPEF_$corner) ne ""} {
      dict set spef_files $corner $::env(ECO_SPEF_$corner)
    } else {
      if {![dict size [dict filter $spef_files value ${output_root}_input.spef]]} {
        extract_to ${output_root}_input.spef
      }
      dict set spef_files $corner ${output_root}_input.spef
    }
  }
  dict for {corner file} $spef_files { read_spef -corner $corner $file }
}

# constraints on the built tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source constraints/flow.sdc
set_propagated_clock [all_clocks]

# Estimates miss the SDC's port loads until they are made again, and repair
# estimates each net that it changes from global routes. The estimator is set
# up here in either case, and the extracted parasitics then go back over every
# net that the SPEF covers.
estimate_parasitics -global_routing
if {!$estimate_only} {
  dict for {corner file} $spef_files { read_spef -corner $corner $file }
}

report_corners before

# repair
set cells_before [cell_states $block]
set pins_before [net_pins $block]
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN 5]
# Long nets that the detailed route made slower than Liberty's slew limit
# (run 12: 45 to 47 pins over 320 ps) are buffered or their drivers sized
# first, and timing is repaired on the result.
repair_design -slew_margin [setting ECO_SLEW_MARGIN 10] -cap_margin [setting ECO_CAP_MARGIN 10]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
  # No room near some changed cells: their neighbours move as well, and the
  # nets of every moved cell are routed again below.
  utl::warn FLW 969 "Detailed placement failed with unchanged cells locked ($message), so they are freed."
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# changed cells and their nets
set cells_after [cell_states $block]
set pins_after [net_pins $block]
set changes {}
set touched [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "added $name [lindex $state 0]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changes "resized $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]"
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend changes "moved $name [lindex $state 0]"
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { lappend changes "removed $name [lindex $state 0]" }
}

# Cells that kept their place and size but changed nets (pin swaps, loads of
# new buffers) are listed too.
set rewired [dict create]
foreach name [lsort -unique [concat [dict keys $pins_before] [dict keys $pins_after]]] {
  set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set new [expr {[dict exists $pins_after $name] ? [dict get $pins_after $name] : {}}]
  if {$old eq $new} continue
  if {[dict exists $pins_after $name]} { dict set touched $name 1 }
  foreach pin [concat $old $new] {
    if {[lsearch -sorted $old $pin] < 0 || [lsearch -sorted $new $pin] < 0} {
      dict set rewired [regsub {/[^/]+$} $pin ""] 1
    }
  }
}
foreach name [dict keys $rewired] {
  if {[dict exists $cells_before $name] && [dict exists $cells_after $name]
      && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    lappend changes "rewired $name [lindex [dict get $cells_after $name] 0]"
  }
}
utl::info FLW 963 "[llength $changes] cells changed, [dict size $touched] nets to route again."

# reroute
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file ${output_root}_congestion.rpt

set route_args [list -output_drc ${output_root}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
set attempt 1
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || $attempt == 3} { error $message }

  # The router can stop on a pin without access point on a net that repair
  # never touched, because that net's old wire blocks the pin. Its wire goes
  # too, and the router runs again.
  set blocked {}
  foreach line [lsearch -all -inline [split $route_log \n] {*DRT-1231*}] {
    foreach word [regexp -all -inline {\S+} $line] {
      set net [net_of_pin $block [string trimright [string trimleft $word "("] ".,;:)"]]
      if {$net eq "NULL"} continue
      destroy_wire $net
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} { utl::error FLW 964 "DRT-1231 names no pin of this block." }
  utl::warn FLW 965 "DRT-1231 on [join $blocked], routing those nets again."
  incr attempt
}
set violations [drt::detailed_route_num_drvs]
utl::info FLW 966 "$violations DRC violations after detailed route."
check_antennas -report_file ${output_root}_antennas.log
if {![design_is_routed]} { utl::error FLW 967 "Nets are left unrouted." }

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# parasitics of the new routing
set output_spef [setting ECO_OUT_SPEF ${output_root}.spef]
extract_to $output_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output_spef
}

report_corners after

# results
write_db $output_odb
write_verilog -remove_cells [find_physical_only_masters] [setting ECO_OUT_VERILOG ${output_root}.v]
set list [open [setting ECO_OUT_LIST ${output_root}_changes.txt] w]
puts $list [join $changes \n]
close $list
