# CLOCK FIGURES
# Sourced after clock_common.tcl, with ::clock_parasitics set for the stage. Arrivals are midway
# between the early and late derates. The tiles' mean is each tile pin plus the tile's own mean
# latency from its views.
update_timing
lassign [tap_targets] targets tile_pins
set registers_of [tap_registers]

# Taps
dict for {tap registers} $registers_of {
  if {![dict exists $targets $tap]} {
    puts "Clock report: [llength $registers] registers below no tap ($tap)"
    continue
  }
  lassign [tap_error $registers [dict get $targets $tap]] slow fast
  puts [format "Clock report: tap %-24s %5d registers, %+6.1f ps at SS, %+6.1f ps at FF from its tiles" \
    $tap [llength $registers] $slow $fast]
}

# Top registers against the tiles
set registers [concat {*}[dict values $registers_of]]
foreach corner {slow fast} {
  set pins [dict get $tile_pins $corner]
  set latency [dict get $::tile_latency $corner]
  set tile_means [lmap index [dict keys $pins] {expr {[dict get $pins $index] + $latency}}]
  set tiles [expr {[tcl::mathop::+ {*}$tile_means] / 8.0}]
  set times [lmap pin $registers {arrival $pin $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Clock report %s: tile pins %.1f to %.1f ps, tiles' mean %.1f ps (pins plus %.1f ps)" $corner \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]] $tiles $latency]
  puts [format "Clock report %s: %d top registers at %.1f to %.1f ps, mean %.1f ps (%+.1f ps from the tiles' mean)" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [expr {$mean - $tiles}]]
  puts [format "Clock report %s: top mean %+.1f ps from the earliest tile's registers and %+.1f ps from the latest" $corner \
    [expr {$mean - [tcl::mathfunc::min {*}$tile_means]}] [expr {$mean - [tcl::mathfunc::max {*}$tile_means]}]]

  # Stations against the top mean, as the port skew check reads them
  set worst 0.0
  set worst_pin ""
  foreach pin $registers time $times {
    if {![string match u_station_* [get_full_name $pin]]} continue
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Clock report %s: station register furthest from the top mean %+.1f ps (%s)" $corner $worst $worst_pin]
}

# Paths into the tiles
# The top runs later than the tiles at SS by design, which these setup paths pay for, and hold at FF is
# what the alignment protects. Port budgets follow the built tree only after the balance, so ports are
# read on global routes.
set tile_inputs {}
foreach pin [get_pins -filter "direction == input" u_tile_*/*] {
  if {![string match */clk [get_full_name $pin]]} { lappend tile_inputs $pin }
}
set sources [list "from a top register" $registers]
if {$::clock_parasitics eq "global_routing"} { lappend sources "from a port" [all_inputs -no_clocks] }
foreach {corner side check} {slow max setup fast min hold} {
  foreach {source from} $sources {
    set ends [find_timing_paths -path_delay $side -from $from -to $tile_inputs -scenes $corner -group_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    puts [format "Clock report %s: worst %s slack into a tile %s %.1f ps (%s to %s)" $corner $check $source \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Latest insertion with the late derate, tile registers counted at their mean
set latest 0.0
foreach pin $registers { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
set tile_latest 0.0
for {set index 0} {$index < 8} {incr index} {
  set tile_latest [expr {max($tile_latest, [get_property [get_pins u_tile_$index/clk] arrival_max_rise])}]
}
puts [format "Clock report: latest top register %.1f ps, latest tile pin %.1f ps with the late derate" $latest $tile_latest]

# Clock pin slew at SS
set over 0
set station_worst 0.0
set top_worst 0.0
foreach pin $registers {
  set slew [pin_slew $pin]
  set top_worst [expr {max($top_worst, $slew)}]
  if {[string match u_station_* [get_full_name $pin]]} { set station_worst [expr {max($station_worst, $slew)}] }
  if {$slew > 60} { incr over }
}
puts [format "Clock report: clock pin slew at SS, worst %.1f ps at a station and %.1f ps at the top, %d pins over 60 ps" \
  $station_worst $top_worst $over]
