# Electrical, setup and hold repair on the detailed routes, before fill

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# Step times and the session's peak memory go to the report as we go.
set report [open $reports/eco.rpt w]
set step_start [clock milliseconds]
proc note_step {name} {
  global report step_start
  regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
  set now [clock milliseconds]
  puts $report [format "%-22s %7.1f s  peak %5.1f GB" $name \
    [expr {($now - $step_start) / 1000.0}] [expr {$peak / 1048576.0}]]
  flush $report
  set step_start $now
}

read_db $flow_dir/9_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corner_libraries {slow SS fast FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
note_step read

# Parasitics
# OpenSTA keeps parasitics per corner, so the one extraction is read for each.
# Read for the slow corner alone, the fast corner's hold is timed without wire.
set spef $flow_dir/eco.spef
proc read_extracted_parasitics {} {
  global platform_dir spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
read_extracted_parasitics
note_step extraction

# Figures
proc report_figures {title} {
  global report
  puts $report "\n$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "  %-5s setup %7.1f ps  TNS %9.1f ps  hold %7.1f ps  TNS %7.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts $report [format "  failing endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $report [format "  pins over their limit: slew %d, capacitance %d\n" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $report
}
proc report_paths {file} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $file
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $file
}
report_figures "Before repair"
report_paths $reports/eco_before.rpt

# Cells and nets as routed
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair
# The nets that a repair touches are estimated from placement, and every other
# net keeps its extracted parasitics. Estimated from global routes, the repair
# stops with RSZ-0074 (a route that misses a pin), and an incremental global
# route stops with GRT-0703 halfway through setup repair, even when started on
# a fresh global route. The guides are therefore made after the repair.
# The mode nets are held and freed as in global routing.
est::set_parasitics_src placement
set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis $bist_select
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
note_step repair_design

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 100 -skip_last_gasp -verbose
note_step setup_repair

# Hold endpoints are not buffered one by one after this, as global routing
# once did: on r22 the timer stopped on an internal assertion in get_property
# on a timing path right after a repair.
repair_timing -hold -hold_margin 10 -max_passes 100 -verbose
note_step hold_repair

set_case_analysis 1 $bist_select

# Legalization
# Only new and resized cells may move, so every other placed cell is locked
# for the placer and freed again after it.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    incr added
  } elseif {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
note_step placement

# Wires to route again
# A net loses its wire when its pins changed or when it reaches a new or
# resized cell. Only those nets have no wire for the router.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set changed [expr {[dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]}]
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}

# Routing
# The global router writes guides for every net, and the detailed router
# routes every net that has guides, wired or not (with all guides kept it
# assigned tracks to the whole block). Nets that keep their wire therefore lose
# their guides. The detailed router still holds the whole routed block: on r18
# it took 26 GB at a tenth of its first pass and kept growing as in the route
# stage (46.7 GB peak), so this stage needs the machine to itself.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# The router can stop with DRT-1231 on the pin of an untouched net beside a
# moved cell. That net then loses its wire as well, and both routers run again.
set router_stops {}
for {set attempt 0} {1} {incr attempt} {
  global_route -congestion_iterations 50
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  note_step global_route
  if {![catch {detailed_route -output_drc $reports/eco_violations.rpt -verbose 1} message]} break
  lappend router_stops $message
  set pin ""
  regexp {(?:No access point for|Pin) (\S+)} $message -> pin
  set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
  if {$attempt == 3 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts $report "detailed routing stopped:\n  [join $router_stops "\n  "]"
    close $report
    error $message
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_violations.rpt]]
note_step detailed_route

check_antennas -report_file $reports/eco_antennas.rpt
global_connect
check_supply_pins $block

read_extracted_parasitics
file delete $spef
note_step extraction

puts $report [format "\ncells added %d, resized %d\nnets routed again %d, router violations %d" \
  $added $resized $rerouted $violations]
if {[llength $router_stops]} {
  puts $report "router stops, each followed by another run:\n  [join $router_stops "\n  "]"
}
report_figures "After repair"
report_paths $reports/eco_after.rpt
close $report

if {$violations} {
  error "the router ended with $violations violations, see $reports/eco_violations.rpt"
}
write_db $flow_dir/10_eco.odb
