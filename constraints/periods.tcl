# Clock periods of the 1.2 GHz grade, in ps, from its design description
package require json

set description designs/fft_engine_1g2.json
if {![file readable $description]} {
  error "periods: no design description $description to take the clock periods from"
}
set channel [open $description]
set clocks [dict get [json::json2dict [read $channel]] clocks]
close $channel

foreach clock $clocks {
  set period_of([dict get $clock port]) [expr {round([dict get $clock period_ns] * 1000.0)}]
}
foreach port {core_clk cfg_clk} {
  if {![info exists period_of($port)]} {
    error "periods: $description gives no period for $port"
  }
}
set core_period $period_of(core_clk)
set cfg_period $period_of(cfg_clk)

# cfg_clk is declared below as core_clk divided by two, so its own entry must agree
if {$cfg_period != 2 * $core_period} {
  error "periods: cfg_clk's $cfg_period ps is not twice core_clk's $core_period ps in $description"
}
