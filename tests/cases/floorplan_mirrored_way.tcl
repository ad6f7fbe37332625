# Placed design with way 1 of bank 2 mirrored, which the floorplan check must reject

read_db $::env(FLOW_DIR)/5_place.odb
set block [ord::get_db_block]

set mirrored 0
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "gen_bank\[2\].u_bank.u_way1.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    incr mirrored
  }
}
if {$mirrored != 1} {
  error "way 1 of bank 2 not found"
}

write_db $::env(FLOW_DIR)/cases/mirrored_way.odb
