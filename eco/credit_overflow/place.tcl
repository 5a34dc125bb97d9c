# Places the ECO's new cells on free sites near the pins that they connect, sourced by eco.tcl. No existing
# cell moves: a new cell takes the sites of filler and decap cells only, keeps one site clear of other cells on
# each side, and the fillers under it are removed. The gaps left over are filled again at the end of the session.

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# rows by their y, each with its segments {x_start x_end orientation}
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}

# blocked intervals of each row, and the fillers of each row
set blocked [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[is_fill $inst]} {
    dict lappend fills [$box yMin] [list $x0 $x1 $inst]
    continue
  }
  for {set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend blocked $y [list $x0 $x1]
  }
}

# free position nearest to (x, y) for a cell of the given width, as {x y orientation}, or {}
proc free_spot {x y width} {
  set pad $::site_width
  set best {}
  set best_cost {}
  set row_ys [lsort -integer -command [list apply {{y a b} { expr {abs($a - $y) - abs($b - $y)} }} $y] [dict keys $::rows]]
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$best_cost ne "" && $dy >= $best_cost} break
    set intervals [lsort -integer -index 0 [expr {[dict exists $::blocked $row_y] ? [dict get $::blocked $row_y] : {}}]]
    foreach segment [dict get $::rows $row_y] {
      lassign $segment start end orientation

      # gaps between the blocked intervals of the segment, one site clear of a cell on either side
      set gaps {}
      set cursor $start
      set cursor_pad 0
      foreach interval $intervals {
        lassign $interval b0 b1
        if {$b1 <= $start || $b0 >= $end} continue
        if {$b0 > $cursor} { lappend gaps [list [expr {$cursor + $cursor_pad}] [expr {$b0 - $pad}]] }
        if {$b1 > $cursor} {
          set cursor $b1
          set cursor_pad $pad
        }
      }
      if {$cursor < $end} { lappend gaps [list [expr {$cursor + $cursor_pad}] $end] }

      foreach gap $gaps {
        lassign $gap gap_start gap_end
        if {$gap_end - $gap_start < $width} continue
        set want [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
        set want [expr {$start + (($want - $start) / $::site_width) * $::site_width}]
        if {$want < $gap_start} { incr want $::site_width }
        if {$want + $width > $gap_end} continue
        set cost [expr {$dy + abs($want + $width / 2 - $x)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $want $row_y $orientation]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# mean location of the cells on a new cell's nets, leaving out nets of more than 12 pins (scan enable, resets)
proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Cells whose nets reach only other new cells are placed after those, so each pass places what it can.
set removed_fills {}
set waiting $eco_new_cells
for {set pass 0} {[llength $waiting] && $pass < 6} {incr pass} {
  set later {}
  foreach inst $waiting {
    set target [target_of $inst]
    if {![llength $target]} { lappend later $inst; continue }
    set width [[$inst getMaster] getWidth]
    set spot [free_spot {*}$target $width]
    if {![llength $spot]} { utl::error FLW 1020 "No free sites for [$inst getName]." }
    lassign $spot x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend blocked $y [list $x [expr {$x + $width}]]

    # fillers under the cell
    set kept {}
    foreach fill [expr {[dict exists $fills $y] ? [dict get $fills $y] : {}}] {
      lassign $fill f0 f1 fill_inst
      if {$f1 <= $x || $f0 >= $x + $width} { lappend kept $fill; continue }
      lappend removed_fills "[$fill_inst getName] [[$fill_inst getMaster] getName]"
      odb::dbInst_destroy $fill_inst
    }
    dict set fills $y $kept
    lappend eco_changes [format "placed %s at %.3f %.3f um, %.1f um from its target" [$inst getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1]) / 1000.0}]]
  }
  set waiting $later
}
if {[llength $waiting]} { utl::error FLW 1021 "[llength $waiting] new cells have no placed neighbour." }
foreach fill $removed_fills { lappend eco_changes "removed fill $fill" }
utl::info FLW 1022 "[llength $eco_new_cells] new cells placed, [llength $removed_fills] fill cells removed under them"
