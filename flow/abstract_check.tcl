set check_title "Abstract check"
source [file join [file dirname [info script]] check_common.tcl]

# The largest difference between the two views that a port class may show, in ps. The top is
# closed against the abstract, and a hold path that passes there is sure of no more margin than
# the 8 ps hold uncertainty. A larger error could hide a hold miss in the assembled engine, so the
# limit sits just above that. For setup it is about 1% of the period, well inside the 27 ps
# uncertainty.
set limit 10.0

set view [setting CHECK_VIEW]
if {$view ni {abstract flat}} { stop "CHECK_VIEW is $view, not abstract or flat" }
set corner [setting CHECK_CORNER]
set threads [setting CHECK_THREADS]
if {$threads > 4} { stop "CHECK_THREADS is $threads, at most 4" }
sta::set_thread_count $threads
puts "Abstract check of sdm_tile in sdm_engine, $view view, corner $corner, $threads threads"

# LIBRARIES
# Standard cells come first, so the session works in their unit (ps). The tile's early view serves
# min analysis only.
set libraries [setting CHECK_LIBS]
if {$view eq "abstract"} { lappend libraries [input_file CHECK_TILE_LIB] }
foreach library $libraries {
  if {![file isfile $library]} { stop "library $library does not exist" }
  read_liberty $library
}
if {$view eq "abstract"} {
  read_liberty -min [input_file CHECK_TILE_EARLY_LIB]
  lappend libraries $::env(CHECK_TILE_EARLY_LIB)
}
puts "read [llength $libraries] libraries"

# NETLISTS
set netlists [list [input_file CHECK_ENGINE_NETLIST]]
if {$view eq "flat"} { set netlists [linsert $netlists 0 [input_file CHECK_TILE_NETLIST]] }
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design sdm_engine} message]} { stop "sdm_engine does not link: $message" }
puts "read [join $netlists { and }]"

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
set tiles [lsort -dictionary $tiles]
if {$view eq "abstract"} {
  foreach tile $tiles {
    if {[[get_cells $tile] liberty_cell] eq "NULL"} { stop "$tile is not the Liberty cell of $::env(CHECK_TILE_LIB)" }
  }
}
puts "linked sdm_engine: $leaves cells, 8 copies of sdm_tile"

# PARASITICS
# The engine's SPEF against the abstract, and the engine's stitched with eight copies of the tile's
# for the flat view.
set spef [input_file CHECK_SPEF]
read_spef $spef
puts "read $spef"

# CONSTRAINTS
# The SDC counts port delays from the register nearest the mean clock arrival. Flat, the tiles'
# registers join that mean, so the two views would count from different registers. The flat view
# takes the register that the abstract view chose.
set ::clock_tree_built 1
set constraints [input_file CHECK_SDC]
set reference_file [setting CHECK_REFERENCE]
if {$view eq "abstract"} {
  read_sdc $constraints
  set at [lsearch -exact $::outside -reference_pin]
  if {$at < 0} { stop "$constraints sets no reference pin for its port delays" }
  set reference [get_full_name [lindex $::outside $at+1]]
  set file [open $reference_file w]
  puts $file $reference
  close $file
} else {
  set file [open [input_file CHECK_REFERENCE]]
  set reference [string trim [read $file]]
  close $file
  if {![llength [get_pins -quiet $reference]] || [[lindex [get_pins $reference] 0] is_hierarchical]} {
    stop "the reference register $reference is no register pin of the flat engine"
  }
  set file [open $constraints]
  set text [read $file]
  close $file
  set count [regsub -all -line {^set outside \[at_mean_arrival clk\]$} $text \
    "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]" text]
  if {$count != 1} { stop "$constraints sets its port reference $count times, not once with at_mean_arrival" }
  set fixed [file join [file dirname $reference_file] [file rootname [file tail $constraints]]_flat.sdc]
  set file [open $fixed w]
  puts -nonewline $file $text
  close $file
  read_sdc $fixed
}
set_propagated_clock [all_clocks]
puts "read $constraints, clocks propagated, port delays from $reference"

# The clock paths that launch and capture a path through a tile pin part at the top's tree in both
# views, so the pessimism removal gives both the same credit. It is off, because in the abstract view
# the pin slack property counted that credit twice at u_tile_4/fetch_req_valid (678.96 ps against the
# path's 652.68 ps with 25.91 ps of credit, run abstract_output_load), and the pins are read through it.
sta::set_crpr_enabled 0

# The SDC's set_load comes after the SPEF, and OpenSTA times those output nets right only once their
# SPEF is read again.
read_spef $spef

# ANNOTATION
# Only nets with a load must carry parasitics, as in sign-off.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $found] != 2 ||
    ![regexp {^Found (\d+) unannotated} [lindex $annotation [lindex $found 0]] -> unannotated] ||
    ![regexp {^Found (\d+) partially} [lindex $annotation [lindex $found 1]] -> partial]} {
  stop "the parasitic annotation report is not understood"
}
set missing [lmap line [lsearch -all -inline -regexp [lrange $annotation [lindex $found 0]+1 [lindex $found 1]-1] {^ \S}] {string trim $line}]
if {[llength $missing] != $unannotated} { stop "the parasitic annotation report is not understood" }

proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [lindex [get_ports -quiet $name] 0] }
  if {$pin eq "" || $pin eq "NULL"} { stop "the annotation report names $name, which is not found" }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { $edges finish; return 1 }
    }
    $edges finish
  }
  return 0
}

set loaded [lmap name $missing {if {![has_load $name]} continue; set name}]
puts "parasitics: [llength $loaded] loaded nets without and $partial only partly annotated"
foreach name [lrange $loaded 0 4] { puts "  no parasitics: $name" }
if {[llength $loaded] + $partial} { stop "[expr {[llength $loaded] + $partial}] loaded nets lack parasitics" }

# TILE PINS
# The worst setup and hold slack of the paths through each tile pin. The abstract lists the supply
# pins as inputs without arcs, and they are left out. In the abstract the pin is a
# timing node of its own. Flat it is not, so an input takes the worst of its loads inside the tile
# and an output the worst of its loads outside, through which every path of the pin passes.
proc port_class {port} {
  switch -glob -- $port {
    host_* { return host }
    noc_* { return noc }
    tcmd_* - fetch_* - tcpl_* { return control }
    scan_* { return scan }
    rst_n { return reset }
    clk { return clock }
    VDD - VSS { return supply }
  }
  return ""
}

# Worst slack in ps over the pins, or empty when none is timed.
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin slack_${side}_$edge]
      if {![string is double -strict $value] || abs($value) >= 1e6} continue
      set value [expr {[sta::time_ui_sta $value] * 1e12}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  return $worst
}

proc flat_pins {tile pin direction} {
  set net [$pin net]
  if {$net eq "NULL"} { return {} }
  set found {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[$leaf is_hierarchical] || ![$leaf is_load]} continue
    set inside [string match $tile/* [get_full_name $leaf]]
    if {$inside == ($direction eq "input")} { lappend found $leaf }
  }
  $connected finish
  return $found
}

set slacks {}
set unclassed {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set direction [get_property $pin direction]
    if {$direction in {power ground}} continue
    set name [string range [get_full_name $pin] [string length $tile/] end]
    regsub {\[\d+\]$} $name {} base
    set class [port_class $base]
    if {$class eq ""} { lappend unclassed $name; continue }
    if {$class in {clock supply}} continue
    set timed [expr {$view eq "abstract" ? [list $pin] : [flat_pins $tile $pin $direction]}]
    dict set slacks [list $tile $name] [list $class $direction [worst_slack $timed max] [worst_slack $timed min]]
  }
}
if {[llength $unclassed]} { stop "tile pins [lrange [lsort -unique $unclassed] 0 4] belong to no port class" }
puts "timed [dict size $slacks] tile pins"

# ABSTRACT VIEW
# The slacks go to a file for the flat view to compare against.
if {$view eq "abstract"} {
  set file [open [setting CHECK_SLACKS] w]
  puts $file "context,pin,class,direction,setup_ps,hold_ps"
  dict for {key values} $slacks {
    lassign $values class direction setup hold
    set row [list {*}$key $class $direction]
    foreach value [list $setup $hold] { lappend row [expr {$value eq "" ? "" : [format %.2f $value]}] }
    puts $file [join $row ,]
  }
  close $file
  puts "abstract slacks written to $::env(CHECK_SLACKS)"
  puts "Abstract view: DONE"
  exit 0
}

# COMPARISON
set file [open [input_file CHECK_AGAINST]]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set abstract {}
foreach row $rows {
  lassign [split $row ,] tile name class direction setup hold
  dict set abstract [list $tile $name] [list $class $direction $setup $hold]
}

set only_abstract [lmap key [dict keys $abstract] {if {[dict exists $slacks $key]} continue; join $key /}]
set only_flat [lmap key [dict keys $slacks] {if {[dict exists $abstract $key]} continue; join $key /}]
if {[llength $only_abstract]} { fail "[llength $only_abstract] pins of the abstract are not in the tile netlist, [lindex $only_abstract 0] among them" }
if {[llength $only_flat]} { fail "[llength $only_flat] pins of the tile netlist are not in the abstract, [lindex $only_flat 0] among them" }

set classes {host noc control scan reset}
set largest {}
set counts {}
set sums {}
set one_sided {}
set untimed 0
set differences [open [setting CHECK_DIFFERENCES] w]
puts $differences "context,pin,class,check,abstract_ps,flat_ps,difference_ps"
dict for {key values} $slacks {
  if {![dict exists $abstract $key]} continue
  lassign $values class direction flat_setup flat_hold
  lassign [dict get $abstract $key] - - abstract_setup abstract_hold
  foreach check {setup hold} {
    set a [set abstract_$check]
    set f [set flat_$check]
    if {$a eq "" && $f eq ""} { incr untimed; continue }
    if {$a eq "" || $f eq ""} { lappend one_sided "[join $key /] $check ([expr {$a eq "" ? "flat" : "abstract"}] only)"; continue }
    set difference [expr {$a - $f}]
    puts $differences [join [list {*}$key $class $check $a [format %.2f $f] [format %.2f $difference]] ,]
    set id [list $class $check]
    dict incr counts $id
    dict set sums $id [expr {[dict exists $sums $id] ? [dict get $sums $id] + $difference : $difference}]
    if {![dict exists $largest $id] || abs($difference) > abs([lindex [dict get $largest $id] 0])} {
      dict set largest $id [list $difference {*}$key $a $f]
    }
  }
}
close $differences
puts "pins timed in neither view (constant or unconnected): $untimed pin checks"
if {[llength $one_sided]} {
  foreach item [lrange $one_sided 0 4] { puts "  timed in one view: $item" }
  fail "[llength $one_sided] pin checks are timed in one view only"
}

# Positive differences are the abstract's optimism, negative ones its pessimism. The mean over the
# pins of a class tells a shift of every arc from a few pins far off.
puts [format "%-8s %-5s %5s %9s %10s  %-8s %-28s %10s %10s" class check pins mean largest context pin abstract flat]
foreach class $classes {
  foreach check {setup hold} {
    if {![dict exists $largest [list $class $check]]} {
      fail "no $class pin has a $check path in both views"
      continue
    }
    set id [list $class $check]
    lassign [dict get $largest $id] difference tile name a f
    set mean [expr {[dict get $sums $id] / [dict get $counts $id]}]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%-8s %-5s %5d %+6.1f ps %+7.1f ps  %-8s %-28s %7.1f ps %7.1f ps  %s" \
      $class $check [dict get $counts $id] $mean $difference $tile $name $a $f $verdict]
  }
}
puts "differences of every pin written to $::env(CHECK_DIFFERENCES), limit $limit ps"

if {$failures} {
  puts "Abstract check: FAIL"
  exit 1
}
puts "Abstract check: PASS"
