set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# scan_replace crashes on this kit, so each flop is rebuilt on its scan twin under the same name.
# The twin has only QN as well, so the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}

# CLOCK GATES
# Synthesis tied the test enable low. In shift mode it must open every gate.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie ne "NULL"} {
    $enable disconnect
    lappend ties $tie
  }
  $enable connect $scan_enable
  incr gates
}

# Tie cells left without a load go.
foreach tie [lsort -unique $ties] {
  if {[llength [$tie getITerms]] > 1 || [llength [$tie getBTerms]] > 0} continue
  foreach iterm [$tie getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie
}

# Anything left that cannot shift would break a chain.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "Scan: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain} { error "Scan: $plain registers have no scan twin" }
puts "Scan: $swapped flops replaced, $gates clock gates on scan_en"
