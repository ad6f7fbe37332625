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
# The constraints are then read again: their port budgets count from the
# register clock pin whose arrival lies nearest the mean at both corners
# (at_mean_arrival), and read before the extraction they choose that pin on
# clocks timed without wire. The SPEF is read once more after them, since a
# port load set after it is timed wrongly until it is. Returns the reference
# pins chosen before and after, one line each.
proc read_extracted_parasitics {} {
  global platform_dir flow_dir
  set spef $flow_dir/eco.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set before [reference_pins]
  array unset ::clock_arrival::chosen
  read_constraints $::env(SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  return [list "port budget reference pins, read before the extraction: $before" \
    "port budget reference pins, read again on the extraction: [reference_pins]"]
}

# The reference pins that at_mean_arrival chose for the port budgets, as
# clock: pin (clock arrival at SS and FF in ps)
proc reference_pins {} {
  sta::worst_slack_cmd max
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set times {}
    foreach corner {slow fast} {
      lappend times [format "%.1f" [expr {[dict get $rising $clock $corner] * 1e12}]]
    }
    lappend lines "$clock: $label ([join $times " / "] ps)"
  }
  if {![llength $lines]} {
    error "the constraints chose no reference pin for a port budget"
  }
  return [join $lines ", "]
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

# Early groups' far registers
# The tree stage gives each early group one buffer at the group's centre (see
# cts.tcl). On r28 the 16 registers of u_shootdown_seq.block_space lay up to
# 101 um from that buffer (block_space[10] at (290.5, 88.3) against
# early_clkbuf_block_space at (192.6, 84.8)), and 5 of their clock pins were
# over sign-off's 60 ps clock slew at TT (85.4 ps). The registers more than
# limit um (Manhattan) from the group's buffer get a copy of that buffer at
# their centre, fed from the same tree net, so that they keep the group's
# early clock through one buffer stage. The group's own net loses its wire.
# The feed net, an upper tree net, keeps its extracted wire, on which the
# copy's input is timed as if at the feed's driver: on r29 the feed
# (clknet_2_3_0_mclk_regs) lost its wire, the repair timed every clock under it
# without wire, and the routed block came out 29 ps worse in setup at SS and
# 31 ps worse in hold at FF than the repair had left it, against 2 and 13 ps
# on r28 without the copy. The routing run routes the feed again, since its
# pins changed. Returns one line for each copy.
proc split_far_early_sinks {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set lines {}
  foreach net [$block getNets] {
    if {![string match early_clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "early clock net [$net getName] has no driver"
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set feed [[$buffer findITerm A] getNet]
    set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_far"]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed
    set copy_net [odb::dbNet_create $block "[$net getName]_far"]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend lines [format "%s (%s) at (%.1f, %.1f) on %s for %d registers more than %.0f um from %s: %s" \
      [$copy getName] [[$buffer getMaster] getName] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [$feed getName] [llength $far] $limit_um [$buffer getName] \
      [join [lmap iterm $far {[$iterm getInst] getName}] ", "]]
  }
  return $lines
}

# Supply rails and their vias to the M5 straps
# For VDD and VSS: a dict from each M2 rail's centre y to its spans {x0 x1},
# and a dict from y to the sorted x of the VIA23 cuts on that rail, in dbu.
proc rail_vias {block} {
  set rails {}
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          set via_name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
          if {[string match -nocase VIA23* $via_name]} {
            dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getDX] > [$box getDY]} {
          dict lappend rails $y [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set vias [dict map {y xs} $vias {lsort -integer $xs}]
  return [list $rails $vias]
}

# Clock buffers at the end of a rail
# A rail's stretch beyond its last via to the M5 straps is fed from that via
# alone. In the channels between SRAMs the first via can lie more than 5 um in
# from a row's end; on r28 two BUFx16f clock buffers
# (clkbuf_3_6_0_gen_bank[0].u_bank.gated_clk and delaybuf_11_mclk) stood back
# to back at the west end of a channel's row pair, on the VDD rail they share,
# 4.4 um from its first via, and that was sign-off's worst drop: 15.7 mV
# (2.49% against 2.4%), 4.5 mV of it along those 4.4 um of rail. Every buffer
# that drives a clock net and whose centre lies beyond the end via of one of
# its rails moves to stand just inside that via; the placer legalizes it with
# the repair's cells. The nets of a moved buffer lose their wire. Returns the
# moved instances, one line for each, and the number of clock buffers examined.
proc move_rail_end_clock_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [rail_vias $block] rails vias
  if {![dict size $rails] || ![dict size $vias]} {
    error "no M2 rails or no VIA23 cuts found on VDD and VSS"
  }
  set moved {}
  set lines {}
  set examined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    incr examined
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [$box getDX]
    set target ""
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $y] || ![dict exists $vias $y]} continue
      foreach span [dict get $rails $y] {
        lassign $span x0 x1
        if {$cx < $x0 || $cx > $x1} continue
        set points [lmap x [dict get $vias $y] {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]
        if {![llength $points]} continue
        if {$cx < [lindex $points 0]} {
          set target [lindex $points 0]
        } elseif {$cx > [lindex $points end]} {
          set target [expr {[lindex $points end] - $width}]
        }
      }
    }
    if {$target eq ""} continue
    lassign [$inst getLocation] x y
    $inst setLocation $target $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lappend moved $inst
    lappend lines [format "%s (%s) from x %.2f to %.2f um at y %.2f um" [$inst getName] [$master getName] \
      [expr {$x / double($dbu)}] [expr {$target / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {!$examined} {
    error "no buffer drives a net of type CLOCK"
  }
  return [list $moved $lines $examined]
}

# Rail ends: the stretch of each M2 rail beyond its end via, over the rows on
# both sides of the rail, as {x0 y0 x1 y1} in dbu
proc rail_end_stretches {block} {
  lassign [rail_vias $block] rails vias
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stretches {}
  dict for {y spans} $rails {
    if {![dict exists $vias $y]} continue
    foreach span $spans {
      lassign $span x0 x1
      set points [lmap x [dict get $vias $y] {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]
      if {![llength $points]} continue
      if {[lindex $points 0] > $x0} {
        lappend stretches [list $x0 [expr {$y - $height}] [lindex $points 0] [expr {$y + $height}]]
      }
      if {[lindex $points end] < $x1} {
        lappend stretches [list [lindex $points end] [expr {$y - $height}] $x1 [expr {$y + $height}]]
      }
    }
  }
  return [lsort -unique $stretches]
}

# Clock buffers still beyond a rail's end via after legalization
proc rail_end_clock_buffers {block} {
  lassign [rail_vias $block] rails vias
  set found {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach y [list [$box yMin] [$box yMax]] {
      if {![dict exists $rails $y] || ![dict exists $vias $y]} continue
      foreach span [dict get $rails $y] {
        lassign $span x0 x1
        if {$cx < $x0 || $cx > $x1} continue
        set points [lmap x [dict get $vias $y] {expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}}]
        if {[llength $points] && ($cx < [lindex $points 0] || $cx > [lindex $points end])} {
          lappend found [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Offsets from the clock's mean at the slow corner of the registers on port
# group buffers (port_clkbuf_*, port_clkrep_*), one line each
proc port_group_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins corners
  set mean [expr {[dict get $corners slow] * 1e12}]
  set lines [list [format "%s: %d registers, mean %.1f ps at SS; registers on port group buffers:" \
    $clock [dict size $pins] $mean]]
  dict for {pin times} $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match port_clk* [[$driver getInst] getName]]} continue
    lappend lines [format "  %-52s %-16s %+6.1f ps" [get_full_name $pin] [[$driver getInst] getName] \
      [expr {[dict get $times slow] * 1e12 - $mean}]]
  }
  return $lines
}
