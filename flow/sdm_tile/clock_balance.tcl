# GATED BRANCHES
# The tree builder runs without latency balancing (-no_insertion_delay), which would delay the whole
# register tree to the slowest gate. It leaves every clock gate at the leaf level of the register tree,
# so a gated branch ends one gate and a subtree after the free registers. The share of skew that the
# specification gives the tile is 50 ps.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(GATE_DELAY_BUFFER)]
set tolerance $::env(GATE_BALANCE_TOLERANCE)
set root_net [[$block findBTerm clk] getNet]

proc update_clock {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# midway between the early and late derates, at SS, in ps
proc arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match SDFH* [$master getName]]}]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# The gate above a clock net, or "" for a net that only buffers separate from the clock port.
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# {gate {register clock pins}}, with "" for the free registers
proc branches {} {
  set found {}
  set cache {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $cache $net]} { dict set cache $net [gate_above $net] }
    dict lappend found [dict get $cache $net] $clock
  }
  return $found
}

proc branch_means {} {
  set means {}
  dict for {gate clocks} [branches] { dict set means $gate [mean [lmap clock $clocks {arrival $clock}]] }
  return $means
}

set ::delay_count 0
proc insert_delays {iterm count prefix} {
  set block [ord::get_db_block]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set feed [$iterm getNet]
    $iterm disconnect
    set name "${prefix}_$::delay_count"
    incr ::delay_count
    set buffer [odb::dbInst_create $block $::delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
  }
}

proc report_branches {label} {
  set means [branch_means]
  set all {}
  dict for {gate clocks} [branches] { lappend all {*}[lmap clock $clocks {arrival $clock}] }
  puts [format "Clock: %s, free registers at a mean of %.1f ps, gated branches %.1f to %.1f ps, registers %.1f to %.1f ps" \
    $label [dict get $means ""] [tcl::mathfunc::min {*}[dict values [dict remove $means ""]]] \
    [tcl::mathfunc::max {*}[dict values [dict remove $means ""]]] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $means
}

# LEAVES AND SRAMS
source [file join [file dirname [info script]] .. clock_leaves.tcl]
set dropped [drop_far_loads $::env(LEAF_REACH)]
set split [split_slow_leaves $::env(LEAF_SLEW) $::env(LEAF_REACH) {^clk(feed|delay)}]
set_wire_rc -clock -layer M5
puts "Clock: $dropped dummy loads dropped, $split leaves split"
source $::env(SRAM_CLOCK_TCL)

update_clock
set means [report_branches "after the tree"]
set target [dict get $means ""]

# GATE FEED
# The gates leave the leaves of the register tree for a feed of their own from the clock port: one
# buffer beside the tree's root and one for each of eight regions of the core, so that a gate's clock
# arrives about two register-tree levels before the leaves. Its subtree then ends near the free
# registers instead of a gate and a subtree after them. Gates whose own subtree takes longer than
# GATE_FEED_DIRECT ps get a feed buffer of their own, one level nearer the port.
set ::feed_master [[ord::get_db] findMaster $::env(GATE_FEED_BUFFER)]
proc feed_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::feed_master $name]
  $buffer setLocation [expr {$x - [$::feed_master getWidth] / 2}] [expr {$y - [$::feed_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}
set core [$block getCoreArea]
set root_buffer [[lindex [$root_net getITerms] 0] getInst]
set feed_net [feed_buffer clkfeed_gates {*}[[$root_buffer getBBox] xMax] [[$root_buffer getBBox] yMin] $root_net]
set regions {}
set direct {}
dict for {gate branch} [dict remove $means ""] {
  set clock [$gate findITerm CLK]
  if {$branch - [arrival $clock] > $::env(GATE_FEED_DIRECT)} {
    lappend direct $gate
    continue
  }
  lassign [$gate getLocation] x y
  set column [expr {min(1, 2 * ($x - [$core xMin]) / [$core dx])}]
  set row [expr {min(3, 4 * ($y - [$core yMin]) / [$core dy])}]
  dict lappend regions "${column}_$row" $gate
}
dict for {region gates} $regions {
  set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
  set ys [lmap gate $gates {lindex [$gate getLocation] 1}]
  set net [feed_buffer clkfeed_gates_$region [expr {round([mean $xs])}] [expr {round([mean $ys])}] $feed_net]
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
}
if {[llength $direct]} {
  set xs [lmap gate $direct {lindex [$gate getLocation] 0}]
  set ys [lmap gate $direct {lindex [$gate getLocation] 1}]
  set net [feed_buffer clkfeed_gates_direct [expr {round([mean $xs])}] [expr {round([mean $ys])}] $root_net]
  foreach gate $direct {
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
}
update_clock
set means [report_branches "gates on a feed of [dict size $regions] regions, [llength $direct] direct"]

set target [dict get $means ""]

# FREE REGISTERS
# The free registers are delayed ahead of the register tree's first level, with the SRAM taps below
# it, until their mean meets that of the gated registers.
proc gated_mean {} {
  set times {}
  dict for {gate clocks} [dict remove [branches] ""] { lappend times {*}[lmap clock $clocks {arrival $clock}] }
  return [mean $times]
}
set step $::env(GATE_DELAY_STEP)
set count [expr {int(round(([gated_mean] - $target) / $step))}]
set first_level [lmap iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
  expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
}]
if {$count > 0} {
  foreach iterm $first_level { insert_delays $iterm $count clkdelay_free }
}
update_clock
set means [report_branches "$count delay buffers ahead of [llength $first_level] first-level buffers"]
set target [dict get $means ""]

# EARLY GATES
# One delay buffer costs about GATE_DELAY_STEP ps with its wire. A second round adds one where a
# branch is still early.
foreach round {0 1} {
  dict for {gate branch} [dict remove $means ""] {
    set short [expr {$target - $branch}]
    if {$short <= $tolerance} continue
    set count [expr {$round ? 1 : max(1, int(round($short / $step)))}]
    insert_delays [$gate findITerm CLK] $count clkdelay_gate
  }
  update_clock
  set means [branch_means]
  set target [dict get $means ""]
}
report_branches "$::delay_count delay buffers ahead of gates"
