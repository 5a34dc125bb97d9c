# cfg_clk's mean register arrival against core_clk's, on the routed block at SS in functional mode with its
# extracted parasitics, as the ECO stage times it (flow/scripts/eco_load.tcl). Release 1.2 holds the two within
# 10 ps (doc/plan.rst, Release 1.2). CLOCK_MEANS_BAD_INPUT=1 puts a BUFx4 at cfg_clk's port in the loaded copy
# first, so the bound must fail.
source $::env(FLOW_SCRIPTS)/eco_load.tcl

if {[info exists ::env(CLOCK_MEANS_BAD_INPUT)] && $::env(CLOCK_MEANS_BAD_INPUT)} {
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$port_net getName] -load_pins $loads \
    -buffer_name cfg_clk_bad_input -net_name cfg_clk_bad_input
}

set limit 10.0
set failed 0
dict for {corner means} [clock_means] {
  set core [dict get $means core_clk]
  set cfg [dict get $means cfg_clk]
  puts [format "clock means, %s: core_clk %.1f ps, cfg_clk %.1f ps, cfg_clk %+.1f ps from core_clk" $corner $core $cfg \
    [expr {$cfg - $core}]]
  if {abs($cfg - $core) > $limit} {
    puts [format "FAIL: clock_means: cfg_clk %+.1f ps from core_clk's mean at %s, beyond %.0f ps" [expr {$cfg - $core}] \
      $corner $limit]
    set failed 1
  }
}
if {!$failed} { puts "PASS: clock_means" }
