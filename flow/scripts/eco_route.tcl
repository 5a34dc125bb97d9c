# Hold buffers and sizing for what swaps could not mend, legalized with the unchanged cells locked, and the
# changed nets routed again. Sourced by eco_fix.tcl with the routed database, its SPEF and one mode loaded.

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

# Fillers go first, because an estimate made while they stand stops repair with EST-0104. The estimator is set up
# for the nets that repair changes, and the extracted parasitics then go back over every other net.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
foreach corner $eco_corners { read_spef -corner $corner $eco_spef }

# repair
set cells_before [cell_states $block]
set pins_before [net_pins $block]
# Long nets that the detailed route made slower than Liberty's slew limit
# (run 12: 45 to 47 pins over 320 ps) are buffered or their drivers sized
# first, and timing is repaired on the result.
repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN 10] -cap_margin [eco_setting ECO_CAP_MARGIN 10]
repair_timing -setup -setup_margin $setup_margin -verbose
# hold with the kit's hold buffers, as at every other stage
set hold_buffers [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
set_dont_use $hold_buffers

# legalize only new and resized cells
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend fresh $inst
  }
}
global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Hold buffers legalized hard against kept cells left 19 M2 markers that no router pass cleared, 17 of them inside
# a new buffer's outline (run 35). With a free site on each side of every new or resized cell the same change
# routed clean (run 35b).
foreach inst $fresh { dpl::set_padding_inst $inst 1 1 }
utl::info FLW 982 "[llength $fresh] new or resized cells legalized with a free site each side."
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
utl::info FLW 963 "[llength $changes] changes so far, [dict size $touched] nets to route again."

# reroute
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file ${output_root}_congestion.rpt

# The router judges the kept wiring of a net with a non-default rule (the clock tree's double spacing) under that
# rule, pin-access vias included, and stalls on spacing markers to the rails that no pass can repair (runs 17 and
# 17b: 660 on the unchanged database, none with the rules held off). Nets that keep their wiring therefore route
# without their rule and get it back after the route. Their wiring was drawn and checked under the rule already.
set held_rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  dict set held_rules [$net getName] $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 978 "[dict size $held_rules] kept nets without their non-default rule while routing."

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
      # routed again, so under its own rule
      if {[dict exists $held_rules [$net getName]]} {
        $net setNonDefaultRule [dict get $held_rules [$net getName]]
        dict unset held_rules [$net getName]
      }
    }
  }
  if {![llength $blocked]} { utl::error FLW 964 "DRT-1231 names no pin of this block." }
  utl::warn FLW 965 "DRT-1231 on [join $blocked], routing those nets again."
  incr attempt
}
set violations [drt::detailed_route_num_drvs]
utl::info FLW 966 "$violations DRC violations after detailed route."

# A stopped route leaves its database beside the marker report, so that the markers can be read on it
if {$violations > 0} {
  write_db ${output_root}_stopped.odb
  utl::error FLW 968 "The ECO route left $violations DRC violations (${output_root}_drc.rpt, database ${output_root}_stopped.odb)."
}
check_antennas -report_file ${output_root}_antennas.log
if {![design_is_routed]} {
  write_db ${output_root}_stopped.odb
  utl::error FLW 967 "Nets are left unrouted (database ${output_root}_stopped.odb)."
}
dict for {name rule} $held_rules { [$block findNet $name] setNonDefaultRule $rule }

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# parasitics of the new routing
set output_spef ${output_root}.spef
extract_to $output_spef
foreach corner $eco_corners { read_spef -corner $corner $output_spef }

