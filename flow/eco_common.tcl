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

# Hold endpoints that the repair leaves
# repair_timing -hold leaves some endpoints (RSZ-0064): on r24 and r25 the
# scan inputs of bank 2 and of the shootdown sequencer, -19.3 ps at FF, whose
# drivers also drive functional paths with less than the repair's setup
# margin. Each endpoint with less than margin ps of hold slack at the fast
# corner gets a buffer of its own ahead of that pin alone, so that the
# driver's other loads keep their timing; an endpoint still under the margin
# gets another, up to max_rounds. Stopped at zero, as on r26's trial, the
# routing run can take the last picoseconds away; the margin is kept below the
# hold repair's, so that endpoints the repair took to its own margin get none.
# Returns one line for each buffer.
proc mend_hold_endpoints {cell max_rounds margin file} {
  set lines {}
  set index 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    report_checks -path_delay min -scenes fast -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -format end -digits 1 > $file
    set pins {}
    foreach line [split [exec cat $file] "\n"] {
      if {[regexp {^(\S+/\S+)\s+\([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)$} \
             [string trim $line] -> pin slack] && $slack < $margin} {
        lappend pins [list $pin $slack]
      }
    }
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry pin slack
      insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      lappend lines [format "round %d: eco_hold_%d (%s) ahead of %s, hold %s ps at FF" \
        $round $index $cell $pin $slack]
      incr index
    }
  }
  return $lines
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

# Clock sinks far from their driver
# The tree builder can leave a register on a net whose driver lies far from it:
# on r23 and r24, u_reset_ctrl.reset[18] hung on a branch net 95 um from its
# buffer, and clknet_leaf_74_mclk_regs took 16 registers beside its buffer and
# 8 more 40 to 47 um away across the replay queue. Those 9 clock pins were the
# ones over sign-off's 60 ps clock slew at TT on r23 (90.9 ps at reset[18]).
# A register clock pin more than limit um (Manhattan) from its driver moves to
# the nearest leaf buffer of the same tree (the same root in the net name)
# that lies within half that distance and drives fewer than max_sinks pins.
# Where no such leaf exists (reset[18] lies 47 um and more from every leaf of
# its tree), the far pins of one net get a clock buffer of their own at their
# centre, fed from that net. Only the tree builder's nets (clknet_*, driven by
# clkbuf_*) are read, so the SRAM, early-group and port-register clock nets
# stay as the tree stage made them. Every net changed here loses its wire.
# Returns one line for each moved pin and each new buffer.
proc rehang_far_clock_sinks {block limit_um max_sinks buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  # Leaf buffers by tree root
  set leaves [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend leaves $root $net
  }
  set moves {}
  set touched [dict create]
  set stranded [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clknet_(?:leaf_)?[0-9_]+_(.+)$} [$net getName] -> root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      if {$iterm eq $driver} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $limit || ![dict exists $leaves $root]} continue
      set best ""
      set best_distance [expr {$distance / 2.0}]
      foreach leaf [dict get $leaves $root] {
        if {$leaf eq $net || [llength [$leaf getITerms]] > $max_sinks} continue
        lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
        set d [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
      if {$best eq ""} {
        dict lappend stranded [$net getName] $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      lappend moves [format "%s/CLK from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  set index 0
  dict for {net_name iterms} $stranded {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / double([llength $iterms]) / $dbu}]
    set y [expr {$sy / double([llength $iterms]) / $dbu}]
    set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
    lappend moves [format "eco_clkbuf_%d (%s) at (%.1f, %.1f) on %s for %s" $index $buffer_cell $x $y \
      $net_name [join [lmap iterm $iterms {[$iterm getInst] getName}] ", "]]
    dict set touched $net_name [$block findNet $net_name]
    incr index
  }
  # Every changed net loses its wire, so that no extraction or timing reads a
  # wire that misses a pin, and the router routes it again.
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $moves
}
