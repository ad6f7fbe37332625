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

# Reset copies at their loads
# The placer is as happy to leave a reset copy beside the controller that feeds
# it as beside its unit. In run r15 the miss unit's copy stood about 170 um east
# of its loads, and at global route it started 1,590 failing endpoints. Each
# copy is moved to the median of its load pins, found through the buffers and
# inverters of its net. The median keeps a few distant loads from pulling the
# copy off the bulk of them. The gate that drives only the copy's D goes with
# it, so that the loop through the copy's own output stays short.
# Note that a copy of a unit on a gated clock then stands among sinks of other
# trees. In run r17 the tree builder gave such copies leaves of their own,
# clocked up to 200 ps after the median flop.
proc reset_tree {net copy} {
  set repeaters {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $copy} continue
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend repeaters $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [reset_tree $output $copy] more_repeaters more_loads
        lappend repeaters {*}$more_repeaters
        lappend loads {*}$more_loads
      }
    } else {
      lappend loads $iterm
    }
  }
  return [list $repeaters $loads]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc place_centred {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set reset_names [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] \
  {^u_reset_ctrl\.reset\\\[[0-9]+\\\]}]
set reset_copies [lmap name [lsort -dictionary $reset_names] {$block findInst $name}]
if {![llength $reset_copies]} {
  error "no reset copy matches u_reset_ctrl.reset\[*\]"
}

# Global placement's repair built each copy's buffer tree from where the copy
# stood, so those buffers are taken out and the electrical repair below builds
# the tree again. An empty list would strip every buffer of the design.
# remove_buffers reports a running total for the session, so its message also
# counts the buffers that global placement removed.
set reset_buffers {}
foreach copy $reset_copies {
  foreach inst [lindex [reset_tree [[$copy findITerm QN] getNet] $copy] 0] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend reset_buffers [$inst getName]
    }
  }
}
if {[llength $reset_buffers]} {
  set buffer_cells [get_cells $reset_buffers]
  if {[llength $buffer_cells] != [llength $reset_buffers]} {
    error "found [llength $buffer_cells] of the [llength $reset_buffers] buffers on the reset copies' nets"
  }
  remove_buffers {*}$buffer_cells
}

set reset_moves {}
foreach copy $reset_copies {
  lassign [reset_tree [[$copy findITerm QN] getNet] $copy] inverters loads
  set own_gate ""
  set driver [[[$copy findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [llength [[$driver getNet] getITerms]] == 2} {
    set own_gate [$driver getInst]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    if {[$iterm getInst] eq $own_gate} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "reset copy [$copy getName] has no loads"
  }
  set x [median $xs]
  set y [median $ys]
  set distance 0
  foreach load_x $xs load_y $ys {
    incr distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
  }
  lassign [$copy getLocation] before_x before_y
  place_centred $copy $x $y
  if {$own_gate ne ""} {
    place_centred $own_gate $x $y
  }
  foreach inverter $inverters {
    set inverter_loads [lindex [reset_tree [[$inverter findITerm Y] getNet] $copy] 1]
    set inverter_xs {}
    set inverter_ys {}
    foreach iterm $inverter_loads {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend inverter_xs $load_x
      lappend inverter_ys $load_y
    }
    if {[llength $inverter_xs]} {
      place_centred $inverter [median $inverter_xs] [median $inverter_ys]
    }
  }
  lappend reset_moves [list $copy [llength $xs] [lsort -integer $xs] [lsort -integer $ys] \
    [expr {$distance / [llength $xs]}] $before_x $before_y [llength $inverters]]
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

# Reset copies after legalization
# Positions are cell centres in um. The mean distance is from each load pin to
# the median, and shows how far a copy's loads spread.
set dbu [$block getDbUnitsPerMicron]
set reset_report [open $reports/place_reset.rpt w]
puts $reset_report [format "%-38s %5s  %-29s %9s  %-14s %-14s %-14s %s" copy loads "load box" \
  "mean" "global" "median" "legal" inverters]
foreach move $reset_moves {
  lassign $move copy count xs ys distance before_x before_y inverters
  set master [$copy getMaster]
  set half_x [expr {[$master getWidth] / 2}]
  set half_y [expr {[$master getHeight] / 2}]
  lassign [$copy getLocation] after_x after_y
  set box [lmap value [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] {
    format %.1f [expr {$value / double($dbu)}]
  }]
  puts $reset_report [format "%-38s %5d  %-29s %9.1f  %-14s %-14s %-14s %d" [$copy getName] $count \
    "([lindex $box 0] [lindex $box 1]) ([lindex $box 2] [lindex $box 3])" [expr {$distance / double($dbu)}] \
    [format "%.1f %.1f" [expr {($before_x + $half_x) / double($dbu)}] [expr {($before_y + $half_y) / double($dbu)}]] \
    [format "%.1f %.1f" [expr {[median $xs] / double($dbu)}] [expr {[median $ys] / double($dbu)}]] \
    [format "%.1f %.1f" [expr {($after_x + $half_x) / double($dbu)}] [expr {($after_y + $half_y) / double($dbu)}]] \
    $inverters]
}
close $reset_report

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
