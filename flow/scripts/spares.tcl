# Spare cells for later metal-only fixes, in clusters beside the units that such a fix would touch. Sourced by
# scan_stitch.tcl before the chains are stitched, so that the spare flops join the chains like any flop.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# clusters by unit
set spare_units {
  u_lane0      2
  u_lane1      2
  u_xbar       1
  u_sequencer  1
  u_stream_in  1
  u_stream_out 1
  u_regs       1
  u_exch_rx    1
  u_exch_tx    2
}

# one cluster, with a TIELO for its inputs
# The kinds follow release 1.1's change (inverters, NAND2 and NOR2 most, AND2 and flops next), at the smallest
# drive that the flow allows. AO22x1 with an inverter stands in for a 2:1 mux, which the kit lacks. Two of the
# kit's hold buffers, a short and a long one, give a metal-only hold fix its delay cells (release 1.3 had to build
# them from logic spares).
set spare_kinds {
  INVx1_ASAP7_75t_L   4
  INVx2_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 3
  NOR2x1_ASAP7_75t_L  3
  AND2x2_ASAP7_75t_L  2
  OR2x2_ASAP7_75t_L   2
  AO22x1_ASAP7_75t_L  2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L  1
  TIEHIx1_ASAP7_75t_L 1
  HB1xp67_ASAP7_75t_L 1
  HB4xp67_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L  2
}

# Clusters stay 5 um from the macros and the notch, clear of the macros' 2 um row halo. The placement stage
# does not see the floorplan's halo settings, so the distance is set here.
set clearance [expr {5 * $micron}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMax]]
}

# placed standard cells of each unit outside the keep-outs, as {x y inst}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] || ![dict exists $spare_units $unit]} continue
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set clear 1
  foreach box $keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set clear 0 }
  }
  if {$clear} { dict lappend unit_cells $unit [list $x $y $inst] }
}

# The free-running core_clk net: the port's own net, before the tree exists.
set clock_net [[$block findBTerm core_clk] getNet]
set free_running 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr free_running }
}
if {!$free_running} {
  utl::error FLW 921 "core_clk's port net [$clock_net getName] reaches no scan flop directly."
}

# scan enable as the chains' flops have it
set enables [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict incr enables [[$inst findITerm SE] getNet] }
}
set scan_enable [lindex [lsort -integer -decreasing -stride 2 -index 1 $enables] 0]

set low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares {}
set tie_nets {}
set counts [dict create]
set places {}
set cluster 0
dict for {unit clusters} $spare_units {
  if {![dict exists $unit_cells $unit]} {
    utl::error FLW 922 "No placed cell of $unit outside the macro halos and the notch."
  }

  # A unit with two clusters is cut in two at the median of its longer side.
  set cells [dict get $unit_cells $unit]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cells [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $cells]
  set per_part [expr {double([llength $cells]) / $clusters}]

  for {set part 0} {$part < $clusters} {incr part} {
    set members [lrange $cells [expr {int(round($part * $per_part))}] [expr {int(round(($part + 1) * $per_part)) - 1}]]
    set median_x [lindex [lsort -integer [lmap cell $members {lindex $cell 0}]] [expr {[llength $members] / 2}]]
    set median_y [lindex [lsort -integer [lmap cell $members {lindex $cell 1}]] [expr {[llength $members] / 2}]]

    # The unit's cells nearest its median give the spares their places, one each, among the unit's own logic.
    set by_distance [lsort -integer -index 0 [lmap cell $members {
      list [expr {abs([lindex $cell 0] - $median_x) + abs([lindex $cell 1] - $median_y)}] {*}$cell
    }]]
    set name [string range $unit 2 end]_$part

    # tie cell for every input of the cluster
    set low [odb::dbInst_create $block $low_master spare_${name}_tielox1]
    lassign [lindex $by_distance 0] distance x y
    $low setLocation $x $y
    $low setPlacementStatus PLACED
    set low_net [odb::dbNet_create $block spare_${name}_low]
    [$low findITerm L] connect $low_net
    lappend spares $low
    lappend tie_nets $low_net
    dict incr counts TIELOx1_ASAP7_75t_L

    set next 1
    foreach {master_name count} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { utl::error FLW 923 "No master $master_name." }
      set kind [string tolower [regsub {_ASAP7_75t_L$} $master_name {}]]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
        lassign [lindex $by_distance [expr {min($next, [llength $by_distance] - 1)}]] distance x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr next
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI {}
            default { $iterm connect $low_net }
          }
        }
        # The chain's next SI takes a spare flop's output when the chains are stitched.
        if {[$inst findITerm QN] ne "NULL"} {
          [$inst findITerm QN] connect [odb::dbNet_create $block spare_${name}_${kind}_${index}_qn]
        }
        lappend spares $inst
        dict incr counts $master_name
      }
    }

    lappend places [format "%s (%s) at %.1f %.1f" $name $unit [expr {double($median_x) / $micron}] \
      [expr {double($median_y) / $micron}]]
    incr cluster
  }
}

# Gates and ties are kept from repair and buffer removal, and their tie nets from buffering. The spare flops stay
# free: the tree builder must move their clock pins onto its leaves, which dont_touch forbids (ODB-0370).
global_connect
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 925 "[llength $spares] spare cells in $cluster clusters: [join [lmap {master count} $counts {string cat [regsub {_ASAP7_75t_L$} $master {}] " " $count}] {, }]."
foreach place $places {
  utl::info FLW 926 "Spare cluster $place um."
}
