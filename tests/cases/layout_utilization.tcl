# Placed design with unplaced buffers added until the cells take 80% of the core

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set core [$block getCoreArea]
set target [expr {0.80 * [$core dx] * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set used [expr {$used + [area [$inst getMaster]]}]
  }
}

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set added 0
while {$used <= $target} {
  odb::dbInst_create $block $buffer extra_buffer_$added
  set used [expr {$used + [area $buffer]}]
  incr added
}
puts "added $added buffers"

write_db $::env(CASE_ODB)
