# Global routing on M2 to M7, with electrical and setup repair on the routed estimates

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

# Cells that drive nothing
# Placement's repair left a buffer whose loads later moved away (place25535),
# and the tree stage's port-register step empties a few leaf buffers. The
# timer stopped on an internal assertion in r19 and r22 with such cells in the
# database, and r19 read timing again once the buffer was gone.
proc remove_dangling_cells {block} {
  set removed {}
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          incr loaded
        }
      }
      if {$outputs > 0 && $loaded == 0} {
        lappend found $inst
      }
    }
    if {![llength $found]} break
    foreach inst $found {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $removed
}

read_db $flow_dir/7_cts.odb
set block [ord::get_db_block]
set dangling [remove_dangling_cells $block]
puts "removed [llength $dangling] cells that drive nothing: $dangling"

read_corner_libraries {slow SS fast FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Layers
# M8 and M9 carry only the power grid.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/grt_before_repair.rpt

# Repair
# The mode nets are held and freed as in the clock tree stage.
set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis $bist_select
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup on the worst endpoint only, as after the tree. On r21 this took
# -90.3 ps to -31.9 ps and the TNS from -4.6 to -0.2 ns, mostly by Vt swaps.
repair_timing -setup -repair_tns 0 -max_passes 30 -skip_last_gasp -verbose

# No hold repair here. In runs r19, r21 and r22 the resizer's hold repair
# went on for hundreds of rounds on one endpoint (u_miss_unit.allocate_word)
# without moving its slack. In r19 and r22 the timer then stopped on an
# internal assertion in get_property on a timing path, and in r22 it did so
# after the setup repair alone, with no hold repair run. Hold is repaired
# after the tree on placement parasitics and again on the routed design.
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
set_case_analysis 1 $bist_select

check_placement -verbose
global_connect
check_supply_pins $block

estimate_parasitics -global_routing
report_stage_timing $reports/grt_timing.rpt

write_db $flow_dir/8_grt.odb

# Picture
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Instances/Names} visible false" \
  "gui::set_display_controls {Heat Maps/Routing Congestion} visible true" \
  "save_image -width 1000 $reports/grt_congestion.png"] "; "] false
