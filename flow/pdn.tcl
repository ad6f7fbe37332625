# Power grid from the M1 rails to the M9 mesh under the bumps

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
check_supply_pins $block

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 gets one pair every 10.8 um, which takes 12% of its tracks and leaves the
# rest to the crossbars and the channel mouths.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# Straps wider than 1 um need 1 um of spacing on M8 and M9, so 1.6 um straps
# at a 5.2 um pitch per net cover the layer as closely as the rules allow.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# pdngen's default V8 arrays fail the sign-off wire check on M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
# The core grid stops at the grid's halo around each SRAM. That halo is one row
# shorter than the placement halo below the SRAMs, since the top rail of the
# last row below them is VSS and lies on the placement halo's edge, where the
# M5 straps would otherwise end short of it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo [expr {$sram_halo - $row_height}] $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# Rails
# Every point of a rail lies within one M5 strap pitch of a via to the straps.
set rail_reach [check_rail_vias $block 5.4]

# Bumps
# A bump feeds the M9 straps of its own net under its pad. Each strap point is
# listed, since sign-off feeds the grid at these points and not at the pads.
set die [$block getDieArea]
set core [$block getCoreArea]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

set half_pad [expr {round($bump_pad / 2.0 * $dbu)}]
set bump_table [open $flow_dir/bumps.csv w]
puts $bump_table "bump,net,bump_x,bump_y,layer,point_x,point_y"
set sources {VDD {} VSS {}}
set counts {VDD 0 VSS 0}
for {set row 0} {1} {incr row} {
  set y [expr {round(($bump_first + $row * $bump_pitch) * $dbu)}]
  if {$y + $half_pad > [$core yMax]} break
  for {set column 0} {1} {incr column} {
    set x [expr {round(($bump_first + $column * $bump_pitch) * $dbu)}]
    if {$x + $half_pad > [$core xMax]} break
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set bump "bump_r${row}_c${column}"
    set points 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {$centre < $x - $half_pad || $centre > $x + $half_pad || $y < $y0 || $y > $y1} continue
      puts $bump_table [format "%s,%s,%.3f,%.3f,M9,%.3f,%.3f" $bump $net_name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre / double($dbu)}] [expr {$y / double($dbu)}]]
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$y / double($dbu)}]]
      incr points
    }
    if {$points == 0} {
      error "no $net_name strap on M9 under $bump"
    }
    dict incr counts $net_name
  }
}
close $bump_table

set source_file [open $flow_dir/power_sources.toml w]
puts $source_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "],\n\]"
}
close $source_file

set report [open $flow_dir/reports/pdn.rpt w]
puts $report "bumps: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS"
puts $report "source points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS"
puts $report [format "rails: every point within %.2f um of a via to M5" $rail_reach]
close $report

write_db $flow_dir/3_pdn.odb
