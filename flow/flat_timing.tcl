set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "Flat timing: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} { stop "$name: $path does not exist" }
  return $path
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set threads [setting FLAT_THREADS]
if {$threads > 4} { stop "FLAT_THREADS is $threads, at most 4" }
sta::set_thread_count $threads
puts "Flat timing of sdm_engine, corner $corner, mode $mode, $threads threads"

# LIBRARIES
# Standard cells come first, so the session works in their unit (ps). The SRAM libraries are in ns.
set libraries [setting FLAT_LIBS]
foreach library $libraries {
  if {![file isfile $library]} { stop "library $library does not exist" }
  read_liberty $library
}
puts "read [llength $libraries] libraries"

# NETLISTS
set tile_netlist [input_file FLAT_TILE_NETLIST]
set engine_netlist [input_file FLAT_ENGINE_NETLIST]
read_verilog $tile_netlist
read_verilog $engine_netlist
if {[catch {link_design sdm_engine} message]} { stop "sdm_engine does not link: $message" }
puts "read $tile_netlist and $engine_netlist"

set unlinked 0
set leaves 0
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} continue
  if {$unlinked < 10} { puts "unlinked: [get_full_name $inst] ([get_property $inst ref_name])" }
  incr unlinked
}
if {$unlinked} { stop "$unlinked of $leaves instances have no Liberty cell" }

set tiles [lmap inst [get_cells -quiet -filter "ref_name == sdm_tile" *] {get_full_name $inst}]
if {[lsort -dictionary $tiles] ne {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}} {
  stop "the tile instances are [list $tiles], not u_tile_0 to u_tile_7"
}
puts "linked sdm_engine: $leaves cells, 8 copies of sdm_tile"

# PARASITICS
# One SPEF of the whole design, stitched from the engine's and the tile's. Reading the tile's SPEF
# with -path for each copy instead loses the tile side of every net that crosses the tile's edge.
set spef [expr {[info exists ::env(FLAT_SPEF)] ? [string trim $::env(FLAT_SPEF)] : ""}]
set parasitics 0
if {$spef eq ""} {
  fail "no SPEF (FLAT_SPEF), so this is only a dry run without parasitics"
} elseif {![file isfile $spef]} {
  fail "SPEF $spef does not exist"
} else {
  read_spef $spef
  set parasitics 1
  puts "read $spef"
}

# CONSTRAINTS
# The SDC counts port delays from the mean register arrival on the built tree.
set ::clock_tree_built 1
set constraints [input_file FLAT_SDC]
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "read $constraints, clocks propagated"

# The SDC's set_load comes after the SPEF, and OpenSTA times those output nets right only once their
# SPEF is read again.
if {$parasitics} { read_spef $spef }

# SHIFT MODE
# The shift SDC holds scan_en at 1, and OpenSTA then drops the rising CLK to GCLK arc of the ASAP7
# clock gate (the one arc without a when condition), so the registers behind every gate would see
# only the falling edge. Here scan_en is left free instead, and both of its values are timed at the
# shift clock's 10 ns. That covers every shift path and adds the functional ones at that period.
# The SDC chose its port reference with the case still in place.
# A free scan_en starts paths to every SE pin. It switches between shift and capture on the tester's
# clock, as scan_in does, so it takes the scan_in budget.
if {$mode eq "shift"} {
  if {![info exists ::outside]} { stop "$constraints sets no port reference (outside)" }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::outside -max 4000 [get_ports scan_en]
  set_input_delay {*}$::outside -min 0 [get_ports scan_en]
  puts "shift mode: scan_en left free with the scan_in budget, both of its values timed"
}

# ANNOTATION
# As in sign-off, only nets with a load must carry parasitics. A driver without a load (an unused
# SRAM output bit, say) has no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $found] != 2 ||
    ![regexp {^Found (\d+) unannotated} [lindex $annotation [lindex $found 0]] -> unannotated] ||
    ![regexp {^Found (\d+) partially} [lindex $annotation [lindex $found 1]] -> partial]} {
  stop "the parasitic annotation report is not understood"
}
# Drivers stand one space in, the loads that a partly annotated net misses two.
set missing [lmap line [lsearch -all -inline -regexp [lrange $annotation [lindex $found 0]+1 [lindex $found 1]-1] {^ \S}] {string trim $line}]
set partly [lmap line [lsearch -all -inline -regexp [lrange $annotation [lindex $found 1]+1 end] {^ \S}] {string trim $line}]
if {[llength $missing] != $unannotated || [llength $partly] != $partial} { stop "the parasitic annotation report is not understood" }

proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [lindex [get_ports -quiet $name] 0] }
  if {$pin eq "" || $pin eq "NULL"} { stop "the annotation report names $name, which is not found" }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

if {!$parasitics} {
  puts "parasitics: none on $unannotated nets"
} else {
  set loaded {}
  foreach name $missing {
    if {[loads $name]} { lappend loaded $name }
  }
  puts "parasitics: [llength $loaded] loaded nets without and $partial only partly annotated, [expr {$unannotated - [llength $loaded]}] nets without a load left out"
  foreach name [lrange $loaded 0 4] { puts "  no parasitics: $name" }
  foreach name [lrange $partly 0 4] { puts "  partly annotated: $name" }
  if {[llength $loaded] + $partial} { fail "[expr {[llength $loaded] + $partial}] loaded nets lack parasitics" }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [split [sta::redirect_string_end] \n]
set unconstrained [lmap line [lsearch -all -inline -regexp $report {^  \S}] {string trim $line}]
if {[llength $unconstrained] &&
    (![regexp {There (?:is|are) (\d+) unconstrained} [lsearch -inline -regexp $report {unconstrained endpoint}] -> count] ||
     $count != [llength $unconstrained])} {
  stop "the unconstrained endpoint report is not understood"
}
puts "unconstrained endpoints: [llength $unconstrained]"
foreach name [lrange $unconstrained 0 4] { puts "  unconstrained: $name" }
if {[llength $unconstrained]} { fail "[llength $unconstrained] endpoints are not timed" }

# CONTEXTS
# A pin belongs to the tile whose instance name begins its own, every other pin to the top.
proc context {pin} {
  if {[regexp {^(u_tile_[0-7])/} [get_full_name $pin] -> tile]} { return $tile }
  return top
}

set starts {}
set ends {}
foreach pin [all_registers -clock_pins] { dict lappend starts [context $pin] $pin }
foreach pin [sta::endpoints] { dict lappend ends [context $pin] $pin }
dict lappend starts top {*}[all_inputs -no_clocks]
foreach name [concat $tiles top] {
  foreach group {starts ends} {
    if {![dict exists [set $group] $name]} { stop "no timing $group in $name" }
  }
}

# Worst slack (seconds) and endpoint of the paths that the options select, or nothing when none is constrained.
proc worst {side args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    if {![llength $worst] || [$end slack] < [lindex $worst 0]} { set worst [list [$end slack] [get_full_name [$end pin]]] }
  }
  return $worst
}

# SLACK
set worst_paths {}
foreach side {max min} check {setup hold} {
  foreach name [concat $tiles top] {
    if {$name eq "top"} {
      set found [list [worst $side -from [dict get $starts top] -to [dict get $ends top]]]
    } else {
      set found [list [worst $side -from [dict get $starts $name]] [worst $side -to [dict get $ends $name]]]
    }
    set found [lsort -real -index 0 [lsearch -all -inline -not -exact $found {}]]
    if {![llength $found]} {
      fail "no constrained $check path starts or ends in $name"
      continue
    }
    lassign [lindex $found 0] slack endpoint
    lappend worst_paths [list $side $name $endpoint]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-5s %-8s %8s ns  %s  %s" $check $name [ns $slack] $verdict $endpoint]
  }
}

# PATH REPORTS
# The worst path of each context and check, in full, for the diagnosis.
if {[info exists ::env(FLAT_PATHS)] && [string trim $::env(FLAT_PATHS)] ne ""} {
  set paths [string trim $::env(FLAT_PATHS)]
  file delete $paths
  foreach path $worst_paths {
    lassign $path side name endpoint
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} { set target [get_ports $endpoint] }
    set file [open $paths a]
    puts $file "CONTEXT $name"
    close $file
    sta::redirect_file_append_begin $paths
    report_checks -path_delay $side -to $target -format full_clock_expanded -fields {slew cap fanout} -digits 3
    sta::redirect_file_end
  }
  puts "worst paths written to $paths"
}

# CLOCK THROUGH THE HIERARCHY
# Every register of both levels counts, and SRAMs do not, as in sign-off's clock figures. The latest
# insertion is the late (derated) arrival. Skew is taken between arrivals midway between early and
# late, where the two 5% derates cancel.
proc active_edge {cell} {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Reg Clk to Q"} { return [[lindex [$arcs timing_arcs] 0] from_edge_name] }
  }
  return ""
}

set edges {}
set counts {}
set sums {}
set latest ""
set early ""
set late ""
set unclocked {}
set falling {}
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  set cell_name [get_name $cell]
  if {![dict exists $edges $cell_name]} {
    dict set edges $cell_name [expr {[get_property $cell is_memory] ? "memory" : [active_edge $cell]}]
  }
  set edge [dict get $edges $cell_name]
  if {$edge eq "memory"} continue
  if {$edge ne "rise"} { stop "[get_full_name $pin] is on $cell_name, not a rising-edge register" }
  set minimum [get_property $pin arrival_min_rise]
  set maximum [get_property $pin arrival_max_rise]
  if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $fall] && abs($fall) < 1e6} {
      lappend falling [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set minimum [sta::time_ui_sta $minimum]
  set maximum [sta::time_ui_sta $maximum]
  set middle [expr {($minimum + $maximum) / 2}]
  set name [context $pin]
  dict incr counts $name
  dict set sums $name [expr {[dict exists $sums $name] ? [dict get $sums $name] + $middle : $middle}]
  if {$latest eq "" || $maximum > [lindex $latest 0]} { set latest [list $maximum [get_full_name $pin]] }
  if {$early eq "" || $middle < [lindex $early 0]} { set early [list $middle [get_full_name $pin]] }
  if {$late eq "" || $middle > [lindex $late 0]} { set late [list $middle [get_full_name $pin]] }
}
# A register behind a clock gate whose rising arc a case analysis has switched off sees only the
# falling edge (see SHIFT MODE above).
puts "registers without a rising clock arrival: [expr {[llength $falling] + [llength $unclocked]}]"
if {[llength $falling]} {
  fail "[llength $falling] registers see the clock only as a falling edge, [lindex $falling 0] among them"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers see no clock edge, [lindex $unclocked 0] among them"
}
if {$latest eq ""} { stop "no register has a clock arrival" }

# The mean arrival of each context shows how the top's tree lines its registers up with the tiles'.
dict for {name count} $counts {
  puts [format "clock mean %-8s %8s ns over %d registers" $name [ns [expr {[dict get $sums $name] / $count}]] $count]
}

set insertion [lindex $latest 0]
set verdict [expr {$insertion <= 0.595e-9 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "clock insertion %8s ns  %s  %s (at most 0.595 ns)" [ns $insertion] $verdict [lindex $latest 1]]

set skew [expr {[lindex $late 0] - [lindex $early 0]}]
set verdict [expr {$skew <= 0.100e-9 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "clock skew      %8s ns  %s  %s to %s (at most 0.100 ns)" [ns $skew] $verdict [lindex $early 1] [lindex $late 1]]

if {$failures} {
  puts "Flat timing: FAIL"
  exit 1
}
puts "Flat timing: PASS"
