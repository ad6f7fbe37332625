# Cell counts of the synthesized netlist

source [file join [file dirname [info script]] settings.tcl]
set flow_dir $::env(FLOW_DIR)

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design tonlesap_mmu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {register clock_gate logic inverter buffer tie macro}
set counts {}
set areas {}
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
set flavours {}
foreach flavour $vt_flavours {
  dict set flavours $flavour 0
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^INV} $name]} {
    set kind inverter
  } elseif {[regexp {^TIE} $name]} {
    set kind tie
  } elseif {[regexp {^ICG} $name]} {
    set kind clock_gate
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind ne "macro"} {
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || ![dict exists $flavours $flavour]} {
      error "cell $name has no threshold flavour"
    }
    dict incr flavours $flavour
  }
}

set report [open $flow_dir/reports/synth_cells.rpt w]
puts $report [format "%-12s %8s %10s" kind count "area um2"]
foreach kind $kinds {
  puts $report [format "%-12s %8d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-12s %8d" instances [llength [$block getInsts]]]
puts $report [format "%-12s %8d" "cells" $cells]
puts $report [format "%-12s %8d" "logic cells" [expr {$cells - [dict get $counts buffer] - [dict get $counts tie]}]]
foreach flavour $vt_flavours {
  puts $report [format "%-12s %7.1f %%" [dict get $vt_names $flavour] [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
close $report

set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
if {$slvt_share > 0.35} {
  error [format "SLVT cells are %.1f%% of the cells, above 35%%" [expr {100.0 * $slvt_share}]]
}
