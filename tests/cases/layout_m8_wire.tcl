# Placed design with a signal net routed from M7 up to M8 through a via

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# Away from the keep-out, near the south-west corner of the core
set core [$block getCoreArea]
set x [expr {[$core xMin] + 10000}]
set y [expr {[$core yMin] + 10000}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 4000}] $y
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 4000}] [expr {$y + 4000}]
$encoder end
puts "gave [$net getName] a wire on M7 and M8"

write_db $::env(CASE_ODB)
