# Clock-pin slew
#
# Sign-off holds the slew at every clock pin to 60 ps at the typical corner. On
# run 11's tree the macros, hung on tree nets by cts_post.tcl, saw up to 106 ps
# and a few registers behind weak drivers 61 ps. The slow corner reads about
# 1.15 times the typical one and routed wires come out slower than this
# estimate, so the tree is held to 50 ps at the slow corner here. A weak gate,
# or a driver whose every load is late, is upsized. Late pins among others get
# a buffer of their own (a macro's clock pin is 25 fF, as much as 25 flops).

namespace eval clock_slew {}

set clock_slew_limit 50.0

proc clock_slew::next_size {master} {
  set ladders {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12 BUFx16f}
  }
  regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base flavour
  foreach ladder $ladders {
    set index [lsearch $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
    }
  }
  return ""
}

# clock pins over the limit: {slew pin} with the worst first
proc clock_slew::offenders {limit} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend found [list $slew $pin] }
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc clock_slew::repair {block limit} {
  set buffered 0
  set upsized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set offenders [offenders $limit]
    if {$pass == 0} {
      utl::info FLW 951 [format "%d clock pins over %.0f ps at the slow corner, worst %.1f ps" [llength $offenders] \
        $limit [expr {[llength $offenders] ? [lindex $offenders 0 0] : 0}]]
    }
    if {![llength $offenders]} break

    # offending pins by net, each macro on its own
    set by_net [dict create]
    foreach entry $offenders {
      set iterm [sta::sta_to_db_pin [lindex $entry 1]]
      set key [list [[$iterm getNet] getName]]
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend key [[$iterm getInst] getName] }
      dict lappend by_net $key $iterm
    }

    dict for {key iterms} $by_net {
      set net_name [lindex $key 0]
      set net [$block findNet $net_name]
      set output [$net getFirstOutput]
      if {$output eq "NULL"} continue
      set driver [$output getInst]
      set master [[$driver getMaster] getName]
      set loads [llength [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]]

      # centre of the late pins
      set xs 0
      set ys 0
      set pins {}
      foreach iterm $iterms {
        lassign [center [$iterm getBBox]] x y
        incr xs $x
        incr ys $y
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      set xs [expr {$xs / [llength $iterms]}]
      set ys [expr {$ys / [llength $iterms]}]
      lassign [center [$driver getBBox]] dx dy
      set near [expr {abs($dx - $xs) + abs($dy - $ys) < 10 * [$block getDbUnitsPerMicron]}]

      # A weak gate, a nearby buffer whose every load is late, or a buffer of this repair: a larger driver.
      # A second repair buffer behind the first put two in series on one leaf on release 1.0's tree and left its
      # registers 120 ps after the mean.
      set bigger [next_size $master]
      set ours [string match clock_slew_buffer_* [$driver getName]]
      if {$bigger ne "" && ([string match ICG* $master] || $ours || ($near && $loads == [llength $iterms]))} {
        replace_cell [$driver getName] $bigger
        estimate_parasitics -placement
        incr upsized
        continue
      }

      # otherwise a buffer of their own at the late pins
      set location [list [expr {$xs / 1000.0}] [expr {$ys / 1000.0}]]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins $pins \
        -buffer_name clock_slew_buffer_$buffered -net_name clock_slew_$buffered -location $location
      incr buffered
    }
    estimate_parasitics -placement
  }
  set offenders [offenders $limit]
  utl::info FLW 952 [format "clock slew: %d buffers inserted, %d drivers upsized; %d pins still over %.0f ps%s" \
    $buffered $upsized [llength $offenders] $limit \
    [expr {[llength $offenders] ? [format ", worst %.1f ps at %s" [lindex $offenders 0 0] [get_full_name [lindex $offenders 0 1]]] : ""}]]
}
