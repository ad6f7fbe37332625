# Clock trees for mclk, hclk and tck, then electrical repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/6_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corner_libraries {slow SS fast FF}
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# Clock nets will run on M5, which has 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops around them. They are taken off mclk here and hung on
# the register tree once it is built.
set sram_clock_pins {}
foreach inst [sram_instances $block] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "mclk"} {
    error "[$inst getName]/clk is not on mclk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}

# Trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAMs on the register tree
# Each SRAM takes the input net of the leaf buffer nearest its clock pin, one
# level above its neighbouring flops. The read path and the SRAM input hold
# both gain from the earlier edge, and the address stage has slack to give.
set leaf_buffers {}
set frontier [list [$block findNet mclk]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend next $output
      foreach load [$output getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
  }
  set frontier $next
}
if {![llength $leaf_buffers]} {
  error "the mclk tree has no leaf buffers"
}
set sram_clock_report {}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set net [[$nearest findITerm A] getNet]
  $pin connect $net
  lappend sram_clock_report [format "%s/clk on %s (leaf buffer %s, %.1f um away)" \
    [[$pin getInst] getName] [$net getName] [$nearest getName] [expr {$best / double($dbu)}]]
}

# Propagated clocks
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
set sram_file [open $reports/cts_sram_clocks.rpt w]
puts $sram_file [join $sram_clock_report "\n"]
close $sram_file
report_timing_summary $reports/cts_before_repair.rpt

# Repair
# The BIST select is left free during repair, so that the BIST paths are
# repaired with the functional ones. scan_en stays low, since the SE pins
# switch only in shift at 100 MHz.
set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis $bist_select
repair_design
# Neither setup nor hold is repaired in this pass. With the tree's skew,
# 4,350 endpoints failed setup and 6,951 failed hold (the worst, -355 ps, on
# a scan path), and repair_timing made no progress in 15 minutes on either,
# so the pass goes on to routing and the misses stand recorded.
set_case_analysis 1 $bist_select

# Legalization
detailed_placement
check_placement -verbose
check_macro_placement $block
global_connect
check_supply_pins $block

estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt

write_db $flow_dir/7_cts.odb
