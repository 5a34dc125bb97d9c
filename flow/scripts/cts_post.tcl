# signoff's mean clock arrival procedures; the SDC of the placed design was written flat, without them
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/port_clocks.tcl
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
set gate_reach 60.0   ;# um: the farthest that a gate's clock pin is moved to a net's driver

# The tree is built. The cfg_clk delay, the gated branches and the macro clocks go in first; the SDC is then read
# again, once, so that the port budgets count from the registers' mean clock arrival on the finished tree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# mean register arrival of a clock at the first corner, in ps
proc mean_arrival {clock} {
  set means [lindex [::clock_arrival::measure $clock] 2]
  set ::tree_corner [lindex [dict keys $means] 0]
  return [sta::time_sta_ui [dict get $means $::tree_corner]]
}

proc driver_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set key [list core_clk $::tree_corner rise]
  if {![dict exists $found $key]} { return "" }
  return [sta::time_sta_ui [dict get $found $key]]
}

proc center {shape} {
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

# cfg_clk is built to core_clk's insertion delay: buffers at its root make up the difference, BUFx4 while more
# than 25 ps is missing and BUFx2 for the rest. Run 14's delay cells (HB4 and HB1) matched core_clk at SS but left
# cfg_clk 24 ps early at FF, because they speed up more than the buffers of core_clk's tree. The cells stand
# beside the tree's root buffer, since a cell at the port drove the long wire to it at 320 ps of slew on run 12.
# Only input pins move to each new cell: with the last cell's own output among the loads, 24 cells left cfg_clk
# at 229 ps against core_clk's 356 on run 13's first tree.
proc cfg_root_delay {block} {
  set cfg_mean [mean_arrival cfg_clk]
  set core_mean [mean_arrival core_clk]
  set root [[$block findBTerm cfg_clk] getNet]
  set last ""
  for {set index 0} {$index < $::cfg_cells} {incr index} {
    set last [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] cfg_clk_delay_$index*] 0]
    set root [[[$block findInst $last] findITerm Y] getNet]
  }
  if {$::cfg_cells == 0} {
    lassign [center [[[lindex [$root getITerms] 0] getInst] getBBox]] ::cfg_x ::cfg_y
  }
  set without_last ""
  while {$core_mean - $cfg_mean > 8 && $::cfg_cells < 40} {
    set without_last $cfg_mean
    set missing [expr {$core_mean - $cfg_mean}]
    set cell [expr {$missing > 25 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    set index $::cfg_cells
    insert_buffer -buffer_cell $cell -net [$root getName] -load_pins $loads \
      -buffer_name cfg_clk_delay_$index -net_name cfg_clk_delayed_$index \
      -location [list [expr {$::cfg_x / 1000.0 + 1.0 * ($index / 20)}] [expr {$::cfg_y / 1000.0 + 1.0 + $index % 20}]]
    set last [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] cfg_clk_delay_$index*] 0]
    set root [[[$block findInst $last] findITerm Y] getNet]
    incr ::cfg_cells
    estimate_parasitics -placement
    set cfg_mean [mean_arrival cfg_clk]
  }

  # The last root cell can overshoot by more than was missing (26 ps late on release 1.2's first tree), so its
  # size is chosen by the measured result, and a cell just added comes out again where cfg_clk lands closer
  # without it.
  if {$last ne ""} {
    set best_cell [[[$block findInst $last] getMaster] getName]
    set best_error [expr {abs($cfg_mean - $core_mean)}]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
      replace_cell $last $cell
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival cfg_clk] - $core_mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best_cell $cell
      }
    }
    replace_cell $last $best_cell
    estimate_parasitics -placement
    set cfg_mean [mean_arrival cfg_clk]
    if {$without_last ne "" && $best_error > $core_mean - $without_last} {
      set cell [$block findInst $last]
      set input_net [[$cell findITerm A] getNet]
      set output_net [[$cell findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      set cfg_mean [mean_arrival cfg_clk]
      incr ::cfg_cells -1
    }
  }
  utl::info FLW 933 [format "cfg_clk mean arrival %.0f ps against core_clk %.0f ps after %d root cells" $cfg_mean \
    $core_mean $::cfg_cells]
}

set ::cfg_cells 0
cfg_root_delay $block

# Gated branches to their clock's mean, before the macros take their clock from the free-running tree
port_clocks::balance_gates $block $port_window $gate_reach

# Free-running registers. The tree builder gives the few ungated registers a sparse tree of their own, whose
# leaves reach across the die and arrive after the gated branches (release 1.2's first tree: u_core_reset.stage1
# 75 um from its leaf buffer, and the ungated lane and sequencer registers 30 to 100 ps past the mean). Each
# register that is late or far from its driver moves to a free-running net within 25 um that arrives nearer
# the mean, at most four to a net.
set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]

# The ungated registers' tree (core_clk_regs) is balanced as a whole first, as a gated branch is: its root buffer
# moves to the free-running net that corrects the registers' mean offset. On release 1.2's first trees it stood
# behind five delay buffers of the tree builder, and 113 of the 150 latest sinks were its registers.
set regs_root [$block findNet core_clk_regs]
if {$regs_root ne "NULL" && [$regs_root getFirstOutput] ne "NULL"} {
  set offsets {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [port_clocks::gate_of $inst] ne ""} continue
    set found [port_clocks::arrival [$inst getName] CLK]
    if {$found eq "" || [lindex $found 0] ne "core_clk"} continue
    lappend offsets [expr {[lindex $found 1] - [dict get $means core_clk]}]
  }
  set offset [expr {[llength $offsets] ? [tcl::mathop::+ {*}$offsets] / [llength $offsets] : 0.0}]
  set root_buffer [[$regs_root getFirstOutput] getInst]
  set root_input [$root_buffer findITerm A]
  set input_time [lindex [port_clocks::arrival [$root_buffer getName] A] 1]
  if {$offset > $port_window && $input_time ne ""} {
    # only nets ahead of the root buffer, never its own subtree
    set earlier [lmap candidate [port_clocks::free_nets $block core_clk] {
      if {[lindex $candidate 1] >= $input_time} continue
      set candidate
    }]
    set best [port_clocks::nearest_net $earlier $root_input \
      [expr {$input_time - $offset}] [expr {80 * [$block getDbUnitsPerMicron]}]]
    if {$best ne "" && abs([lindex $best 1] - $input_time + $offset) < abs($offset) - 4} {
      $root_input disconnect
      $root_input connect [lindex $best 0]
      estimate_parasitics -placement
      set means [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]]
    }
  }
  utl::info FLW 938 [format "ungated registers %+.1f ps from core_clk's mean; their root buffer %s is fed from %s" \
    $offset [$root_buffer getName] [[$root_input getNet] getName]]
}

set free [dict create core_clk [port_clocks::free_nets $block core_clk] cfg_clk [port_clocks::free_nets $block cfg_clk]]
set near [expr {25 * [$block getDbUnitsPerMicron]}]
set taken [dict create]
set moved 0
set buffered 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [port_clocks::gate_of $inst] ne ""} continue
  set iterm [$inst findITerm CLK]
  set driver [[$iterm getNet] getFirstOutput]
  set found [port_clocks::arrival [$inst getName] CLK]
  if {$driver eq "NULL" || $found eq ""} continue
  lassign $found clock time
  set off [expr {$time - [dict get $means $clock]}]
  lassign [center [$iterm getBBox]] px py
  lassign [center [[$driver getInst] getBBox]] dx dy
  set far [expr {abs($px - $dx) + abs($py - $dy) > $near}]
  if {abs($off) <= $port_window && !$far} continue
  set driver_time [lindex [port_clocks::arrival [[$driver getInst] getName] [[$driver getMTerm] getName]] 1]
  set best [port_clocks::nearest_net [port_clocks::open_nets [dict get $free $clock] $taken] $iterm \
    [expr {$driver_time - $off}] $near]
  set error [expr {$best eq "" ? 1e9 : abs([lindex $best 1] - $driver_time + $off)}]
  if {$far && $error > $port_window} {
    # no net near enough at the right time: one from twice as far, through a buffer of its own beside the pin
    set best [port_clocks::nearest_net [dict get $free $clock] $iterm [expr {[dict get $means $clock] - 35}] [expr {2 * $near}]]
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [lindex $best 0]
    set suffix [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    port_clocks::insert -buffer_cell BUFx4_ASAP7_75t_L -net [[lindex $best 0] getName] -load_pins [list [$inst getName]/CLK] \
      -buffer_name free_clock_buffer_$suffix -net_name free_clock_$suffix \
      -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
    incr buffered
    continue
  }
  if {$best eq "" || (!$far && $error >= abs($off) - 4)} continue
  $iterm disconnect
  $iterm connect [lindex $best 0]
  dict incr taken [lindex $best 0]
  incr moved
}
estimate_parasitics -placement
utl::info FLW 937 "$moved free-running registers moved nearer their clock's mean or their driver, $buffered behind a buffer of their own."

# Macro clocks. Each macro is clocked about 60 ps before the registers' mean arrival, from a free-running tree
# net driven within 60 um of its clock pin.
set lead 60.0
set reach [expr {60 * [$block getDbUnitsPerMicron]}]

set buffer_delay 37.0
set target [expr {[mean_arrival core_clk] - $lead}]

# only nets of the free-running tree: from the core_clk port through buffers and inverters, never past a gate
set candidates {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [driver_arrival $driver]
      if {$arrival ne ""} {
        lassign [center [[$driver getInst] getBBox]] x y
        lappend candidates [list $net $arrival $x $y]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
      }
    }
  }
  set front $next
}
utl::info FLW 934 "[llength $candidates] free-running clock nets to choose from."

# the candidate nearest the wanted arrival within reach of a point: {net arrival} or ""
proc nearest_candidate {candidates px py wanted reach} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    if {abs($x - $px) + abs($y - $py) > $reach} continue
    set cost [expr {abs($arrival - $wanted)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival]
    }
  }
  return $best
}

# Each macro gets a BUFx8 of its own beside its clock pin (25 fF), fed from the chosen net. The buffer and its
# wire add about 37 ps at the slow corner, and one correction follows the measured arrival.
foreach entry $::macro_clock_pins {
  lassign $entry name original
  set pin [[$block findInst $name] findITerm clk]
  lassign [center [$pin getBBox]] px py
  set best [nearest_candidate $candidates $px $py [expr {$target - $buffer_delay}] $reach]
  if {$best eq ""} {
    utl::error FLW 931 "No clock net within reach of $name."
  }
  lassign $best net arrival
  $pin connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins [list $name/clk] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
  estimate_parasitics -placement
  set at_pin [lindex [port_clocks::arrival $name clk] 1]

  set error [expr {$at_pin - $target}]
  if {abs($error) > 10} {
    set buffer_input [[[$pin getNet] getFirstOutput] getInst]
    set input [$buffer_input findITerm A]
    set better [nearest_candidate $candidates $px $py [expr {$arrival - $error}] $reach]
    if {$better ne "" && [lindex $better 0] ne [$input getNet]} {
      $input disconnect
      $input connect [lindex $better 0]
      lassign $better net arrival
      estimate_parasitics -placement
      set at_pin [lindex [port_clocks::arrival $name clk] 1]
    }
  }
  utl::info FLW 932 [format "%s clock from %s, driver at %.0f ps, %.0f ps at the pin against a target of %.0f ps" \
    $name [$net getName] $arrival $at_pin $target]
}

# Clock-pin slew, then the registers on port paths near their clock's mean arrival. The pins that the
# alignment moved may have long wires, so the slew is repaired once more, and a buffer that this repair puts in
# front of late pins also delays any port register among them (+27.9 to +45.9 ps on run 13's tree). The
# registers are therefore aligned again after it, and the slew is checked a last time.
clock_slew::repair $block $clock_slew_limit
port_clocks::align $block $port_window $port_reach
clock_slew::repair $block $clock_slew_limit
port_clocks::align $block $port_window $port_reach
clock_slew::repair $block $clock_slew_limit
port_clocks::report $block [port_clocks::registers $block] \
  [dict create core_clk [mean_arrival core_clk] cfg_clk [mean_arrival cfg_clk]] "after the last slew repair"

# chains by clock leaf, before hold repair
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# The port budgets follow the tree that now stands. The balancing, the macro clocks, the port alignment and the
# SDC's derates move core_clk's mean (340 to 382 ps on release 1.2's first tree), so cfg_clk's root is matched to
# it once more under the SDC, which is then read again for cfg_clk's budgets.
source $::env(PROJECT_SDC)
estimate_parasitics -placement
cfg_root_delay $block
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# A trial of a new clock period reads the paths as the tree leaves them, so it can stop here (CTS_SKIP_REPAIR=1)
# and the stage writes the tree without timing repair.
if {[info exists ::env(CTS_SKIP_REPAIR)] && $::env(CTS_SKIP_REPAIR)} {
  utl::warn FLW 983 "Timing repair skipped: CTS_SKIP_REPAIR is set."
  return
}
repair_timing_helper -setup

# Hold repair takes the kit's hold buffers, which the flow's other steps may not use. An HB4xp67 gives about
# three times the hold delay of a BUFx2 at FF.
set hold_buffers [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_buffers

# An input's minimum delay is 0 at the mean clock arrival, so nearly every input bit misses hold at FF by about
# 45 ps (1,411 of release 1.2's first 3,677 hold buffers served inputs). The port's own buffer becomes a hold
# buffer where its output misses hold and has the setup slack for an HB4xp67 at SS (about 100 ps more than a
# BUFx2; a stream enable into a clock gate missed setup by 96 ps without that condition).
set port_swaps 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode}} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUFx* [[$buffer getMaster] getName]]} continue
  set output [get_pins [$buffer getName]/Y]
  if {[get_property $output slack_min] >= 0 || [get_property $output slack_max] < 150} continue
  replace_cell [$buffer getName] HB4xp67_ASAP7_75t_R
  incr port_swaps
}
estimate_parasitics -placement
utl::info FLW 936 "$port_swaps input port buffers made hold buffers."
repair_timing_helper -hold
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
