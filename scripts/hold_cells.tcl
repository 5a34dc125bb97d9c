# Hold cells by kind of endpoint, and the placed cells, on one database
#
# A hold cell is a buffer that the resizer's hold repair inserted (its names begin with "hold"). Each is counted
# once, by the endpoints of the chain of hold cells that it belongs to: a scan data input (SI), a register fed
# from an input port (through the port's own buffer at most), or any other data pin. Placed cells are the standard
# cells that the detailed placer moves, as release 1.0 counted its 50,280: macros, tap cells, fill and decap left
# out, and spare cells counted apart.
#
# HOLD_ODB         database to count
# HOLD_STAGE       label for the report (tree, route, final)
# HOLD_MAX         bound on the hold cells, else none
# PLACED_MAX       bound on the placed cells, spares aside, else none
# HOLD_BAD_INPUT   1: add that many unplaced hold-named buffers to the loaded copy first, so the bound must fail

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "database"}]

proc is_hold {inst} { string match hold* [$inst getName] }

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# the net in front of a chain of hold cells
proc chain_source {inst} {
  set net [input_of $inst]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} { return $net }
    set net [input_of [$driver getInst]]
  }
  return $net
}

# pins behind a chain of hold cells, other than hold cells
proc chain_loads {inst} {
  set loads {}
  set front [list [output_of $inst]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_hold [$iterm getInst]]} {
          lappend next [output_of [$iterm getInst]]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return $loads
}

# an input port, or a port buffer that the port alone drives
proc from_input_port {net} {
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  set feed [input_of $inst]
  if {$feed eq "NULL"} { return 0 }
  foreach bterm [$feed getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

if {[info exists ::env(HOLD_BAD_INPUT)] && $::env(HOLD_BAD_INPUT) > 0} {
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  for {set index 0} {$index < $::env(HOLD_BAD_INPUT)} {incr index} {
    odb::dbInst_create $block $master hold_bad_input_$index
  }
}

set kinds [dict create {input port} 0 {scan data input} 0 {data pin} 0 unconnected 0]
set masters [dict create]
set placed 0
set spares 0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr placed
  if {![is_hold $inst]} continue

  incr hold
  dict incr masters $name
  set loads [chain_loads $inst]
  if {![llength $loads]} {
    dict incr kinds unconnected
  } elseif {[llength [lsearch -all -inline [lmap iterm $loads {[$iterm getMTerm] getName}] SI]]} {
    dict incr kinds {scan data input}
  } elseif {[from_input_port [chain_source $inst]]} {
    dict incr kinds {input port}
  } else {
    dict incr kinds {data pin}
  }
}

puts [format "hold cells, %s: %d (input port %d, scan data input %d, data pin %d, unconnected %d)" $stage $hold \
  [dict get $kinds {input port}] [dict get $kinds {scan data input}] [dict get $kinds {data pin}] \
  [dict get $kinds unconnected]]
puts "hold cells by kind of cell: [lsort -stride 2 -index 0 $masters]"
puts [format "placed cells, %s: %d, spares aside (%d spare cells)" $stage $placed $spares]

set failed 0
if {[info exists ::env(HOLD_MAX)] && $hold > $::env(HOLD_MAX)} {
  puts "FAIL: hold_cells: $hold hold cells, above $::env(HOLD_MAX)"
  set failed 1
}
if {[info exists ::env(PLACED_MAX)] && $placed > $::env(PLACED_MAX)} {
  puts "FAIL: hold_cells: $placed placed cells, above $::env(PLACED_MAX)"
  set failed 1
}
if {[dict get $kinds unconnected]} {
  puts "FAIL: hold_cells: [dict get $kinds unconnected] hold cells drive nothing"
  set failed 1
}
if {$failed} { exit 1 }
puts "PASS: hold_cells: $stage"
