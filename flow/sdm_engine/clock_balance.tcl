# TAP DELAYS
# Every register of the top must meet the tile registers at one mean arrival: the tile pins' arrival
# plus the tile's own mean latency from its pin, which the tile's slow view records. Delay buffers go
# in ahead of each tap until the mean arrival of its registers reaches that.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

set file [open $::env(TILE_CLOCK_FILE)]
set tile_latency [string trim [read $file]]
close $file

# Arrivals are read midway between the early and late derates.
proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}

proc tap_registers {tap} {
  set pattern [expr {$tap eq "shared" ? "*" : "u_$tap/*"}]
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    if {$tap eq "shared" && [string match u_station_* $name]} continue
    if {[string match $pattern $name]} { lappend pins $pin }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

set tile_pins {}
for {set index 0} {$index < 8} {incr index} {
  dict set tile_pins $index [arrival [get_pins u_tile_$index/clk]]
}
set all_tiles [expr {[tcl::mathop::+ {*}[dict values $tile_pins]] / 8.0}]

set delay_master [[ord::get_db] findMaster $::env(TAP_DELAY_BUFFER)]
dict for {tap net} $::clock_taps {
  set target [expr {($tap eq "shared" ? $all_tiles : [dict get $tile_pins [string range $tap end end]]) + $tile_latency}]
  set registers [tap_registers $tap]
  set tap_buffer [$net getFirstOutput]
  set tap_inst [$tap_buffer getInst]
  lassign [$tap_inst getLocation] x y
  set inserted 0
  while {[mean_arrival $registers] < $target - 5} {
    if {$inserted >= 40} { error "Clock: 40 delay buffers do not bring tap $tap to $target ps" }
    set input [$tap_inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    set inst [odb::dbInst_create $block $delay_master "clkdelay_${tap}_$inserted"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set delayed [odb::dbNet_create $block "clkdelay_${tap}_${inserted}_net"]
    $delayed setSigType CLOCK
    [$inst findITerm Y] connect $delayed
    $input connect $delayed
    incr inserted
    estimate_parasitics -placement
  }
  puts [format "Clock: tap %s, %d registers at %.1f ps for %.1f ps, %d delay buffers" \
    $tap [llength $registers] [mean_arrival $registers] $target $inserted]
}
puts [format "Clock: tile pins at %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $tile_pins]] [tcl::mathfunc::max {*}[dict values $tile_pins]]]
detailed_placement
