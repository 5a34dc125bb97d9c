# Scan chains stitched again on the built tree, each stretch grouped by clock leaf, before hold repair
namespace eval scan_order {}

proc scan_order::is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan target behind a net, through repeaters: {target repeaters}, the target a flop, a lockup latch or a
# scan_out port, or "" where the net reaches no such target or several.
proc scan_order::successor {net} {
  set found {}
  set passed {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $inst
    } elseif {[scan_order::is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      lassign [scan_order::successor $output] target repeaters
      if {$target ne ""} {
        lappend found $target
        set passed [concat $passed [list $inst] $repeaters]
      }
    }
  }
  if {[llength $found] != 1} { return [list "" {}] }
  return [list [lindex $found 0] $passed]
}

# The clock port behind a clock net, through the tree's buffers and inverters and the gates
proc scan_order::clock_port {net} {
  set name [$net getName]
  if {[info exists ::scan_order::ports($name)]} { return $::scan_order::ports($name) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  set driver [$net getFirstOutput]
  if {$port eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set port [scan_order::clock_port [$input getNet]] }
  }
  set ::scan_order::ports($name) $port
  return $port
}

# The clock gate above a clock net, through the tree's buffers and inverters, or the clock port
proc scan_order::gate {net} {
  set name [$net getName]
  if {[info exists ::scan_order::gates($name)]} { return $::scan_order::gates($name) }
  set gate ""
  foreach bterm [$net getBTerms] { set gate [$bterm getName] }
  set driver [$net getFirstOutput]
  if {$gate eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } elseif {[[$inst findITerm A] getNet] ne "NULL"} {
      set gate [scan_order::gate [[$inst findITerm A] getNet]]
    }
  }
  set ::scan_order::gates($name) $gate
  return $gate
}

# Removes repeaters left driving nothing, back to the net that feeds them.
proc scan_order::remove_unread {inst} {
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} return
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [scan_order::is_repeater [$driver getInst]]} {
    scan_order::remove_unread [$driver getInst]
  }
}

# Hops whose two flops share a leaf net, and the hops' length in um
proc scan_order::hops {chains} {
  set inside 0
  set total 0
  set length 0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      incr total
      if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} { incr inside }
      lassign [$from getLocation] x1 y1
      lassign [$to getLocation] x2 y2
      incr length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%d of %d hops inside one leaf, %.0f um of hops" $inside $total [expr {double($length) / $units}]]
}

set block [ord::get_db_block]
set chain_count 8

# chains as stitched, with what fed each flop and latch and the repeaters on the way
set chains {}
set stages {}
set fed_by [dict create]
set hop_repeaters [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set source port
  set flops {}
  set latches {}
  while {1} {
    lassign [scan_order::successor $net] target repeaters
    if {$target eq ""} { utl::error FLW 927 "Chain $chain breaks after [llength $flops] flops." }
    if {[string match scan_out* $target]} break
    dict set fed_by $target $source
    dict set hop_repeaters $target $repeaters
    if {[string match DLL* [[$target getMaster] getName]]} {
      lappend latches [list [llength $flops] $target]
      set net [[$target findITerm Q] getNet]
    } else {
      lappend flops $target
      set net [[$target findITerm QN] getNet]
    }
    set source $target
  }
  if {$target ne "scan_out\[$chain\]"} { utl::error FLW 927 "Chain $chain ends at $target." }
  lappend chains $flops
  lappend stages $latches
}
set before [scan_order::hops $chains]

# New order. A chain keeps its slice, its halves, its first and last flop and its clock order, so only the order
# inside a stretch of one half and one clock port changes. Within a gate, the flops of one leaf net follow each
# other, since a hop inside a leaf has no skew for hold repair to cover. The flops stay grouped by clock gate
# first, gates and leaves by mean height as stitched: leaves in height order alone put hops between leaves of
# different gates, whose skew cost more hold repair than the hops inside leaves saved.
set ordered {}
foreach flops $chains {
  set half [expr {[llength $flops] / 2}]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set stretches {}
  set key ""
  set index 0
  foreach inst $flops {
    set side [expr {$index < $half ? "north" : "south"}]
    set port [scan_order::clock_port [[$inst findITerm CLK] getNet]]
    if {"$side $port" ne $key} {
      lappend stretches [list $side {}]
      set key "$side $port"
    }
    lset stretches end 1 [concat [lindex $stretches end 1] [list $inst]]
    incr index
  }

  set chain_order {}
  foreach stretch $stretches {
    lassign $stretch side members
    set direction [expr {$side eq "north" ? "-increasing" : "-decreasing"}]
    set by_gate [dict create]
    foreach inst $members {
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend by_gate [scan_order::gate $leaf] [list [lindex [$inst getLocation] 1] $inst $leaf]
    }

    # gates by mean height, the first flop's gate first and the last flop's gate last
    set gates {}
    dict for {gate entries} $by_gate {
      set mean [expr {double([tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]) / [llength $entries]}]
      set gate_flops [lmap entry $entries {lindex $entry 1}]
      set rank [expr {$first in $gate_flops ? -1 : ($last in $gate_flops ? 1 : 0)}]
      lappend gates [list $mean $entries $rank]
    }
    set gates [lsort -integer -index 2 [lsort $direction -real -index 0 $gates]]

    # then each gate's leaves and each leaf's flops by height
    foreach gate $gates {
      set leaves [dict create]
      foreach entry [lsort $direction -integer -index 0 [lindex $gate 1]] {
        dict lappend leaves [lindex $entry 2] [lindex $entry 1]
      }
      set keyed {}
      dict for {leaf leaf_flops} $leaves {
        set heights [lmap inst $leaf_flops {lindex [$inst getLocation] 1}]
        lappend keyed [list 0 [expr {double([tcl::mathop::+ {*}$heights]) / [llength $heights]}] $leaf_flops $leaf]
      }
      set keyed [lsort $direction -real -index 1 $keyed]

      # The chain's ends stay where they are, and a gate goes on in the leaf where the last one ended.
      set previous_leaf [expr {[llength $chain_order] ? [[[lindex $chain_order end] findITerm CLK] getNet] : ""}]
      set keyed [lmap item $keyed {
        lassign $item rank mean leaf_flops leaf
        if {$first in $leaf_flops} {
          list -2 $mean [concat [list $first] [lsearch -all -inline -exact -not $leaf_flops $first]]
        } elseif {$last in $leaf_flops} {
          list 1 $mean [concat [lsearch -all -inline -exact -not $leaf_flops $last] [list $last]]
        } elseif {$leaf eq $previous_leaf} {
          list -1 $mean $leaf_flops
        } else {
          list 0 $mean $leaf_flops
        }
      }]
      foreach item [lsort -integer -index 0 $keyed] {
        lappend chain_order {*}[lindex $item 2]
      }
    }
  }
  lappend ordered $chain_order
}

# stitch again where a flop or latch gets a new source
set moved 0
set unread {}
foreach flops $ordered latches $stages {
  set latch_at [dict create]
  foreach entry $latches {
    lassign $entry position latch
    dict set latch_at $position $latch
  }
  set previous [lindex $flops 0]
  set index 1
  foreach inst [lrange $flops 1 end] {
    set source $previous
    if {[dict exists $latch_at $index]} {
      # lockup latch on the new launching flop's leaf, beside it
      set latch [dict get $latch_at $index]
      if {[dict get $fed_by $latch] ne $previous} {
        lappend unread {*}[dict get $hop_repeaters $latch]
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect [[$previous findITerm QN] getNet]
        [$latch findITerm CLK] disconnect
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
      }
      set source $latch
    }
    if {[dict get $fed_by $inst] ne $source} {
      lappend unread {*}[dict get $hop_repeaters $inst]
      set output [$source findITerm [expr {$source eq $previous ? "QN" : "Q"}]]
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect [$output getNet]
      incr moved
    }
    set previous $inst
    incr index
  }
}

# repeaters of the old hops that now drive nothing
set removed [llength [$block getInsts]]
foreach name [lsort -unique [lmap inst $unread {$inst getName}]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { scan_order::remove_unread $inst }
}
set removed [expr {$removed - [llength [$block getInsts]]}]

set lengths [lmap flops $ordered {llength $flops}]
utl::info FLW 928 "Chains of [join $lengths {, }] flops: $moved scan inputs moved, $removed repeaters of old hops removed."
utl::info FLW 929 "Before: $before. After: [scan_order::hops $ordered]."
