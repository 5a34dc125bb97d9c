# Timing of the routed block in one mode at one corner, judged as sign-off judges it: setup slack of at least 0,
# hold slack of at least the block's floor of +3.5 ps, and every port register within 5% of core_clk's functional
# period (44.45 ps at 889 ps) of its clock's mean arrival. At the slow corner the clock is also compared with
# release 1.2's targets, with a little room (core_clk's registers within 118 ps of each other, cfg_clk's mean
# within 8 ps of core_clk's): a miss there is marked "clock open", which asks for one fix session but does not fail
# the stage.

source $::env(FLOW_SCRIPTS)/eco_load.tcl

set setup [worst_slack setup]
set hold [worst_slack hold]
set setup_ends [llength [failing_ends setup 0]]
set hold_floor 3.5
set hold_ends [llength [failing_ends hold $hold_floor]]
set registers [port_registers $block]
set offsets [port_offsets $registers [clock_means]]
set port [lindex [lsort -real -decreasing -index 0 [lmap entry $offsets { lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] }]] 0]
# core_clk's functional period from the flow's settings, in both modes
set port_limit [expr {0.05 * $::env(ABC_CLOCK_PERIOD_IN_PS)}]

foreach path_end [lrange [failing_ends hold $hold_floor] 0 9] {
  utl::info FLW 975 [format "hold %.2f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
}
foreach path_end [lrange [failing_ends setup 0] 0 9] {
  utl::info FLW 976 [format "setup %.2f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
}

set clock_ok 1
set clock_text ""
if {$eco_corners eq "WC"} {
  lassign [sink_range] earliest earliest_pin latest latest_pin
  set offset [cfg_offset]
  set clock_ok [expr {$latest - $earliest <= 118 && abs($offset) <= 8}]
  set clock_text [format " range %.1f ps (%s to %s) cfg_clk %+.1f ps" [expr {$latest - $earliest}] \
    [get_full_name $earliest_pin] [get_full_name $latest_pin] $offset]
}

# Setup must reach the release's own floor, the flow's setup margin (+15 ps at SS): run 38's routed block read
# +13.52 ps, which passed a floor of 0 and left the goal to fail at sign-off.
set setup_floor [eco_setting SETUP_SLACK_MARGIN 0]
set verdict [expr {$setup >= $setup_floor && $hold >= $hold_floor && [lindex $port 0] <= $port_limit ? "pass" : "fail"}]
if {!$clock_ok} { append clock_text " clock open" }
set line [format "%s %s %s setup %.2f ps (%d ends) hold %.2f ps (%d ends) port %.1f ps (%s, %d registers)%s" \
  $verdict $eco_mode $eco_corners $setup $setup_ends $hold $hold_ends [lindex $port 0] [lindex $port 1] [llength $registers] \
  $clock_text]
utl::info FLW 977 $line
set result [open [eco_setting ECO_RESULT] w]
puts $result $line
close $result
