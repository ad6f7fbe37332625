# Placed design with one buffer moved into the thermal-sensor keep-out

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == [$box getDY] && [$box getDX] == 20 * [$block getDbUnitsPerMicron]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out in $::env(SOURCE_ODB)"
}

set moved ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  error "no buffer to move"
}
$moved setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
puts "moved [$moved getName] into the keep-out"

write_db $::env(CASE_ODB)
