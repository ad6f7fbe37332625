# Procedures of the ECO stage's three runs: repair, routing and the figures
#
# The stage runs as three OpenROAD sessions, each reading the database the one
# before wrote, so that the detailed router does not share its session with the
# timer and the parasitics. In one session, the timer, the extracted parasitics
# and the repair's data held 20 GB when the router began, and on r22's routed
# block the session reached 66 GB (39 GB resident, 26 GB in swap) a fifth into
# the router's first pass, against 48.9 GB for the route stage on its own.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] libraries.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# Step times and the session's peak memory go to the stage's report as we go.
# The first run writes the report and the others add to it.
proc open_eco_report {mode} {
  global report step_start reports
  set report [open $reports/eco.rpt $mode]
  set step_start [clock milliseconds]
}
proc note_step {name} {
  global report step_start
  regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
  set now [clock milliseconds]
  puts $report [format "%-22s %7.1f s  peak %5.1f GB" $name \
    [expr {($now - $step_start) / 1000.0}] [expr {$peak / 1048576.0}]]
  flush $report
  set step_start $now
}

proc set_eco_routing_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# A database with the slow and fast corners' libraries and the mode's constraints
proc read_for_timing {odb} {
  global platform_dir dont_use_cells
  read_db $odb
  read_corner_libraries {slow SS fast FF}
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_eco_routing_layers
}

# Parasitics
# OpenSTA keeps parasitics per corner, so the one extraction is read for each.
# Read for the slow corner alone, the fast corner's hold is timed without wire.
proc read_extracted_parasitics {} {
  global platform_dir flow_dir
  set spef $flow_dir/eco.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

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
