# Routed database with the libraries of the corners in ECO_CORNERS, its parasitics and the SDC of ECO_MODE, read
# as sign-off reads them: the committed SDC from the project's root, clocks propagated, one SPEF for every corner
# (the kit has one set of extraction rules).

proc eco_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { utl::error FLW 960 "$name is not set." }
  return $default
}

set eco_mode [eco_setting ECO_MODE]
set eco_corners [eco_setting ECO_CORNERS]
set eco_spef [eco_setting ECO_SPEF]

# libraries
# The kit's clock gate passes no rising edge in OpenSTA once its SE pin is held at 1 by case analysis, as in
# shift mode, and every gated register is then left unclocked. The sequential libraries are read from copies
# that eco_stage.sh makes in ECO_LIB_DIR, without the condition on that arc.
source $::env(PLATFORM_TCL)
define_corners {*}$eco_corners
foreach corner $eco_corners {
  foreach lib $::env(${corner}_LIB_FILES) {
    set copy [file join [eco_setting ECO_LIB_DIR] [regsub {\.gz$} [file tail $lib] ""]]
    if {[string match *_SEQ_* [file tail $lib]]} {
      if {![file exists $copy]} { utl::error FLW 974 "No copy of $lib in [eco_setting ECO_LIB_DIR]." }
      set lib $copy
    }
    read_liberty -corner $corner $lib
  }
}

# database and parasitics
read_db [eco_setting ECO_ODB]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
foreach corner $eco_corners { read_spef -corner $corner $eco_spef }

# The SDC's port loads come after the SPEF, and a load set after it is timed wrongly until the SPEF is read
# again, so it is read twice.
set ::clock_tree_built 1
source constraints/$eco_mode.sdc
set_propagated_clock [all_clocks]
foreach corner $eco_corners { read_spef -corner $corner $eco_spef }

# Registers on port paths: the endpoints of the arcs from each data input and the startpoints of those into each
# output, scan ports included. Clocks and resets are left out, and scan_en and test_mode are held by case analysis.
proc port_registers {block} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                      [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    if {[catch { sta::sta_to_db_inst [get_cells -of_objects $pin] } inst] || $inst eq "NULL"} continue
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
  }
  return [dict keys $found]
}

# {corner {clock mean}} of the registers' clock arrival, in ps
proc clock_means {} {
  set means [dict create]
  foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins by_corner
    dict for {corner time} $by_corner { dict set means $corner $clock [sta::time_sta_ui $time] }
  }
  return $means
}

# {clock {corner ps}} of a register's rising clock edge, midway between early and late
proc register_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/CLK]
  set found [dict create]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners { dict set found $clock $corner [sta::time_sta_ui $time] }
  }
  return $found
}

# {offset register clock corner} of every port register and corner, in ps from its clock's mean
proc port_offsets {registers means} {
  set offsets {}
  foreach name $registers {
    dict for {clock corners} [register_arrival $name] {
      dict for {corner time} $corners {
        if {![dict exists $means $corner $clock]} continue
        lappend offsets [list [expr {$time - [dict get $means $corner $clock]}] $name $clock $corner]
      }
    }
  }
  return $offsets
}

# {earliest pin latest pin} of core_clk's registers at the slow corner, midway between early and late, in ps;
# sign-off's clock_skew_ns is the range of the same arrivals (macros aside)
proc sink_range {} {
  lassign [::clock_arrival::measure core_clk] name pins by_corner
  set values {}
  dict for {pin corners} $pins {
    if {[dict exists $corners WC]} { lappend values [list [sta::time_sta_ui [dict get $corners WC]] $pin] }
  }
  set values [lsort -real -index 0 $values]
  return [concat [lindex $values 0] [lindex $values end]]
}

# cfg_clk's mean register arrival less core_clk's at the slow corner, in ps
proc cfg_offset {} {
  set means [clock_means]
  return [expr {[dict get $means WC cfg_clk] - [dict get $means WC core_clk]}]
}

# Worst slack of a check (setup or hold) over the loaded corners, in ps, from the worst path end. OpenSTA's running
# worst slack can go stale after replace_cell: once a swapped flop's D pin lies at a lower level than the pins
# queried next, it kept that pin with a required time of 0 (setup -1058 ps, the pin's own slack being +75 ps).
proc worst_slack {check} {
  set ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e30 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# path ends below a slack in ps, one per endpoint, the worst first
proc failing_ends {check below} {
  return [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -slack_max $below \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
