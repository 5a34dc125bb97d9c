source $::env(FLOW_SCRIPTS)/grt_layers.tcl

# Hold repair at global route
# The stage sets the flow's cell list again and then repairs setup and hold in one call, so its hold buffers
# would be BUFx2 (run 36 inserted 76). The call is split here: setup on the flow's list, then hold with the
# kit's hold buffers freed, as after the tree.
rename repair_timing_helper flow_repair_timing_helper

proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup {*}$args
  set hold_buffers [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_buffers
  flow_repair_timing_helper -hold {*}$args
  set_dont_use $hold_buffers
}
