read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unplaced BUFx24 cells are added until cells and SRAMs take 60% of the core.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set target [expr {0.60 * [$core dx] * [$core dy]}]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {max(0, int(ceil(($target - $used) / $area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer overfill_$index
}
puts [format "%d BUFx24 cells added, %.0f um2" $count [expr {$count * $area / $dbu / $dbu}]]
write_db $::env(CASE_OUT)
