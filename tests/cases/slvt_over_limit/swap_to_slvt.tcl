read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Every sixth LVT or RVT logic cell takes its SLVT twin, which has the same pins.
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_(L|R)$} [$master getName] -> base]} continue
  if {[incr seen] % 6} continue
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped of $seen LVT and RVT cells swapped to SLVT"
write_db $::env(CASE_OUT)
