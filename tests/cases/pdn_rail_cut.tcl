# A VSS rail with its vias to the straps taken out between x = 100 and 160 um

source flow/settings.tcl
source flow/common.tcl
read_db $::env(FLOW_DIR)/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set rail_y {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box xMin] < 100 * $dbu && [$box xMax] > 160 * $dbu} {
      set rail_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  if {$rail_y ne ""} break
}
if {$rail_y eq ""} {
  error "no VSS rail crosses x = 100 to 160 um"
}

set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y == $rail_y && $x > 100 * $dbu && $x < 160 * $dbu} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed vias on the VSS rail at y [expr {$rail_y / double($dbu)}] um"
check_rail_vias $block 5.4
