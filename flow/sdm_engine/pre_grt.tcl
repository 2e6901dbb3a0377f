# M6 AND M7 OVER THE TILES
# Over a tile the top has only M6 and M7. With the platform's 25% taken from them, crossings of the
# tiles went round through the margins on M2 to M5 (net16644: 284 um between its pins, 507 um routed)
# and broke the slew limit, so these two layers keep all their tracks.
set_global_routing_layer_adjustment M6-M7 0

# PORT BUFFERS INTO THE TILES
# A host or NoC input that ends only at tile pins has its port right above or below them, so its port
# buffer adds delay and drives no wire worth buffering. Where the tile's view takes most of the cycle
# at such a pin, the buffer decides setup: in clean_signoff_seventh host3_wreq_ready missed by 10.2 ps
# at SS on global routes, 15.9 ps of it in its port buffer. Such a buffer goes where setup at SS is
# below 30 ps, unless hold at FF is below 10 ps, about the buffer's own delay there. Both are read on
# the placement estimate of the tree, which puts the top's registers far later against the tiles than
# global routes do (about 130 ps at SS in clean_signoff_eighth, against 30 ps), so setup reads low and
# hold high, and the step takes more buffers than the limits suggest. The hold repair after global
# routing then adds the inputs' margins where setup leaves room. No route exists yet, so taking a net
# out is safe here.
set setup_limit 30
set hold_room 10
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_buffers {}
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || !([string match host* $port] || [string match noc* $port])} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match {input[0-9]*} [$buffer getName]]} continue
  set output [$buffer findITerm Y]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {if {$iterm eq $output} continue; set iterm}]
  set tile_loads [lmap iterm $loads {if {[[[$iterm getInst] getMaster] getName] ne "sdm_tile"} continue; set iterm}]
  if {![llength $loads] || [llength $tile_loads] != [llength $loads] || [llength [$net getBTerms]]} continue

  set pin [get_pins [$buffer getName]/Y]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= $setup_limit} continue
  if {$hold < $hold_room} {
    puts [format "Ports: %s of %s kept, setup %.1f ps, hold %.1f ps" [$buffer getName] $port $setup $hold]
    incr kept
    continue
  }
  puts [format "Ports: %s of %s removed, setup %.1f ps, hold %.1f ps" [$buffer getName] $port $setup $hold]
  lappend port_buffers [$buffer getName]
}
# An empty list would have the resizer remove every buffer of the design.
if {[llength $port_buffers]} {
  set before [llength [[ord::get_db_block] getInsts]]
  set cells [get_cells $port_buffers]
  if {[llength $cells] != [llength $port_buffers]} {
    error "Ports: [llength $cells] of [llength $port_buffers] port buffers found"
  }
  rsz::remove_buffers_cmd $cells
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed > [llength $port_buffers]} {
    error "Ports: $removed buffers removed where [llength $port_buffers] were meant"
  }
}
puts "Ports: [expr {[llength $port_buffers] ? $removed : 0}] of [llength $port_buffers] port buffers into the tiles removed, $kept kept for hold"
