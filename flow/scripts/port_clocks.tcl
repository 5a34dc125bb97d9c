# Port registers near their clock's mean arrival
#
# The port budgets count from the mean arrival, so a register on a port path
# that is clocked far from it moves the budget. A group of port registers behind
# one clock gate moves with the gate: its clock pin goes to the free-running net
# that corrects the group's mean offset, or behind delay cells where the group
# is early and no net arrives late enough. A port register on the free-running
# tree moves to the free net that arrives nearest the mean.

namespace eval port_clocks {}

set port_window 12.0   ;# ps: groups closer than this to the mean stay where they are
set port_reach  40.0   ;# um: the farthest that a clock pin is moved to a net's driver

# The registers (not gates or macros) on port paths, as the timer sees them: the
# endpoints of the timing arcs from each data input, and the startpoints of those
# into each output. The chains' first and last flops count too, since scan_in
# and scan_out have port budgets. Clock, reset, scan-enable and test-mode ports
# are left out: the resets are bounded as asynchronous, and scan_en and
# test_mode are held by case analysis in both sign-off modes. Run 12's walk of
# the netlist left out the scan ports. The register that sign-off found 56.5 ps
# from the mean, u_sequencer.read_pair[1], lies on no functional port path (it
# feeds only the brick read enables); on run 13's placement it is the first flop
# of chain 2.
proc port_clocks::registers {block} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
  }
  set found [dict create]
  set pins [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    # ports among the startpoints have no cell
    if {[catch { sta::sta_to_db_inst [get_cells -of_objects $pin] } inst] || $inst eq "NULL"} continue
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set found [$inst getName] 1 }
  }
  return [dict keys $found]
}

# rising-edge clock arrival at an instance pin, midway between early and late, at the tree's corner, in ps
proc port_clocks::arrival {inst_name pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $inst_name/$pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $::tree_corner]} { return [list $clock [sta::time_sta_ui [dict get $corners $::tree_corner]]] }
  }
  return ""
}

# the clock gate above a register's clock pin, through buffers and inverters, or "" for the free-running tree
proc port_clocks::gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return [$driver getInst] }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
}

# {net arrival x y} of every free-running net of a clock: from its port through buffers and inverters
proc port_clocks::free_nets {block port} {
  set candidates {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set found [arrival [$inst getName] [[$driver getMTerm] getName]]
        if {$found ne ""} {
          lassign [center [$inst getBBox]] x y
          lappend candidates [list $net [lindex $found 1] $x $y]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return $candidates
}

# the free net within reach of a pin whose driver arrives nearest the wanted time: {net arrival} or ""
proc port_clocks::nearest_net {candidates iterm wanted reach} {
  lassign [center [$iterm getBBox]] px py
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net time x y
    if {abs($x - $px) + abs($y - $py) > $reach} continue
    if {$net eq [$iterm getNet]} continue
    set cost [expr {abs($time - $wanted)}]
    if {$cost < $best_cost} { set best_cost $cost; set best [list $net $time] }
  }
  return $best
}

proc port_clocks::report {block registers means label} {
  set worst 0.0
  set outside 0
  foreach name $registers {
    set found [arrival $name CLK]
    if {$found eq ""} continue
    lassign $found clock time
    set off [expr {$time - [dict get $means $clock]}]
    if {abs($off) > abs($worst)} { set worst $off }
    if {abs($off) > 25} { incr outside }
  }
  utl::info FLW 941 [format "%s: %d port registers, worst offset %+.1f ps from their clock's mean, %d beyond 25 ps" \
    $label [llength $registers] $worst $outside]
}

# insert_buffer on a clock pin; the pins moved before it change nets behind the
# estimator's back, and insert_buffer stopped with EST-0104 (inconsistent
# parasitics state) on run 13's first tree. The parasitics are estimated first,
# and a second failure is reported and the pin left where it is.
proc port_clocks::insert {args} {
  estimate_parasitics -placement
  if {[catch {insert_buffer {*}$args} message]} {
    utl::warn FLW 947 "insert_buffer $args failed: $message"
    incr ::port_clocks::failed
    return 0
  }
  estimate_parasitics -placement
  return 1
}

proc port_clocks::align {block window reach_um} {
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set registers [registers $block]
  set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]
  report $block $registers $means "before alignment"

  # groups: a clock gate with the offsets of its port registers, or a free-running register alone
  set groups [dict create]
  foreach name $registers {
    set inst [$block findInst $name]
    set found [arrival $name CLK]
    if {$found eq ""} continue
    lassign $found clock time
    set off [expr {$time - [dict get $means $clock]}]
    set gate [gate_of $inst]
    set key [expr {$gate eq "" ? [list free $name] : [list gate [$gate getName]]}]
    dict set groups $key clock $clock
    dict lappend groups $key offsets $off
  }

  set moved 0
  set delayed 0
  set ::port_clocks::failed 0
  set free [dict create core_clk [free_nets $block core_clk] cfg_clk [free_nets $block cfg_clk]]
  dict for {key group} $groups {
    lassign $key kind name
    set offsets [dict get $group offsets]
    set off [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($off) <= $window} continue
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set now [lindex [arrival $name CLK] 1]
    set wanted [expr {$now - $off}]
    set best [nearest_net [dict get $free [dict get $group clock]] $iterm $wanted $reach]
    if {$best ne "" && abs([lindex $best 1] - $wanted) < abs($off) - 4} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
      utl::info FLW 942 [format "%s %s: mean offset %+.1f ps, clock pin to %s (driver at %.0f ps, wanted %.0f)" \
        $kind $name $off [[lindex $best 0] getName] [lindex $best 1] $wanted]
    } elseif {$off < 0} {
      # early, and no net arrives late enough: delay cells in front of the clock pin
      set missing [expr {-$off}]
      set count 0
      while {$missing > $window && $count < 4} {
        set cell [expr {$missing > 60 ? "HB1xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set net [$iterm getNet]
        set suffix "[regsub -all {[^A-Za-z0-9]} $name _]_$count"
        lassign [center [$iterm getBBox]] px py
        if {![insert -buffer_cell $cell -net [$net getName] -load_pins [list $name/CLK] \
          -buffer_name port_clock_delay_$suffix -net_name port_clock_$suffix \
          -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]]} break
        set missing [expr {$wanted - [lindex [arrival $name CLK] 1]}]
        incr count
        incr delayed
      }
      utl::info FLW 943 [format "%s %s: mean offset %+.1f ps, %d delay cells in front of its clock pin" $kind $name $off $count]
    } elseif {$off > 20} {
      # late, and no net within reach arrives early enough: an earlier net from further away, through a
      # buffer of its own beside the pin (about 30 ps), corrected twice from the measured arrival
      set best [nearest_net [dict get $free [dict get $group clock]] $iterm [expr {$wanted - 30}] [expr {2 * $reach}]]
      if {$best eq ""} {
        utl::warn FLW 944 [format "%s %s: mean offset %+.1f ps, and no free net arrives early enough" $kind $name $off]
        continue
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      estimate_parasitics -placement
      set suffix [regsub -all {[^A-Za-z0-9]} $name _]
      lassign [center [$iterm getBBox]] px py
      if {![insert -buffer_cell BUFx4_ASAP7_75t_L -net [[lindex $best 0] getName] -load_pins [list $name/CLK] \
        -buffer_name port_clock_buffer_$suffix -net_name port_clock_$suffix \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]]} continue
      set buffer_input [[[$iterm getNet] getFirstOutput] getInst]
      set input [$buffer_input findITerm A]
      for {set step 0} {$step < 2} {incr step} {
        set error [expr {[lindex [arrival $name CLK] 1] - $wanted}]
        if {abs($error) < 8} break
        set feed [nearest_net [dict get $free [dict get $group clock]] $input \
          [expr {[lindex $best 1] - $error}] [expr {2 * $reach}]]
        if {$feed eq "" || abs([lindex $feed 1] - [lindex $best 1] + $error) > abs($error) - 3} break
        $input disconnect
        $input connect [lindex $feed 0]
        set best $feed
        estimate_parasitics -placement
      }
      incr moved
      utl::info FLW 946 [format "%s %s: mean offset %+.1f ps, clock pin behind a buffer from %s (driver at %.0f ps), now %.0f ps against %.0f" \
        $kind $name $off [[lindex $best 0] getName] [lindex $best 1] [lindex [arrival $name CLK] 1] $wanted]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 945 "$moved clock pins moved, $delayed delay cells inserted for port registers, $::port_clocks::failed insertions failed."
  report $block $registers [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]] "after alignment"
}
