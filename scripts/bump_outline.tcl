# Die, SRAMs, keep-out and M9 straps of a power grid database, for the bump map

read_db $::env(BUMP_MAP_PDN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [open $::env(BUMP_MAP_OUTLINE) w]
puts $outline "kind,name,x0,y0,x1,y1"

proc write_box {channel kind name box dbu} {
  puts $channel [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_box $outline die tonlesap_mmu [$block getDieArea] $dbu
write_box $outline core tonlesap_mmu [$block getCoreArea] $dbu

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box $outline sram [$inst getName] [$inst getBBox] $dbu
  }
}

foreach blockage [$block getBlockages] {
  write_box $outline keepout placement [$blockage getBBox] $dbu
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      write_box $outline strap $net_name $sbox $dbu
    }
  }
}

close $outline
