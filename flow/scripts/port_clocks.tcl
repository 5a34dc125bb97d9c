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
set port_reach  25.0   ;# um: the farthest that a clock pin is moved to a net's driver
set ::port_net_share 4 ;# clock pins that one alignment may move onto any one net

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

# {net arrival x y} of every net below a clock gate, through buffers and inverters
proc port_clocks::gate_nets {gate} {
  set candidates {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      set inst [$driver getInst]
      set found [arrival [$inst getName] [[$driver getMTerm] getName]]
      if {$found ne ""} {
        lassign [center [$inst getBBox]] x y
        lappend candidates [list $net [lindex $found 1] $x $y]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} continue
        foreach out [$load getITerms] {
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

# candidates whose net has taken fewer than the share of moved pins
proc port_clocks::open_nets {candidates taken} {
  return [lmap candidate $candidates {
    set net [lindex $candidate 0]
    if {[dict exists $taken $net] && [dict get $taken $net] >= $::port_net_share} continue
    set candidate
  }]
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

  # A port register behind a clock gate moves to the net below the same gate that arrives nearest its
  # clock's mean. The gate itself stays, since its branch was balanced as a whole (balance_gates); moving it
  # for a few of its registers put u_sequencer.u_walk_gate's 95 um branch 35 ps early on run 14. A gate whose
  # registers are all on port paths is the exception: it moves as a whole, like a free-running register, since
  # the nets below it arrive together. On run 37's tree u_exch_tx.u_gate_output's 136 output registers stood
  # +62 ps from the mean before the first alignment and +92 ps after the last, with no net below the gate
  # early enough.
  set moved 0
  set delayed 0
  set ::port_clocks::failed 0
  set taken [dict create]
  set groups [dict create]
  set below [dict create]
  set gate_counts [gate_offsets $block $means]
  set port_counts [dict create]
  foreach name $registers {
    set gate [gate_of [$block findInst $name]]
    if {$gate ne ""} { dict incr port_counts [$gate getName] }
  }
  foreach name $registers {
    set inst [$block findInst $name]
    set found [arrival $name CLK]
    if {$found eq ""} continue
    lassign $found clock time
    set off [expr {$time - [dict get $means $clock]}]
    set gate [gate_of $inst]
    if {$gate eq ""} {
      dict set groups [list free $name] clock $clock
      dict set groups [list free $name] offsets [list $off]
      continue
    }
    set gate_name [$gate getName]
    if {[dict get $port_counts $gate_name] == [lindex [dict get $gate_counts $gate_name] 1]} {
      set key [list gate $gate_name]
      set offsets [expr {[dict exists $groups $key] ? [dict get $groups $key offsets] : {}}]
      dict set groups $key clock $clock
      dict set groups $key offsets [linsert $offsets end $off]
      continue
    }
    if {abs($off) <= $window} continue
    if {![dict exists $below [$gate getName]]} { dict set below [$gate getName] [gate_nets $gate] }
    set iterm [$inst findITerm CLK]
    set best [nearest_net [open_nets [dict get $below [$gate getName]] $taken] $iterm [expr {$time - $off}] $reach]
    if {$best eq "" || abs([lindex $best 1] - ($time - $off)) >= abs($off) - 4} continue
    $iterm disconnect
    $iterm connect [lindex $best 0]
    dict incr taken [lindex $best 0]
    incr moved
    utl::info FLW 948 [format "gated %s: offset %+.1f ps, clock pin to %s below %s (driver at %.0f ps)" \
      $name $off [[lindex $best 0] getName] [$gate getName] [lindex $best 1]]
  }
  estimate_parasitics -placement

  # a free-running register alone, or a gate whose registers are all port registers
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
    set best [nearest_net [open_nets [dict get $free [dict get $group clock]] $taken] $iterm $wanted $reach]
    if {$best ne "" && abs([lindex $best 1] - $wanted) < abs($off) - 4} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      dict incr taken [lindex $best 0]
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

# Gated branches
#
# The tree builder feeds each clock gate from the top of the tree and builds a tree of its own below it, and the
# branches came out up to 89 ps apart on run 14 (mean arrival of each gate's registers, 307 to 396 ps at SS). The
# offset of a branch follows the arrival at its gate's clock pin, not the depth below the gate, so each gate whose
# registers arrive off their clock's mean moves to the free-running net that corrects it, or behind delay cells
# where it is early and no net arrives late enough. Branches that differ feed each other's hold paths, which took
# 1,407 of the 3,333 hold buffers after run 14's tree.
proc port_clocks::gate_offsets {block means} {
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate [gate_of $inst]
    if {$gate eq ""} continue
    set found [arrival [$inst getName] [[[sta::sta_to_db_pin $pin] getMTerm] getName]]
    if {$found eq ""} continue
    lassign $found clock time
    dict lappend sums [$gate getName] [expr {$time - [dict get $means $clock]}]
  }
  return [dict map {gate offsets} $sums { list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $offsets] }]
}

# root mean square of the gated registers' branch offsets, in ps
proc port_clocks::rms {offsets} {
  set sum 0.0
  set count 0
  dict for {gate entry} $offsets {
    lassign $entry off registers
    set sum [expr {$sum + $registers * $off * $off}]
    incr count $registers
  }
  return [expr {sqrt($sum / $count)}]
}

proc port_clocks::spread {offsets} {
  set values [lmap {gate entry} $offsets { lindex $entry 0 }]
  set outside [llength [lmap value $values { if {abs($value) > 15} { set value } else continue }]]
  return [format "%d gated branches from %+.1f to %+.1f ps of their clock's mean, %d beyond 15 ps, %.1f ps rms" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside [rms $offsets]]
}

# Each pass moves a gate at most once and puts at most two gates on one net, because a net's arrival grows
# with the gates that it takes (run 14's tree: five lane and crossbar gates on one net ended 48 ps late). A pass
# that leaves the registers further from the mean, by the root mean square, is taken back and ends the balancing.
proc port_clocks::balance_gates {block window reach_um} {
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]
  set offsets [gate_offsets $block $means]
  utl::info FLW 955 "before balancing: [spread $offsets]"
  set moved 0
  set delayed 0
  set ::port_clocks::failed 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set free [dict create core_clk [free_nets $block core_clk] cfg_clk [free_nets $block cfg_clk]]
    set taken [dict create]
    set undo {}
    set before [rms $offsets]
    dict for {name entry} $offsets {
      lassign $entry off count
      if {abs($off) <= $window} continue
      set gate [$block findInst $name]
      set iterm [$gate findITerm CLK]
      set found [arrival $name CLK]
      if {$found eq ""} continue
      lassign $found clock now
      set wanted [expr {$now - $off}]
      set candidates [lmap candidate [dict get $free $clock] {
        if {[dict exists $taken [lindex $candidate 0]] && [dict get $taken [lindex $candidate 0]] >= 2} continue
        set candidate
      }]
      set best [nearest_net $candidates $iterm $wanted $reach]
      if {$best ne "" && abs([lindex $best 1] - $wanted) < abs($off) - 4} {
        lappend undo [list $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect [lindex $best 0]
        dict incr taken [lindex $best 0]
        incr moved
        utl::info FLW 956 [format "gate %s (%d registers): offset %+.1f ps, clock pin to %s (driver at %.0f ps, wanted %.0f)" \
          $name $count $off [[lindex $best 0] getName] [lindex $best 1] $wanted]
      } elseif {$off < -$window} {
        set missing [expr {-$off}]
        set step 0
        while {$missing > $window && $step < 4} {
          set cell [expr {$missing > 60 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
          set suffix "[regsub -all {[^A-Za-z0-9]} $name _]_${pass}_$step"
          lassign [center [$iterm getBBox]] px py
          if {![insert -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $name/CLK] \
            -buffer_name gate_clock_delay_$suffix -net_name gate_clock_$suffix \
            -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]]} break
          set missing [expr {$wanted - [lindex [arrival $name CLK] 1]}]
          incr step
          incr delayed
        }
        utl::info FLW 957 [format "gate %s (%d registers): offset %+.1f ps, %d delay cells in front of its clock pin" $name $count $off $step]
      }
    }
    estimate_parasitics -placement
    set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]
    set offsets [gate_offsets $block $means]
    utl::info FLW 959 "after balancing pass $pass: $moved gates moved, $delayed delay cells in all; [spread $offsets]"
    if {[rms $offsets] < $before} continue

    foreach entry $undo {
      lassign $entry iterm net
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]
    set offsets [gate_offsets $block $means]
    utl::info FLW 954 "pass $pass taken back ([llength $undo] gates): [spread $offsets]"
    break
  }
}
