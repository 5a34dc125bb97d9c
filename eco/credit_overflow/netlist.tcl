# Netlist change of release 1.1 on release 1.0's routed database, sourced by eco.tcl with the block loaded.
# Every object is found from the registers' RTL names. The QN pin of each flop carries the inverse of its RTL
# register, as the flow's scan flops have no Q. New registers take the names that synthesis of the patched RTL
# gives them, so that equivalence pairs them with that netlist.

set eco_changes {}
set eco_new_cells {}
set eco_touched [dict create]

# registers by RTL name (the database escapes brackets)
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> rtl_name]} continue
  dict set registers $rtl_name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { utl::error FLW 1001 "No register $name in the start database." }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 1002 "[$inst getName]/$pin is not connected." }
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# first cell behind a pin that is not a buffer (hold and repair buffers are skipped)
proc logic_driver {inst pin} {
  set net [pin_net $inst $pin]
  set driver [driver_inst $net]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set net [pin_net $driver A]
    set driver [driver_inst $net]
  }
  return [list $driver $net]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 1003 "[$inst getName] is a [[$inst getMaster] getName], not the $pattern that the change expects."
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { utl::error FLW 1004 "Net $name exists already." }
  return $net
}

# a cell with its pins on nets: {pin net ...}; the output net takes the cell's name and the output pin's, since
# Verilog keeps nets and instances in one name space
proc new_cell {master name output connections {net_name ""}} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} { utl::error FLW 1005 "No master $master." }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} { utl::error FLW 1006 "Instance $name exists already." }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::eco_touched [$net getName] 1
  }
  set net NULL
  if {$output ne ""} {
    if {$net_name eq ""} { set net_name ${name}_[string tolower $output] }
    set net [new_net $net_name]
    [$inst findITerm $output] connect $net
    dict set ::eco_touched $net_name 1
  }
  lappend ::eco_new_cells $inst
  set ::last_cell $inst
  lappend ::eco_changes "added $name $master"
  return $net
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set ::eco_touched [$old getName] 1
  dict set ::eco_touched [$net getName] 1
  lappend ::eco_changes "rewired [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] [$net getName]"
}

# input pins reached forward from a net through logic, up to the next registers or clock gates
proc reached_pins {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master] || $depth == 0} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reached_pins [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# A new flop goes into the scan chain right after an anchor flop of its own clock net: its scan input takes the
# anchor's output, and what followed the anchor on the chain (a scan input, or the hold buffer in front of one)
# follows the new flop.
proc new_scan_flop {name anchor data net_name} {
  set anchor_out [pin_net $anchor QN]
  set next {}
  foreach iterm [$anchor_out getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend next $iterm; continue }
    if {[is_buffer $inst] && [lsearch -glob [reached_pins [pin_net $inst Y] 4] */SI] >= 0
        && [llength [lsearch -all -inline -not -glob [reached_pins [pin_net $inst Y] 4] */SI]] == 0} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} { utl::error FLW 1007 "[$anchor getName] has [llength $next] scan successors." }
  set output [new_cell SDFHx1_ASAP7_75t_L $name QN [list D $data SI $anchor_out \
    SE [pin_net $anchor SE] CLK [pin_net $anchor CLK]] $net_name]
  move_load [lindex $next 0] $output
  return $output
}

# Transmit credit counts
# A pulse at count 31 is not added: each adder input that came from credit_q now comes from credit_q AND NOT
# at_limit. The pulse at the limit raises the channel's overflow term.
set tx u_exch_tx
set overflow_terms {}
for {set channel 0} {$channel < 12} {incr channel} {
  set credit [register $tx.credit_q\[$channel\]]
  set credit_n [pin_net $credit QN]
  set count_n {}
  set count_d {}
  for {set bit 0} {$bit < 5} {incr bit} {
    set count [register $tx.credit_count\[$channel\]\[$bit\]]
    lappend count_n [pin_net $count QN]
    lappend count_d "[$count getName]/D"
  }

  # adder inputs: loads of credit_q whose logic reaches this channel's count
  set adder_loads {}
  foreach iterm [$credit_n getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    set reached {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reached {*}[reached_pins [$output getNet] 8]
      }
    }
    set to_count 0
    foreach pin $reached { if {$pin in $count_d} { set to_count 1 } }
    if {$to_count} { lappend adder_loads $iterm }
  }
  if {![llength $adder_loads]} { utl::error FLW 1008 "No adder input found for credit_q\[$channel\]." }

  set below_limit [new_cell OR5x1_ASAP7_75t_R eco_credit_below_limit_$channel Y \
    [list A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] D [lindex $count_n 3] E [lindex $count_n 4]]]
  set credit_true [new_cell INVx1_ASAP7_75t_R eco_credit_pulse_$channel Y [list A $credit_n]]
  set counted_n [new_cell NAND2x1_ASAP7_75t_R eco_credit_counted_$channel Y [list A $credit_true B $below_limit]]
  lappend overflow_terms [new_cell NOR2x1_ASAP7_75t_R eco_credit_overflow_$channel Y [list A $credit_n B $below_limit]]
  foreach iterm $adder_loads { move_load $iterm $counted_n }
}

# overflow event register, after credit_q[0] on the chain
set credit_0 [register $tx.credit_q\[0\]]
lassign [logic_driver $credit_0 D] credit_gate -
expect_master $credit_gate AND2*
set reset_n NULL
set reset_loads 0
foreach pin {A B} {
  set net [pin_net $credit_gate $pin]
  if {[llength [$net getITerms]] > $reset_loads} {
    set reset_n $net
    set reset_loads [llength [$net getITerms]]
  }
}
set any [list]
foreach group {{0 1 2 3} {4 5 6 7} {8 9 10 11}} {
  set index [llength $any]
  lappend any [new_cell OR4x1_ASAP7_75t_R eco_credit_overflow_any_$index Y \
    [list A [lindex $overflow_terms [lindex $group 0]] B [lindex $overflow_terms [lindex $group 1]] \
          C [lindex $overflow_terms [lindex $group 2]] D [lindex $overflow_terms [lindex $group 3]]]]
}
set event_d [new_cell OA31x2_ASAP7_75t_R eco_credit_overflow_event Y \
  [list A1 [lindex $any 0] A2 [lindex $any 1] A3 [lindex $any 2] B1 $reset_n]]
set event_n [new_scan_flop "$tx.credit_overflow\$_SDFF_PN0_" $credit_0 $event_d $tx.credit_overflow_n]

# W1C clear register in the cfg domain, after clear_header_error on the chain
set clear_header [register u_regs.clear_header_error]
set clear_header_gate [driver_inst [pin_net $clear_header D]]
expect_master $clear_header_gate NOR2*
set write_data_8 [pin_net [register u_regs.write_data\[8\]] QN]
set write_enable_n NULL
foreach pin {A B} {
  set net [pin_net $clear_header_gate $pin]
  if {$net ne $write_data_8} { set write_enable_n $net }
}
set clear_d [new_cell NOR2x1_ASAP7_75t_R eco_clear_credit_overflow Y \
  [list A [pin_net [register u_regs.write_data\[11\]] QN] B $write_enable_n]]
set clear_n [new_scan_flop "u_regs.clear_credit_overflow\$_SDFF_PN0_" $clear_header $clear_d u_regs.clear_credit_overflow_n]
set clear [new_cell INVx1_ASAP7_75t_R eco_clear_credit_overflow_true Y [list A $clear_n]]

# clear_pulse takes the new clear, in clear_pulse_seen, the status clock's enable and the clear register's own
# clock enable; the status clock's enable also takes the overflow event
set seen [register clear_pulse_seen]
lassign [logic_driver $seen D] seen_gate -
expect_master $seen_gate NOR2*
set header_flag [register header_error_flag]
lassign [logic_driver $header_flag D] flag_gate -
expect_master $flag_gate AOI21*
set core_reset [pin_net $flag_gate B]
set clear_pulse_n NULL
foreach pin {A B} {
  if {[pin_net $seen_gate $pin] eq $core_reset} continue
  lassign [logic_driver $seen_gate $pin] clear_or clear_pulse_n
}
if {$clear_pulse_n eq "NULL"} { utl::error FLW 1009 "clear_pulse was not found in front of clear_pulse_seen." }
expect_master $clear_or AND3*
set clear_loads {}
foreach iterm [$clear_pulse_n getITerms] {
  if {[$iterm isInputSignal]} { lappend clear_loads $iterm }
}
set clear_pulse_all_n [new_cell AND2x2_ASAP7_75t_R eco_clear_pulse Y [list A $clear_pulse_n B $clear_n]]
foreach iterm $clear_loads { move_load $iterm $clear_pulse_all_n }
set status_gate [driver_inst [$block findNet status_event]]
set status_event_n [new_cell AND2x2_ASAP7_75t_R eco_status_event Y [list A $clear_pulse_all_n B $event_n]]
foreach iterm [$status_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $clear_pulse_all_n} { move_load $iterm $status_event_n }
}

# STATUS.credit_overflow, after header_error_flag on the chain: set by the event, cleared by the first core
# edge of the W1C pulse, and the event wins. The hold term's third input is the flag itself.
set keep_n [new_cell AO21x1_ASAP7_75t_R eco_credit_overflow_keep Y [list A1 $clear A2 [pin_net $seen QN]]]
set keep_cell $last_cell
set flag_d [new_cell AOI21x1_ASAP7_75t_R eco_credit_overflow_flag Y \
  [list A1 $event_n A2 $keep_n B $core_reset]]
set flag_n [new_scan_flop "credit_overflow_flag\$_SDFFE_PN0P_" $header_flag $flag_d credit_overflow_flag_n]
[$keep_cell findITerm B] connect $flag_n
dict set eco_touched [$flag_n getName] 1

# STATUS bit 11 in the read data: the select of STATUS is the term that pairs with core_reset_seen in bit 10
set seen_flag_n [pin_net [register core_reset_seen_flag] QN]
set status_select_n NULL
foreach iterm [$seen_flag_n getITerms] {
  set inst [$iterm getInst]
  if {![string match OA22* [[$inst getMaster] getName]]} continue
  set pin [[$iterm getMTerm] getName]
  set pair [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
  set reached [lmap name [reached_pins [pin_net $inst Y] 4] { string map {\\ ""} $name }]
  if {[lsearch -glob $reached {*axil_rdata\[10\]*/D}] < 0} continue
  set status_select_n [pin_net $inst $pair]
}
if {$status_select_n eq "NULL"} { utl::error FLW 1010 "The STATUS select of read data bit 10 was not found." }
set read_11 [register u_regs.axil_rdata\[11\]]
set read_gate [driver_inst [pin_net $read_11 D]]
expect_master $read_gate NOR2*
set read_term NULL
foreach pin {A B} {
  if {[llength [[pin_net $read_gate $pin] getITerms]] == 2} { set read_term [$read_gate findITerm $pin] }
}
if {$read_term eq "NULL"} { utl::error FLW 1011 "The data input of read data bit 11 was not found." }
set read_value_n [new_cell OA21x2_ASAP7_75t_R eco_read_credit_overflow Y \
  [list A1 $status_select_n A2 $flag_n B [$read_term getNet]]]
move_load $read_term $read_value_n

utl::info FLW 1012 "netlist change: [llength $eco_new_cells] cells added, [llength [lsearch -all $eco_changes rewired*]] pins rewired"
