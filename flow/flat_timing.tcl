set check_title "Flat timing"
source [file join [file dirname [info script]] check_common.tcl]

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
# The SDC chose its port reference before setting the case, on every register.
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
set early_sums {}
set late_sums {}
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
  dict set early_sums $name [expr {[dict exists $early_sums $name] ? [dict get $early_sums $name] + $minimum : $minimum}]
  dict set late_sums $name [expr {[dict exists $late_sums $name] ? [dict get $late_sums $name] + $maximum : $maximum}]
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

# PORT BUDGETS
# What each tile pin sees in its context, in the tile's own frame: an input's arrival and an
# output's required time, counted from the mean arrival at that tile's registers, as the tile's SDC
# counts them. A tile pin is no timing node here, so an input takes its latest arrival at a load
# inside the tile (which counts the tile's own wire too) and its earliest at the driver outside, and
# an output its required times at the driver inside. Each figure is the worst of the class.
proc port_class {port} {
  switch -glob -- $port {
    host_* { return host }
    noc_* { return noc }
    tcmd_* - fetch_* - tcpl_* { return control }
    scan_* { return scan }
    rst_n { return reset }
    clk { return clock }
  }
  return ""
}

proc pin_time {pin property pick} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend found [sta::time_ui_sta $value] }
  }
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::$pick {*}$found]
}

proc keep_worst {name value pick {pin ""}} {
  upvar budgets budgets
  if {$value eq ""} return
  if {![dict exists $budgets $name] || [tcl::mathfunc::$pick $value [lindex [dict get $budgets $name] 0]] == $value} {
    dict set budgets $name [list $value $pin]
  }
}

# The delay (seconds) of the top's hold buffers on the worst path through a pin. The revised
# budgets leave them out, since the tile repairs hold on its own side of a pin.
proc top_hold_delay {pin side} {
  set delay 0.0
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    set previous ""
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set arrival [sta::time_ui_sta [get_property $point arrival]]
      if {$previous ne "" && [regexp {^hold\d+/} [get_full_name $point_pin]] &&
          [get_property $point_pin direction] eq "output"} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }
  }
  return $delay
}

if {[info exists ::env(FLAT_BUDGETS)] && [string trim $::env(FLAT_BUDGETS)] ne ""} {
  set period [sta::time_ui_sta 888]
  set setup_uncertainty [sta::time_ui_sta 27]
  set hold_uncertainty [sta::time_ui_sta 8]
  set budgets {}
  set unread {}
  foreach tile $tiles {
    set early_mean [expr {[dict get $early_sums $tile] / [dict get $counts $tile]}]
    set late_mean [expr {[dict get $late_sums $tile] / [dict get $counts $tile]}]
    foreach port [get_pins $tile/*] {
      set name [get_name $port]
      regsub {\[\d+\]$} $name {} base
      set class [port_class $base]
      if {$class eq ""} { stop "tile pin $name belongs to no port class" }
      set direction [get_property $port direction]
      set inside {}
      set outside {}
      set net [get_nets -quiet $tile/$name]
      if {![llength $net]} { lappend unread "$tile/$name"; continue }
      set connected [$net connected_pin_iterator]
      set leaves {}
      while {[$connected has_next]} {
        set leaf [$connected next]
        if {[$leaf liberty_port] ne "NULL"} { lappend leaves $leaf }
      }
      $connected finish
      foreach leaf $leaves {
        set leaf_name [get_full_name $leaf]
        set where [expr {[string match $tile/* $leaf_name] ? "inside" : "outside"}]
        lappend $where [list $leaf [get_property $leaf direction]]
      }
      if {$direction eq "input"} {
        set drivers [lsearch -all -inline -index 1 -exact $outside output]
        set loads [lsearch -all -inline -index 1 -exact $inside input]
        if {![llength $drivers] || ![llength $loads]} { lappend unread "$tile/$name"; continue }
        if {$class eq "clock"} {
          foreach load $loads {
            set pin_late [get_property [lindex $load 0] arrival_max_rise]
            set pin_early [get_property [lindex $load 0] arrival_min_rise]
            keep_worst [list $tile clock pin latest] [sta::time_ui_sta $pin_late] max
            keep_worst [list $tile clock pin earliest] [sta::time_ui_sta $pin_early] min
          }
          continue
        }
        foreach load $loads {
          set arrival [pin_time [lindex $load 0] arrival_max max]
          if {$arrival ne ""} { keep_worst [list $tile $class input max] [expr {$arrival - $late_mean}] max [lindex $load 0] }
        }
        foreach driver $drivers {
          set arrival [pin_time [lindex $driver 0] arrival_min min]
          if {$arrival ne ""} { keep_worst [list $tile $class input min] [expr {$arrival - $early_mean}] min [lindex $driver 0] }
        }
      } else {
        set drivers [lsearch -all -inline -index 1 -exact $inside output]
        if {![llength $drivers]} { lappend unread "$tile/$name"; continue }
        foreach driver $drivers {
          set pin [lindex $driver 0]
          set arrival [pin_time $pin arrival_max max]
          set slack [pin_time $pin slack_max min]
          if {$arrival ne "" && $slack ne ""} {
            set required [expr {$arrival + $slack}]
            keep_worst [list $tile $class output max] [expr {$period + $early_mean - $setup_uncertainty - $required}] max $pin
          }
          set arrival [pin_time $pin arrival_min min]
          set slack [pin_time $pin slack_min min]
          if {$arrival ne "" && $slack ne ""} {
            set required [expr {$arrival - $slack}]
            keep_worst [list $tile $class output min] [expr {$late_mean + $hold_uncertainty - $required}] min $pin
          }
        }
      }
    }
  }
  # Pins that a tile leaves unconnected (a constant scan output in func, say) have no timing.
  puts "port budgets: [llength $unread] tile pins without a driver or a load left out"
  foreach name [lrange $unread 0 4] { puts "  left out: $name" }
  set file [open [string trim $::env(FLAT_BUDGETS)] w]
  puts $file "context,class,direction,bound,ps,top_hold_ps,without_top_hold_ps,pin"
  foreach key [lsort [dict keys $budgets]] {
    lassign [dict get $budgets $key] value pin
    if {[lindex $key 1] eq "clock"} {
      puts $file "[join $key ,],[format %.1f [expr {$value * 1e12}]],,,"
      continue
    }
    # The top's hold buffers lie outside the tile pin on every path, so each figure without them
    # is smaller by their delay, inputs and outputs, max and min alike.
    set hold [top_hold_delay $pin [lindex $key 3]]
    set without [expr {$value - $hold}]
    set row [list [format %.1f [expr {$value * 1e12}]] [format %.1f [expr {$hold * 1e12}]] [format %.1f [expr {$without * 1e12}]]]
    puts $file "[join $key ,],[join $row ,],[get_full_name $pin]"
    puts [format "budget %-8s %-8s %-6s %-3s %7s ps, top hold buffers %6s ps, without %7s ps" {*}$key {*}$row]
  }
  foreach tile $tiles {
    if {![dict exists $budgets [list $tile clock pin earliest]] || ![dict exists $budgets [list $tile clock pin latest]] \
        || ![dict exists $counts $tile]} {
      fail "$tile: no clock arrival at its clk pin or registers"
      continue
    }
    puts [format "budget %-8s clock pin %s to %s ps, register mean %s to %s ps" $tile \
      [format %.1f [expr {[lindex [dict get $budgets [list $tile clock pin earliest]] 0] * 1e12}]] \
      [format %.1f [expr {[lindex [dict get $budgets [list $tile clock pin latest]] 0] * 1e12}]] \
      [format %.1f [expr {[dict get $early_sums $tile] / [dict get $counts $tile] * 1e12}]] \
      [format %.1f [expr {[dict get $late_sums $tile] / [dict get $counts $tile] * 1e12}]]]
  }
  close $file
  puts "port budgets written to [string trim $::env(FLAT_BUDGETS)]"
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
