# STATUS.transform_done from the register block's spare cells, sourced by eco.tcl with release 1.2's final
# database loaded. Every net is found from the RTL names of the registers around it. Each spare input that is used
# leaves its tie net; the spare's other inputs stay tied. The flops have only QN, so each flop's QN carries the
# inverse of its register.

set eco_changes {}
set eco_touched [dict create]
set eco_spares {}

# registers by RTL name (odb escapes brackets)
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> rtl_name]} continue
  dict set registers $rtl_name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 1101 "No register $name in the start database." }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 1102 "[$inst getName]/$pin is not connected." }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc master_of {inst} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

# first cell behind a net that is not a buffer (repair and hold buffers are skipped)
proc logic_driver {net} {
  set driver [driver_of $net]
  while {[is_buffer $driver]} {
    set net [pin_net $driver A]
    set driver [driver_of $net]
  }
  return $driver
}

proc expect_kind {inst pattern what} {
  if {$inst eq "NULL" || ![string match $pattern [master_of $inst]]} {
    set found [expr {$inst eq "NULL" ? "no cell" : "[$inst getName] ([master_of $inst])"}]
    utl::error FLW 1103 "$what: expected a $pattern, found $found."
  }
}

# registers in the fan-in of a net, up to depth cells back
proc fanin_registers {net depth} {
  set found {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return {} }
  if {[string match *DFF* [master_of $driver]] || [string match SDF* [master_of $driver]] || $depth == 0} {
    return [list [string map {\\ ""} [$driver getName]]]
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

# ports in the fan-in of a net, with what else the cone reaches
proc fanin_ports {net} {
  set ports {}
  set others {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    if {![llength $ports]} { lappend others [$net getName] }
    return [list $ports $others]
  }
  if {[string match *DFF* [master_of $driver]] || [string match SDF* [master_of $driver]]} {
    return [list {} [list [$driver getName]]]
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [fanin_ports [$iterm getNet]] more_ports more_others
    lappend ports {*}$more_ports
    lappend others {*}$more_others
  }
  return [list [lsort -unique $ports] [lsort -unique $others]]
}

proc check_fanin {net pattern what} {
  if {[lsearch -glob [fanin_registers $net 8] $pattern] < 0} {
    utl::error FLW 1104 "$what ([$net getName]) has no $pattern in its fan-in."
  }
}

# The copy of a signal that lies nearest a point: the net itself or any net behind or after its buffers. Taps go
# on a copy with few loads, so that rerouting it stays small.
proc nearest_copy {net x y} {
  while {[is_buffer [driver_of $net]]} { set net [pin_net [driver_of $net] A] }
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend copies [pin_net [$iterm getInst] Y]
      }
    }
  }
  set best NULL
  set best_distance 1e18
  foreach copy $copies {
    set driver [driver_of $copy]
    if {$driver eq "NULL" || [llength [$copy getITerms]] > 16} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 1105 "No copy of [$net getName] with 16 pins or fewer." }
  return $best
}

proc touch {net} {
  dict set ::eco_touched [$net getName] 1
}

# a spare of the cluster, with dont_touch cleared on gates
proc spare {kind index} {
  set inst [$::block findInst ${::cluster}_${kind}_$index]
  if {$inst eq "NULL"} { utl::error FLW 1106 "No spare ${::cluster}_${kind}_$index." }
  if {[lsearch $::eco_spares $inst] >= 0} { utl::error FLW 1107 "Spare [$inst getName] is used twice." }
  $inst setDoNotTouch 0
  lappend ::eco_spares $inst
  return $inst
}

# A spare input leaves its tie net for a net of the design. The tie net is dont_touch and keeps that.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  if {$kept} { $old setDoNotTouch 0 }
  $iterm disconnect
  if {$kept} { $old setDoNotTouch 1 }
  $iterm connect $net
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::eco_changes "[$inst getName] $pin $old_name [$net getName]"
  if {$old ne "NULL"} { touch $old }
  touch $net
}

# a spare gate's output on a new net
proc drive {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { utl::error FLW 1108 "Net $name exists already." }
  rewire $inst $pin $net
  return $net
}

# A net led through spare cells in series, each taking it on the given inputs; the cells' other inputs stay tied,
# so an XOR2 or an OR2 passes it and an AO22 fed on all four inputs buffers it.
proc through {net cells name} {
  set index 0
  foreach {kind number pins} $cells {
    set gate [spare $kind $number]
    foreach pin $pins { rewire $gate $pin $net }
    set net [drive $gate Y ${name}_[incr index]]
  }
  return $net
}

set cluster spare_regs_0

# nets of release 1.2's logic
set response_n [pin_net [register u_regs.write_response] QN]
set data12_n [pin_net [register u_regs.write_data\[12\]] QN]

# clear_credit_overflow takes NOR(~write_data[11], ~(cfg_rst_n & status_write)): the second input is the decode
# without its data bit
set clear_flop [register u_regs.clear_credit_overflow]
set clear_gate [logic_driver [pin_net $clear_flop D]]
expect_kind $clear_gate NOR2* "clear_credit_overflow's D"
set data11_n [pin_net [register u_regs.write_data\[11\]] QN]
set status_write_n NULL
foreach pin {A B} {
  set net [pin_net $clear_gate $pin]
  set source $net
  while {[is_buffer [driver_of $source]]} { set source [pin_net [driver_of $source] A] }
  if {$source ne $data11_n} { set status_write_n $net }
}
if {$status_write_n eq "NULL"} { utl::error FLW 1109 "No decode input on [$clear_gate getName]." }
check_fanin $status_write_n {u_regs.write_strobe\[1\]*} "the STATUS write decode"
check_fanin $status_write_n {u_cfg_reset.stage2*} "the STATUS write decode"

# DONE_COUNT bit 0 takes NOR(core reset, XNOR(~done_count[0], ~finish)), with the core reset active high
set count_flop [register u_sequencer.done_count\[0\]]
set count_gate [logic_driver [pin_net $count_flop D]]
expect_kind $count_gate NOR2* "done_count\[0\]'s D"
set count_n [pin_net $count_flop QN]
set finish_n NULL
set core_reset NULL
foreach pin {A B} {
  set xnor [logic_driver [pin_net $count_gate $pin]]
  if {$xnor eq "NULL" || ![string match XNOR2* [master_of $xnor]]} {
    set core_reset [pin_net $count_gate $pin]
    continue
  }
  foreach xnor_pin {A B} {
    set net [pin_net $xnor $xnor_pin]
    set source $net
    while {[is_buffer [driver_of $source]]} { set source [pin_net [driver_of $source] A] }
    if {$source ne $count_n} { set finish_n $net }
  }
}
if {$finish_n eq "NULL" || $core_reset eq "NULL"} { utl::error FLW 1110 "No finish or reset term at [$count_gate getName]." }
check_fanin $finish_n {u_sequencer.state*} "the finish term"
check_fanin $core_reset {u_core_reset.stage2*} "the core reset term"

# The STATUS select of the read mux is the partner of credit_overflow_flag's QN in the gate that reads it for
# axil_rdata[11]; its cone holds the read address ports and nothing else.
set flag_n [pin_net [register credit_overflow_flag] QN]
set select_n NULL
foreach iterm [$flag_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^([A-C])([12])$} $pin -> group index]} continue
  set partner [pin_net $gate $group[expr {3 - $index}]]
  lassign [fanin_ports $partner] ports others
  if {![llength $others] && [llength $ports] == 10 && [lsearch -not -glob $ports axil_araddr*] < 0} {
    set select_n $partner
  }
}
if {$select_n eq "NULL"} { utl::error FLW 1111 "No STATUS read select beside credit_overflow_flag." }

# axil_rdata[12] takes NOR(P, Q): P holds the cfg reset and the address ranges that read 0, Q the data of the other
# registers that have a bit 12
set read_flop [register u_regs.axil_rdata\[12\]]
set read_gate [logic_driver [pin_net $read_flop D]]
expect_kind $read_gate NOR2* "axil_rdata\[12\]'s D"
set read_data_pin ""
foreach pin {A B} {
  set registers_in [fanin_registers [pin_net $read_gate $pin] 8]
  if {[lsearch -glob $registers_in {u_sequencer.cycles\[12\]*}] >= 0} { set read_data_pin $pin }
}
if {$read_data_pin eq ""} { utl::error FLW 1112 "No read data input on [$read_gate getName]." }
check_fanin [pin_net $read_gate [expr {$read_data_pin eq "A" ? "B" : "A"}]] {u_cfg_reset.stage2*} "axil_rdata\[12\]'s range term"

# spares
set flag [spare sdfhx1 0]
set armed [spare sdfhx1 1]
lassign [$flag getLocation] cluster_x cluster_y
set flag_qn [pin_net $flag QN]
set armed_qn [pin_net $armed QN]

# transform_done_clear_armed = cfg_rst_n & status_write & write_data[12], one core edge later
set gate [spare nor2x1 0]
rewire $gate A [nearest_copy $data12_n $cluster_x $cluster_y]
rewire $gate B [nearest_copy $status_write_n $cluster_x $cluster_y]
set request [drive $gate Y transform_done_clear_request]

# clear = armed & write_response
set gate [spare nor2x1 1]
rewire $gate A $armed_qn
rewire $gate B [nearest_copy $response_n $cluster_x $cluster_y]
set clear [drive $gate Y transform_done_clear]

# flag = ~reset & ~(~finish & (~flag | clear)), so that a finish wins over a clear at the same edge
set gate [spare ao22x1 0]
set finish_copy [nearest_copy $finish_n $cluster_x $cluster_y]
rewire $gate A1 $finish_copy
rewire $gate A2 $flag_qn
rewire $gate B1 $finish_copy
rewire $gate B2 $clear
set dropped [drive $gate Y transform_done_dropped]
set gate [spare nor2x1 2]
rewire $gate A [nearest_copy $core_reset $cluster_x $cluster_y]
rewire $gate B $dropped
set next [drive $gate Y transform_done_next]

# Hold delays
# The hops between the clocks carry 48 ps of hold uncertainty (the ports may arrive 40 ps apart), and the first
# routed change (run 30) missed hold at FF by 22.4 ps from write_data[12] into the helper, by 8.3 ps from
# write_response into the flag and by 3.6 ps from the flag into axil_rdata[12]. Each of the three gets spare cells
# in series in front of its endpoint; setup has over 500 ps on each.
rewire $armed D [through $request {xor2x1 0 A bufx2 0 A ao22x1 1 {A1 A2 B1 B2}} transform_done_clear_request_delay]
rewire $flag D [through $next {invx1 0 A invx1 1 A or2x2 1 A} transform_done_next_delay]
set read_flag [through $flag_qn {invx1 2 A nand2x1 0 {A B}} transform_done_read_flag]

# STATUS read: axil_rdata[12] = NOR(P, Q & ~(select & flag))
set gate [spare or2x2 0]
rewire $gate A $read_flag
rewire $gate B [nearest_copy $select_n $cluster_x $cluster_y]
set masked [drive $gate Y transform_done_read_n]
set gate [spare and2x2 1]
rewire $gate A [pin_net $read_gate $read_data_pin]
rewire $gate B $masked
rewire $read_gate $read_data_pin [drive $gate Y transform_done_read_data]

utl::info FLW 1113 "[llength $eco_spares] spares used, [llength $eco_changes] pins rewired, [dict size $eco_touched] nets touched."
