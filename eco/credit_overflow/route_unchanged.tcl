# The ECO's route session on release 1.0's final database with no edit: fillers out, an incremental global
# route that opens and closes with nothing changed, and the detailed router, which reports its markers after
# every pass. A clean start must stay clean here before edited nets are routed the same way.
#   ROUTE_ODB ROUTE_OUT (folder) ROUTE_PASSES [ROUTE_THREADS] [ROUTE_HOLD_RULES=1: route without the non-default
#   rules, as the ECO session does for kept wiring]

set out $::env(ROUTE_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

# the route stage's layer settings
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] ../../flow/scripts/grt_layers.tcl]

remove_fillers
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion.rpt

if {[info exists ::env(ROUTE_HOLD_RULES)] && $::env(ROUTE_HOLD_RULES)} {
  set held 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr held
  }
  utl::info FLW 981 "$held nets routed without their non-default rule"
}

detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ROUTE_PASSES) -drc_report_iter_step 1 -verbose 1
utl::info FLW 980 "[drt::detailed_route_num_drvs] violations after the route"
write_db $out/routed.odb
