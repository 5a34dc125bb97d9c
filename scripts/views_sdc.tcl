# Hand-off SDC of one mode, with port delays as plain figures
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

# libraries
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $platform/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform/fakeram7_128x64.lib
}

# final database and the parasitics handed off with it
read_db $::env(VIEWS_ODB)
foreach corner {SS FF} {
  if {[file exists $views/fft_engine_$corner.spef]} {
    read_spef -corner $corner $views/fft_engine_$corner.spef
  } else {
    read_spef -corner $corner $views/fft_engine.spef
  }
}

# The mode's SDC measures port budgets on the built tree.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
report_worst_slack -max
report_worst_slack -min

set sdc $views/$mode.sdc
set raw $sdc.raw
write_sdc -no_timestamp -digits 4 $raw

# clock arrival at a reference pin, in ps
proc reference_arrival {pin_name clock corner side} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    utl::error FLW 1020 "reference pin $pin_name not found"
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 1021 "no propagated $clock arrival at $pin_name at $corner"
  }
  return $found
}

# port delays as figures
# The mode's SDC sets port delays against the mean clock arrival at the block's registers (at_mean_arrival of
# /opt/signoff/sdc.tcl, which the integrator does not have), and write_sdc keeps them with that reference pin.
# Each is written again as the budget plus the reference register's clock arrival, late at SS for -max and early
# at FF for -min, the corners at which setup and hold are signed off. An output delay takes the arrival off.
set input [open $raw]
set lines [split [read -nonewline $input] "\n"]
close $input
set written [list \
  "# fft_engine, mode $mode: hand-off constraints written by scripts/views_sdc.tcl from constraints/$mode.sdc" \
  "# on the final database. Port delays are the budgets plus the clock arrival at the reference register" \
  "# that the sign-off constraints use, late at SS for -max and early at FF for -min."]
set rewritten 0
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $pattern $line -> command delay clock side add pin_name ports]} {
      utl::error FLW 1022 "unexpected port delay: $line"
    }
    if {$side eq "-max"} {
      set arrival [reference_arrival $pin_name $clock SS max]
    } else {
      set arrival [reference_arrival $pin_name $clock FF min]
    }
    if {![info exists reported($clock,$side)]} {
      set reported($clock,$side) 1
      utl::info FLW 1023 "$clock $side: reference $pin_name at [format %.2f $arrival] ps"
    }
    if {$command eq "set_input_delay"} {
      set figure [expr {$delay + $arrival}]
    } else {
      set figure [expr {$delay - $arrival}]
    }
    lappend written "$command [format %.4f $figure] -clock \[get_clocks \{$clock\}\] $side $add$ports"
    incr rewritten
    continue
  }
  lappend written $line
}
file delete $raw

# The hand-off SDC must stand alone.
foreach line $written {
  if {[string index $line 0] eq "#"} continue
  if {[regexp {(^|[;\[])\s*source\s} $line] || [regexp -- {-reference_pin|at_mean_arrival|mean_clock_arrival} $line]} {
    utl::error FLW 1024 "the $mode SDC does not stand alone: $line"
  }
}
set output [open $sdc w]
puts $output [join $written "\n"]
close $output
utl::info FLW 1025 "$mode: $rewritten port delays written as figures in $sdc"
