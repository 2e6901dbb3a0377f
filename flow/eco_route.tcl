source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# PARASITICS FROM THE ROUTES
# Extraction reorders the wires in the database, after which the router misses pins on nets that it
# never touched (DRT-0206, pin not visited). The routes are extracted in a session of their own, and
# the repair reads the SPEF.
define_process_corner -ext_model_index 0 X
if {[env_or ECO_STEP repair] eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# Each corner reads the SPEF on its own. Read once for all corners, fast-corner hold came out a few ps off.
proc read_extracted {spef} {
  if {![info exists ::env(CORNERS)]} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The SDC is sourced again on the extracted tree, so that the port delays count from its mean arrival.
proc read_parasitics {spef} {
  read_extracted $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC_FILE)]
  unset_case_analysis [get_ports scan_en]

  # A set_load after a timing update is timed wrongly until the SPEF is read again.
  read_extracted $spef
}

# Register clock pins whose slew at the slowest corner exceeds the limit, as {pin slew} pairs.
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { lappend found [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc report_state {stage} {
  puts "ECO $stage"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -violators
  set pins [slow_clock_pins $::clock_slew_target]
  puts "ECO $stage: [llength $pins] register clock pins above $::clock_slew_target ps at the slowest corner"
  foreach pair [lrange $pins 0 9] {
    lassign $pair pin slew
    puts [format "  %-60s %6.1f" [get_full_name $pin] $slew]
  }
}

# Clock-pin slew is read at the slowest corner, which is never below the typical one. A leaf is split
# where a pin reaches the sign-off limit there, and the split aims for the target.
set clock_slew_limit [env_or ECO_CLOCK_SLEW_LIMIT 60]
set clock_slew_target [env_or ECO_CLOCK_SLEW_TARGET 45]
read_parasitics $::env(ECO_SPEF)
report_state "before repair"

# CELLS AND NETS BEFORE
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getName]
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# GUIDES
# Closing the incremental global route gives new guides to nets that it has no routes for in this
# session. Nets that the repair leaves alone get back the guides that they were routed in, so that
# the router starts from their wires as they are.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides {net guides} {
  $net clearGuides
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
}

set guides_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set guides_before [$net getName] [net_guides $net]
}
global_route -start_incremental

# CLOCK LEAVES
# A leaf with slow clock pins gets a copy of its buffer, fed from the same net and placed among those
# pins, which then drive it. The copy stays at the same depth, so the arrival at the moved pins
# changes little, and the port registers stay near the mean.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc split_leaf {net slow_pins index} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  set input [clock_input $buffer]
  if {$input eq "NULL" || ![[$buffer getMaster] isCore]} { return 0 }
  set driver_x [lindex [$driver getAvgXY] 1]
  set driver_y [lindex [$driver getAvgXY] 2]

  # the slow pins and every sink nearer to them than to the buffer
  set sum_x 0
  set sum_y 0
  foreach iterm $slow_pins {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $slow_pins]}]
  set center_y [expr {$sum_y / [llength $slow_pins]}]
  set moved {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set to_center [expr {abs($x - $center_x) + abs($y - $center_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$to_center < $to_driver || $iterm in $slow_pins} { lappend moved $iterm }
  }
  if {[llength $moved] == [llength [$net getITerms]] - 1} { return 0 }

  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name [$buffer getName]_split$index
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $copy setLocation [expr {int($sum_x / [llength $moved] - $width / 2)}] [expr {int($sum_y / [llength $moved] - $height / 2)}]
  $copy setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $leaf setNonDefaultRule [$net getNonDefaultRule] }
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $leaf
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $leaf
  }
  puts "ECO: [$net getName] split, [llength $moved] of [expr {[llength [$net getITerms]] + [llength $moved] - 1}] sinks moved to $name"
  return 1
}

set leaves {}
foreach pair [slow_clock_pins $clock_slew_limit] {
  set iterm [sta::sta_to_db_pin [lindex $pair 0]]
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
set index 0
dict for {name pins} $leaves {
  incr index [split_leaf [$block findNet $name] $pins $index]
}
puts "ECO: $index clock leaves split"

# REPAIR
# The sign-off hold check carries 8 ps of uncertainty and the 5% derates already. The margin covers only
# the step from this extraction to sign-off's and the wires of the new cells.
repair_design -verbose -slew_margin [env_or ECO_SLEW_MARGIN 10] -cap_margin [env_or ECO_CAP_MARGIN 10]
repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 5] -verbose
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked through the legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Nets that gained or lost a pin, and every net on a new, resized or moved cell.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  foreach net [signal_nets $inst] { dict set changed $net 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}

# Nets of pins that the router found without an access point in an earlier run (DRT-1231) lose
# their wires too. The error names only the pin, late in the route and on a net that the repair
# never touched, so the next run takes the net from ECO_CLEAR_NETS.
foreach name [regexp -all -inline {\S+} [env_or ECO_CLEAR_NETS ""]] {
  if {[$block findNet $name] eq "NULL"} { error "ECO_CLEAR_NETS: no net $name" }
  dict set changed $name 1
}

proc clear_wires {names} {
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
set cleared [dict keys $changed]

# With ECO_CLEAR_ALL set, every signal net loses its wires and keeps its guides. A route of the
# changed nets alone stopped on DRT-1231 at pins of untouched nets in three runs.
if {[env_or ECO_CLEAR_ALL 0]} {
  set cleared {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { lappend cleared [$net getName] }
  }
}
puts "ECO: [dict size $changed] nets changed, [clear_wires $cleared] wires removed"
global_route -end_incremental

set restored 0
dict for {name guides} $guides_before {
  if {[dict exists $changed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  restore_guides $net $guides
  incr restored
}
puts "ECO: guides of $restored unchanged nets restored"
unset guides_before
global_connect

# DETAILED ROUTING
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1 {*}[env_or ECO_ROUTE_ARGS ""]
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_antennas.log]
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

# TIMING AFTER ROUTING
# The port delays keep their reference registers. Replacing an input delay that has a reference pin
# can crash OpenSTA later in the session.
set spef [file rootname $::env(ECO_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_extracted $spef
report_state "after repair"
