source $::env(FLOW_SCRIPTS)/outline.tcl

set block [ord::get_db_block]
lassign [notch_box] notch_x notch_y die_x die_y

# rows end at the notch
# The south arm also gives up the row right under the notch. The straps keep
# their spacing to the notch obstructions, so they would stop short of that
# row's top rail and leave it unconnected.
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  if {[$box yMax] + [$site getHeight] <= $notch_y || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# nothing is placed or routed in the notch
set blockage [odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl
