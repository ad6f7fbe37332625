# Placed design with an M2 wire of a signal net run across the keep-out

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] eq "NULL"} {
    set net $candidate
    break
  }
}
if {$net eq ""} {
  error "no signal net without a wire"
}

# The wire enters from the west and stops halfway, on M2 alone.
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {[$keepout xMin] - 2000}] $y
$encoder addPoint [expr {([$keepout xMin] + [$keepout xMax]) / 2}] $y
$encoder end
puts "gave [$net getName] an M2 wire into the keep-out"

write_db $::env(CASE_ODB)
