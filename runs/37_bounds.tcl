# Unit bounds, as tried in run 37 (runs/37_bounds_trial.tcl) and not taken into the flow
# Each lane is placed as one region on its data path, lane 0 north of the brick macros in the west arm and lane 1
# east of the brick macros in the south arm, both against the inside corner, with the sequencer and the twiddle
# generator at the corner between them. The bounds are inclusive: a unit's cells must stay inside, and any other
# cell may join them, so that repair and clock buffers can sit beside the cells that they serve.
#
# Synthesis is flat, so only registers, clock gates and macros keep their unit's name. An unnamed gate joins a unit
# when everything that its output reaches through other unnamed gates is of that unit; gates between units stay
# free. The crossbar's copy of the pair states (u_sequencer.pair_state) stays free, since it serves the crossbar
# in the brick channel.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [notch_box] notch_x notch_y
set core [$block getCoreArea]

# macro edges, found by name
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 940 "No macro $name for the unit bounds." }
  return [$inst getBBox]
}
set brick_top [[macro_box u_brick0_ram1.u_macro] yMax]
set brick_east [[macro_box u_brick0_ram1.u_macro] xMax]
set brick_west [[macro_box u_brick0_ram0.u_macro] xMax]
set exchange_west [[macro_box u_exch0.u_macro] xMin]
set exchange_south [[macro_box u_exch0.u_macro] yMin]
set halo [micron 2]

# bounds, as {region units x1 y1 x2 y2}
# Each lane holds about 1,240 um2 of cells, and its bound about 2,050 um2, the flow's placement density of 62%.
# Lane 0 takes the band above the brick macros from the channel's west side to the notch. Lane 1 takes the south
# arm's lower band from the east brick column eastwards, under the corner and the exchange macros. The corner
# itself, above lane 1 and east of the bricks up to the western exchange macro, holds the sequencer and the
# twiddle generator (about 520 um2 of cells in 1,070 um2).
set lane0_north [expr {$brick_top + $halo + [micron 34]}]
set lane1_east [expr {$brick_east + $halo + [micron 54]}]
set corner_south [expr {$exchange_south - [micron 4]}]
set bounds [list \
  lane0  {u_lane0}               $brick_west [expr {$brick_top + $halo}] $notch_x $lane0_north \
  lane1  {u_lane1}               [expr {$brick_east + $halo}] [$core yMin] $lane1_east $corner_south \
  corner {u_sequencer u_twiddle} [expr {$brick_east + $halo}] $corner_south $exchange_west $notch_y]
set free_names {u_sequencer.pair_state[*}

# unit of each named cell
set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} continue
  set free 0
  foreach pattern $free_names {
    if {[string match $pattern $name]} { set free 1 }
  }
  if {!$free} { dict set unit_of [$inst getName] $unit }
}

# Unnamed gates, from the loads back: a gate's units are those of the named cells, macros and ports that its
# output reaches. Gates are taken in order of their distance from named loads, so each is settled when its
# loads are.
proc is_unnamed {inst} {
  return [expr {![[$inst getMaster] isBlock] && [regexp {^_} [$inst getName]]}]
}

set reaches [dict create]
set pending [dict create]
foreach inst [$block getInsts] {
  if {![is_unnamed $inst]} continue
  set loads {}
  set waiting {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { lappend loads port }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[is_unnamed $other]} {
        lappend waiting [$other getName]
      } elseif {[dict exists $unit_of [$other getName]]} {
        lappend loads [dict get $unit_of [$other getName]]
      } else {
        lappend loads free
      }
    }
  }
  dict set reaches [$inst getName] [lsort -unique $loads]
  dict set pending [$inst getName] [lsort -unique $waiting]
}

# Loops through unnamed gates alone do not occur in a synchronous design, so every gate settles; the bound on the
# passes catches one that does not.
set passes 0
while {[dict size $pending] && $passes < 200} {
  incr passes
  set settled {}
  dict for {name waiting} $pending {
    set ready 1
    foreach other $waiting {
      if {[dict exists $pending $other]} { set ready 0; break }
    }
    if {!$ready} continue
    set loads [dict get $reaches $name]
    foreach other $waiting { lappend loads {*}[dict get $reaches $other] }
    dict set reaches $name [lsort -unique $loads]
    lappend settled $name
  }
  if {![llength $settled]} break
  foreach name $settled { dict unset pending $name }
}
if {[dict size $pending]} {
  utl::error FLW 941 "[dict size $pending] unnamed gates reach a loop of unnamed gates, for example [lindex [dict keys $pending] 0]."
}
dict for {name loads} $reaches {
  if {[llength $loads] == 1 && [lindex $loads 0] ni {port free}} { dict set unit_of $name [lindex $loads 0] }
}

# regions and their cells
foreach {name units x1 y1 x2 y2} $bounds {
  set region [odb::dbRegion_create $block bound_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region bound_$name]
  set count 0
  set area 0
  dict for {inst_name unit} $unit_of {
    if {$unit ni $units} continue
    set inst [$block findInst $inst_name]
    $group addInst $inst
    incr count
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set box_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  utl::info FLW 942 [format "Bound %s (%s): %.1f %.1f %.1f %.1f um, %d cells, %.0f um2 of cells in %.0f um2." $name \
    [join $units {, }] [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] [expr {double($x2) / $micron}] \
    [expr {double($y2) / $micron}] $count [expr {$area / double($micron * $micron)}] \
    [expr {$box_area / double($micron * $micron)}]]
}
