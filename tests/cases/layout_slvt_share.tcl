# Placed design with logic cells swapped to SLVT until 40% of them are

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } else {
    lappend logic $inst
  }
}

set total [expr {$slvt + [llength $logic]}]
set target [expr {int(0.40 * $total)}]
foreach inst $logic {
  if {$slvt >= $target} break
  set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $target} {
  error "only $slvt cells could be made SLVT, short of $target"
}
puts "$slvt SLVT cells of $total"

write_db $::env(CASE_ODB)
