# Chains and gate-level netlist of the database that SCAN_ODB names, for the scan shift simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set chain_count 8

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

# Scan data may pass buffers, inverters and lockup latches on its way to the
# next SI. Each result is {target inversions latches}, the target being an
# instance or a port, latches the lockup latches passed since the last flop.
proc next_in_chain {net inversions {latches {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inversions $latches] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list $inst $inversions $latches]
    } elseif {[is_repeater $master] || ([string match DLL* $master] && $pin eq "D")} {
      set step [expr {$inversions + [string match *INV* $master]}]
      set passed [expr {[string match DLL* $master] ? [concat $latches [list $inst]] : $latches}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_in_chain [$output getNet] $step $passed]
        }
      }
    }
  }
  return $found
}

proc target_name {target} {
  if {[string match *dbInst* $target]} { return [$target getName] }
  return $target
}

# The clock port behind a clock pin, through the tree's buffers and the gates
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  if {$net eq "NULL"} { return none }
  set name [$net getName]
  if {[dict exists $clock_roots $name]} { return [dict get $clock_roots $name] }
  set root undriven
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_repeater $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root "$master [$inst getName]"
    }
  }
  dict set clock_roots $name $root
  return $root
}

# What drives a net, looking through buffers and inverters
proc source_of {net} {
  if {$net eq "NULL"} { return none }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      return [source_of [[$inst findITerm A] getNet]]
    } elseif {[is_sequential $master] && [$inst findITerm CLK] ne "NULL"} {
      return "flop [clock_root [[$inst findITerm CLK] getNet]] [$inst getName]"
    } elseif {[string match TIE* $master]} {
      return tie
    }
    return "logic $master"
  }
  return none
}

# trace
set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[is_sequential $master] && ![string match ICG* $master]} {
    lappend unscanned [$inst getName]
  }
}
set chains {}
set chain_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chains [list chain $chain broken 0 no_scan_in]
    lappend chain_flops {}
    continue
  }
  set flops {}
  set inversions 0
  set latches_before [dict create]
  set next [next_in_chain [$bterm getNet] 0]
  while {[llength $next] == 1 && [lindex $next 0 0] ne $port && [llength $flops] <= $scan_flops} {
    lassign [lindex $next 0] inst inversions latches
    dict set latches_before $inst $latches
    lappend flops $inst
    set next [next_in_chain [[$inst findITerm QN] getNet] $inversions]
  }
  lappend chain_flops $flops
  if {[llength $next] != 1 || [lindex $next 0 0] ne $port} {
    set reached [lmap entry $next {target_name [lindex $entry 0]}]
    lappend chains [list chain $chain broken [llength $flops] next=[join $reached ,]]
    continue
  }
  set inversions [lindex $next 0 1]

  # clock domains along the chain. A switch between clock ports needs one
  # lockup latch clocked from the launching flop's port; a latch elsewhere is
  # counted as misplaced.
  set domains [dict create]
  set switches 0
  set unlocked 0
  set lockups 0
  set misplaced 0
  set previous ""
  foreach inst $flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set latches [dict get $latches_before $inst]
    incr lockups [llength $latches]
    dict incr domains $root
    if {$previous ne "" && $root ne $previous} {
      incr switches
      if {[llength $latches] != 1 || [clock_root [[[lindex $latches 0] findITerm CLK] getNet]] ne $previous} {
        incr unlocked
      }
    } elseif {[llength $latches]} {
      incr misplaced [llength $latches]
    }
    set previous $root
  }
  set tail_latches [lindex $next 0 2]
  incr lockups [llength $tail_latches]
  incr misplaced [llength $tail_latches]

  # The last flop's D, to tell a synchronizer's first stage
  set last [lindex $flops end]
  set source [source_of [[$last findITerm D] getNet]]
  set domain_list [join [lmap {name count} $domains {string cat $name : $count}] ,]
  lappend chains [list chain $chain length [llength $flops] inversions $inversions domains $domain_list \
    switches $switches lockups $lockups unlocked $unlocked misplaced $misplaced last_clock $previous last_d [string map {" " :} $source] last [$last getName]]
}
set chained 0
foreach flops $chain_flops { incr chained [llength $flops] }

set record [open $::env(SCAN_CHAINS) w]
puts $record "scan_flops $scan_flops chained $chained"
puts $record "unscanned [llength $unscanned] [join $unscanned " "]"
foreach line $chains {
  puts $record [join $line " "]
  puts [join $line " "]
}
close $record

# The bad case: SI of two flops a third and two thirds down one chain are
# swapped, in memory only, so that the netlist no longer matches the trace.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
  set flops [lindex $chain_flops $::env(SCAN_BREAK)]
  set first [lindex $flops [expr {[llength $flops] / 3}]]
  set second [lindex $flops [expr {2 * [llength $flops] / 3}]]
  if {$first eq "" || $second eq "" || $first eq $second} {
    puts "FAIL: chain $::env(SCAN_BREAK) is too short to break"
    exit 1
  }
  set first_si [$first findITerm SI]
  set second_si [$second findITerm SI]
  set first_net [$first_si getNet]
  set second_net [$second_si getNet]
  $first_si disconnect
  $second_si disconnect
  $first_si connect $second_net
  $second_si connect $first_net
  puts "broken copy: chain $::env(SCAN_BREAK), SI of [$first getName] and [$second getName] swapped"
}

write_verilog $::env(SCAN_NETLIST)
