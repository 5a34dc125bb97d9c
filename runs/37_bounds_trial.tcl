# Run 37's trial of the unit bounds (runs/37_bounds.tcl), on a database of the flow:
#   BOUNDS_ODB=DATABASE BOUNDS_TRY=place|legalize openroad -no_init -exit runs/37_bounds_trial.tcl
# place: the floorplan database, with every standard cell unplaced and the bounds set, through global placement.
# legalize: the global placement (3_3_place_gp.odb), with the bounds set, through detailed placement.
read_db $::env(BOUNDS_ODB)
set ::env(FLOW_SCRIPTS) [file normalize flow/scripts]
set ::env(BRICK_CHANNEL) 40
set ::env(EXCHANGE_GAP) 20
source flow/scripts/outline.tcl
source runs/37_bounds.tcl

proc report_inside {label} {
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
      set inside 0
      set outside 0
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] &&
            [$cell yMax] <= [$box yMax]} {
          incr inside
        } else {
          incr outside
        }
      }
      puts "$label [$region getName]: $inside inside, $outside outside"
    }
  }
}

set_thread_count 4
if {$::env(BOUNDS_TRY) eq "place"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus UNPLACED }
  }
  global_placement -density 0.62 -skip_io
} else {
  report_inside "global placement"
  detailed_placement
}
report_inside "after"
