# Read-back of the hand-off views in a fresh session, as chip integration reads them
set views $::env(VIEWS_DIR)
set work $::env(READ_VIEWS_WORK)
set level $::env(READ_VIEWS_LEVEL)
set mode $::env(READ_VIEWS_MODE)
set platform $::env(PLATFORM_DIR)
file mkdir $work

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc finish {} {
  global failures level mode
  if {$failures} {
    puts "FAIL: read_views $level $mode: $failures faults"
    exit 1
  }
  puts "PASS: read_views $level $mode"
  exit 0
}

proc read_text {path} {
  set input [open $path]
  set text [read $input]
  close $input
  return $text
}

# views present
foreach name {fft_engine.gds fft_engine.lef fft_engine_SS.lib fft_engine_FF.lib fft_engine.v func.sdc shift.sdc} {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    fail "view $views/$name is missing or empty"
  }
}
if {[file isfile $views/fft_engine_SS.spef] && [file isfile $views/fft_engine_FF.spef]} {
  array set spef [list SS $views/fft_engine_SS.spef FF $views/fft_engine_FF.spef]
  puts "SPEF per corner: [lsort [glob -tails -directory $views fft_engine_*.spef]]"
} elseif {[file isfile $views/fft_engine.spef]} {
  array set spef [list SS $views/fft_engine.spef FF $views/fft_engine.spef]
  puts "SPEF: fft_engine.spef for every corner"
} else {
  fail "no SPEF in $views"
}
if {$failures} finish

# Each SDC stands alone.
foreach sdc {func.sdc shift.sdc} {
  set count 0
  foreach line [split [read_text $views/$sdc] "\n"] {
    if {[string index $line 0] eq "#"} continue
    if {[regexp {(^|[;\[])\s*source\s} $line] || [regexp -- {-reference_pin|at_mean_arrival|mean_clock_arrival} $line]} {
      fail "$sdc does not stand alone: $line"
    }
    if {[regexp {^set_(input|output)_delay } $line]} { incr count }
  }
  puts "$sdc: $count port delays, no source, no reference pin"
}

# kit views of one corner
# The kit's clock gate passes no rising edge in OpenSTA once its SE pin is held at 1 by case analysis (shift
# mode), which leaves every gated register of the netlist unclocked. Its sequential libraries are read from
# copies in the work folder without the condition on that arc.
proc corner_liberty {corner} {
  global platform work
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set input [open $platform/lib/NLDM/$sequential]
    set text [read $input]
    close $input
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$removed} { fail "no clock-gate arc condition in $sequential" }
    file mkdir $work
    set output [open $work/$sequential w]
    puts -nonewline $output $text
    close $output
    lappend files $work/$sequential
    lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef

# Each mode's worst paths through a set of pins; a report without a path counts as a fault.
proc report_ports {mode pins label required} {
  global work level
  set slacks {}
  foreach {corner delay} {SS max FF min} {
    set file $work/${level}_${mode}_[string map {" " _} $label]_$delay.rpt
    report_checks -through $pins -path_delay $delay -corner $corner -format full_clock_expanded > $file
    set found [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} [read_text $file]]
    if {![llength $found]} {
      if {$required} {
        fail "$mode: no $delay path through $label at $corner"
      }
      lappend slacks "$delay none"
      continue
    }
    set slack [tcl::mathfunc::min {*}[dict values $found]]
    if {$slack < 0} {
      fail "$mode: $delay path through $label at $corner violated by $slack ps"
    }
    lappend slacks "$delay $slack ps at $corner"
  }
  puts [format "%-6s %-26s %s" $mode $label [join $slacks ", "]]
}

# port groups by interface, as the pin plan places them
set interfaces {
  "exchange in" {exch_in_* exch_ready}
  "exchange out" {exch_out_*}
  "streams" {brick_in_* result_out_*}
  "registers" {axil_*}
  "scan" {scan_in* scan_out*}
}

if {$level eq "macro"} {
  read_lef $views/fft_engine.lef
  set master [[ord::get_db] findMaster fft_engine]
  if {$master eq "NULL"} {
    fail "fft_engine.lef defines no macro fft_engine"
    finish
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts "LEF: fft_engine, class [$master getType], [expr {$width / $units}] x [expr {$height / $units}] um"

  # pin shapes
  set signals {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes($name) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies($name) [$mterm getSigType]
    } else {
      lappend signals $name
      set direction($name) [string tolower [$mterm getIoType]]
    }
  }

  # The notch's inside corner is where the exchange pins end, a quarter of the square from its northeast corner.
  set notch_x 0
  set notch_y 0
  foreach name $signals {
    foreach shape $shapes($name) {
      lassign $shape layer x1 y1 x2 y2
      if {[string match exch_out_* $name]} { set notch_x [expr {max($notch_x, $x2)}] }
      if {[string match exch_in_* $name] || $name eq "exch_ready"} { set notch_y [expr {max($notch_y, $y2)}] }
    }
  }
  if {abs($notch_x - $width / 2) > $units || abs($notch_y - $height / 2) > $units} {
    fail "the exchange pins put the notch corner at ([expr {$notch_x / double($units)}], [expr {$notch_y / double($units)}]), not near the middle of the square"
  }

  # notch free of obstruction
  set blocked {}
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} { lappend layers $layer }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { lappend blocked $layer }
  }
  if {[llength $blocked]} {
    fail "the notch is obstructed on [lsort -unique $blocked]"
  } else {
    puts "notch ([expr {$notch_x / double($units)}], [expr {$notch_y / double($units)}]) to ([expr {$width / $units}], [expr {$height / $units}]) free of obstruction on all [llength $layers] obstructed layers"
  }

  # every pin on its edge
  set placed 0
  foreach name $signals {
    if {[string match exch_out_* $name]} {
      set edge "notch vertical"
    } elseif {[string match exch_in_* $name] || $name eq "exch_ready"} {
      set edge "notch horizontal"
    } elseif {[string match brick_in_* $name] || [string match result_out_* $name]} {
      set edge west
    } else {
      set edge south
    }
    foreach shape $shapes($name) {
      lassign $shape layer x1 y1 x2 y2
      switch $edge {
        west { set on_edge [expr {$x1 == 0}] }
        south { set on_edge [expr {$y1 == 0}] }
        "notch vertical" { set on_edge [expr {$x2 == $notch_x && $y1 >= $notch_y}] }
        "notch horizontal" { set on_edge [expr {$y2 == $notch_y && $x1 >= $notch_x}] }
      }
      if {$on_edge} {
        incr placed
      } else {
        fail "pin $name at ($x1 $y1 $x2 $y2) on $layer is not on the $edge edge"
      }
    }
  }
  puts "$placed shapes of [llength $signals] signal pins on their edges"

  # supplies on M9 only
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![info exists supplies($name)] || $supplies($name) ne $type} {
      fail "no $type pin $name"
      continue
    }
    set layers {}
    foreach shape $shapes($name) { lappend layers [lindex $shape 0] }
    set layers [lsort -unique $layers]
    if {$layers ne "M9"} {
      fail "$name has shapes on $layers, not on M9 only"
    } else {
      puts "$name: [llength $shapes($name)] straps on M9"
    }
  }

  # The LEF, both Liberty views and the netlist carry the same ports.
  set lef_ports [lsort $signals]
  set netlist_ports {}
  foreach line [split [read_text $views/fft_engine.v] "\n"] {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> kind range msb lsb name]} {
      if {$range eq ""} {
        lappend netlist_ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend netlist_ports "$name\[$bit\]" }
      }
    }
  }
  set sources [list netlist [lsort $netlist_ports]]
  foreach corner {SS FF} {
    set text [read_text $views/fft_engine_$corner.lib]
    set pins {}
    foreach {match name} [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
      if {$name ni {VDD VSS}} { lappend pins $name }
    }
    lappend sources "Liberty $corner" [lsort $pins]
    set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([\d.]+)} $text] 1]
    set expected [dict get {SS 0.63 FF 0.77} $corner]
    if {$voltage eq "" || $voltage != $expected} {
      fail "fft_engine_$corner.lib is characterized at '$voltage' V, not $expected V"
    }
  }
  foreach {source ports} $sources {
    set missing {}
    set extra {}
    foreach port $lef_ports { if {$port ni $ports} { lappend missing $port } }
    foreach port $ports { if {$port ni $lef_ports} { lappend extra $port } }
    if {[llength $missing] || [llength $extra]} {
      fail "LEF and $source ports differ: [llength $extra] only in the $source ([lrange $extra 0 4]), [llength $missing] only in the LEF ([lrange $missing 0 4])"
    } else {
      puts "LEF and $source: the same [llength $ports] signal ports"
    }
  }

  # wrapper top with the block as a macro
  set buses {}
  foreach name $signals {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      set direction($base) $direction($name)
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction($name) $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $work/fft_engine_top.v w]
  puts $wrapper "module fft_engine_top ([join [dict keys $buses] {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  fft_engine u_block (\n[join $connections ",\n"]\n  );"
  puts $wrapper "endmodule"
  close $wrapper

  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $views/fft_engine_$corner.lib
  }
  read_verilog $work/fft_engine_top.v
  link_design fft_engine_top
  set block_pins {}
  foreach name $signals {
    set pin [get_pins -quiet u_block/$name]
    if {![llength $pin] || [$pin liberty_port] eq "NULL"} {
      fail "u_block/$name did not link to a Liberty pin"
    } else {
      lappend block_pins $pin
    }
  }
  puts "linked: fft_engine_top with u_block of [get_property [get_cells u_block] ref_name], [llength $block_pins] pins"
  set prefix u_block/
} else {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  }
  read_verilog $views/fft_engine.v
  link_design fft_engine
  set block_pins [get_ports *]
  set prefix ""
  puts "linked: fft_engine from the netlist, [llength [get_cells *]] instances, [llength $block_pins] ports"
}

# mode
# A session times one mode. With both modes read as scenes (read_sdc -mode, define_scene), OpenSTA left the
# port loads of set_load out, and output paths came out up to 26 ps faster than with the same SDC read alone.
if {$level eq "netlist"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef($corner)
  }
  report_parasitic_annotation
}
read_sdc $views/$mode.sdc

report_ports $mode $block_pins "all ports" 1
dict for {label patterns} $interfaces {
  set pins {}
  foreach pattern $patterns {
    if {$level eq "macro"} {
      lappend pins {*}[get_pins -quiet $prefix$pattern]
    } else {
      lappend pins {*}[get_ports -quiet $pattern]
    }
  }
  report_ports $mode $pins $label [expr {$mode eq "func" || $label eq "scan"}]
}

finish
