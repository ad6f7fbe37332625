# Placement: timing-driven global placement, repair and legalization

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/4_scan.odb
set block [ord::get_db_block]

# Slow corner libraries
foreach flavour $vt_flavours {
  set vt [dict get $vt_names $flavour]
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*]] {
    read_liberty $lib
  }
}
read_liberty $sram_lib

read_constraints $::env(SDC_FILE)

source $platform_dir/setRC.tcl
# Clock nets will run on M5, which has 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Constrained endpoints
check_setup -verbose > $reports/place_check_setup.rpt
set setup_file [open $reports/place_check_setup.rpt]
set setup_lines [string trim [read $setup_file]]
close $setup_file
if {$setup_lines ne ""} {
  error "check_setup finds unconstrained or unclocked logic:\n$setup_lines"
}

# Mode nets
# scan_en and the BIST select are constant in the func SDC but switch in the
# other modes. Repair skips constant nets, so the case analysis is lifted while
# cells are placed and repaired, and put back for the timing report.
set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_select

# Port buffers
# Synthesis buffers are dropped so that repair starts from the logic alone.
# The scan enable buffers stay, since without them repair takes hours.
set scan_enable_buffers [get_cells scan_enable_buffer_*]
set_dont_touch $scan_enable_buffers
remove_buffers
unset_dont_touch $scan_enable_buffers
buffer_ports

# Global placement
global_placement -timing_driven -density $place_density

# Port buffers at their pins
# The placer pulls a port buffer toward its logic, so the SDC's driving cell was
# left with the wire between (130 um and 104 ps on eng15_req_valid in run r06).
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set pin [lindex [$net getBTerms] 0]
    }
  }
  if {$pin eq ""} {
    error "port buffer [$inst getName] reaches no port"
  }
  place_at_pin $inst $pin
}

# Tie cells
# Synthesis leaves one tie cell for each constant value, wired to loads all
# over the die. Each load gets its own tie beside it.
foreach tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
  repair_tie_fanout [get_lib_pins -of_objects [get_lib_cells $tie] -filter "direction == output"]
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair
# Repair works on the func paths, so the mode nets are held as the func SDC
# holds them and freed again afterwards.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 $bist_select
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
unset_case_analysis [get_ports scan_en]
unset_case_analysis $bist_select

# Legalization
detailed_placement
check_placement -verbose
check_macro_placement $block

# Supplies of new cells
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Timing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 $bist_select
estimate_parasitics -placement
report_wns -digits 1 > $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/place_timing.rpt

# Utilization
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization_report [open $reports/place_utilization.rpt w]
puts $utilization_report [format "cells         %d" $cell_count]
puts $utilization_report [format "cell area     %.1f um2" $cell_area]
puts $utilization_report [format "SRAM area     %.1f um2" $sram_area]
puts $utilization_report [format "core area     %.1f um2" $core_area]
puts $utilization_report [format "utilization   %.2f %%" [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]
close $utilization_report
report_design_area

write_db $flow_dir/5_place.odb

# Picture
# Cells are smaller than a pixel at this size, so the density map stands in for
# them. Display controls only work once the offscreen window is up.
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Instances/Names} visible false" \
  "gui::set_display_controls {Heat Maps/Placement Density} visible true" \
  "save_image -width 1000 $reports/place.png"] "; "] false
