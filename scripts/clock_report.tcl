# Clock arrivals at the registers and SRAMs of each clock, by branch, at SS

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]

set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set report_path [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/flow/reports/clock.rpt"}]
# Layer of the clock wires in the placement estimate, as the clock tree stage sets it
set clock_wire_layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_corner_libraries {slow SS}
set ::clock_tree_built 1
read_constraints $sdc_file
source $platform_dir/setRC.tcl

# Parasitics
# A database written after global routing carries its guides, and the
# estimate is then taken from them, as the global route stage does.
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set routed 1
    break
  }
}
if {$routed} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement, clock wires on $clock_wire_layer"
}
sta::worst_slack_cmd max

set faults {}
proc fault {message} {
  lappend ::faults $message
}

# Tree walk
# Buffers and inverters continue the branch they are on, a clock gate starts a
# branch of its own. Each sink is recorded with its branch, its depth in cells
# from the port and the net that drives it.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  set library_cell [get_lib_cells -quiet */$name]
  if {[llength $library_cell]} {
    if {[get_property [lindex $library_cell 0] is_inverter]} {
      return inverter
    }
    if {[get_property [lindex $library_cell 0] is_buffer]} {
      return buffer
    }
  }
  return other
}

proc walk_tree {clock net branch depth} {
  global sinks tree_cells gates other_loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    switch [cell_kind $master] {
      sram - register {
        lappend sinks [dict create clock $clock pin $pin_name inst $inst branch $branch \
          depth $depth driver [$net getName] \
          kind [expr {[$master isBlock] ? "sram" : "register"}]]
      }
      buffer - inverter {
        set output [[$inst getFirstOutput] getNet]
        lappend tree_cells [list $clock $inst $depth $branch]
        if {$output ne "NULL"} {
          walk_tree $clock $output $branch [expr {$depth + 1}]
        }
      }
      gate {
        set output [[$inst findITerm GCLK] getNet]
        lappend tree_cells [list $clock $inst $depth [$inst getName]]
        dict set gates [$inst getName] [list $clock $pin_name $depth]
        if {$output ne "NULL"} {
          walk_tree $clock $output [$inst getName] [expr {$depth + 1}]
        }
      }
      default {
        dict lappend other_loads $clock $pin_name
      }
    }
  }
}

# Latency of the active edge
# The active edge is the one that launches (the clock-to-output arc). The late
# arrival of that edge at the pin, less the time of the source edge it came
# from, is the pin's latency at SS.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [expr {[[lindex [$edge timing_arcs] 0] from_edge_name] eq "rise" ? "rise" : "fall"}]
      break
    }
  }
  $edges finish
  return $active
}

# Late arrivals of one clock at a pin, by the pin's edge and the source edge
# it came from, less the time of that source edge
proc pin_arrivals {clock pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return {}
  }
  set vertex [lindex [[lindex $pin 0] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} continue
      if {$name ne $clock} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
      if {abs($time) > 1e6} continue
      if {![dict exists $found $edge $source] || $time > [dict get $found $edge $source]} {
        dict set found $edge $source $time
      }
    }
    $paths finish
  }
  return [list $vertex $found]
}

# A sink's latency: its active edge, from either source edge
proc sink_latency {clock pin_name} {
  lassign [pin_arrivals $clock $pin_name] vertex found
  if {$vertex eq ""} {
    return ""
  }
  set edge [active_edge $vertex]
  if {![dict exists $found $edge]} {
    return ""
  }
  return [tcl::mathfunc::max {*}[dict values [dict get $found $edge]]]
}

# A tree pin's latency: the source's rising edge, at either edge of the pin
proc tree_latency {clock pin_name} {
  lassign [pin_arrivals $clock $pin_name] vertex found
  set times {}
  foreach edge {rise fall} {
    if {[dict exists $found $edge rise]} {
      lappend times [dict get $found $edge rise]
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f)" [microns $x] [microns $y]]
}

proc span {net} {
  set box [$net getTermBBox]
  return [microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list $low [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}

proc distribution {values} {
  set counts {}
  foreach value $values {
    dict incr counts $value
  }
  return [join [lmap {value count} [lsort -stride 2 -index 0 $counts] {string cat "$value $count"}] ", "]
}

# Report
set lines {}
lappend lines "clock report: [file tail $::env(CLOCK_DB)] at SS, parasitics from $parasitics"
lappend lines "late arrival of the active edge at each sink, ps"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fault "the constraints define no clock"
}
foreach clock $clocks {
  set sinks {}
  set tree_cells {}
  set gates {}
  set other_loads {}
  set sources [get_property [get_clocks $clock] sources]
  if {![llength $sources]} {
    fault "$clock: no source pin"
    continue
  }
  foreach source $sources {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "$clock: source [get_name $source] is not a connected port"
      continue
    }
    walk_tree $clock [$bterm getNet] free 0
  }

  lappend lines ""
  lappend lines "== $clock: [llength $sinks] sinks, [dict size $gates] clock gates, [llength $tree_cells] tree cells and gates"
  if {![llength $sinks]} {
    fault "$clock: no register or SRAM clock pin is reached from the port"
    continue
  }
  set unbuffered [lmap sink $sinks {expr {[dict get $sink depth] == 0 ? [dict get $sink pin] : [continue]}}]
  if {[llength $unbuffered]} {
    fault "$clock: no clock tree, [llength $unbuffered] sinks hang on the port's net ([join [lrange $unbuffered 0 2] {, }])"
    continue
  }

  # Latencies
  set missing {}
  set measured {}
  foreach sink $sinks {
    set latency [sink_latency $clock [dict get $sink pin]]
    if {$latency eq ""} {
      lappend missing [dict get $sink pin]
      continue
    }
    dict set sink latency $latency
    lappend measured $sink
  }
  if {[llength $missing]} {
    fault "$clock: [llength $missing] sinks have no arrival: [join [lrange $missing 0 4] {, }]"
    continue
  }
  set sinks $measured

  # Branches
  lappend lines [format "%-42s %6s %7s %7s %7s %7s %7s %6s" branch sinks gate min mean max spread depth]
  set branches [lsort -unique [lmap sink $sinks {dict get $sink branch}]]
  set branches [concat [lsearch -all -inline $branches free] [lsearch -all -inline -not $branches free]]
  foreach branch $branches {
    set members [lmap sink $sinks {expr {[dict get $sink branch] eq $branch && [dict get $sink kind] eq "register" ? $sink : [continue]}}]
    if {![llength $members]} continue
    lassign [statistics [lmap sink $members {dict get $sink latency}]] low mean high spread
    set depths [lsort -integer -unique [lmap sink $members {dict get $sink depth}]]
    set gate_arrival -
    if {$branch ne "free"} {
      set time [tree_latency $clock [lindex [dict get $gates $branch] 1]]
      if {$time eq ""} {
        fault "$clock: clock gate $branch has no arrival"
        continue
      }
      set gate_arrival [format %.1f $time]
    }
    lappend lines [format "%-42s %6d %7s %7.1f %7.1f %7.1f %7.1f %6s" $branch [llength $members] $gate_arrival \
      $low $mean $high $spread [join [list [lindex $depths 0] [lindex $depths end]] -]]
  }
  set registers [lmap sink $sinks {expr {[dict get $sink kind] eq "register" ? $sink : [continue]}}]
  if {[dict size $gates] && [llength $registers]} {
    lassign [statistics [lmap sink $registers {dict get $sink latency}]] low mean high spread
    lappend lines [format "%-42s %6d %7s %7.1f %7.1f %7.1f %7.1f" "all registers" [llength $registers] - $low $mean $high $spread]
  }

  # SRAMs
  set srams [lmap sink $sinks {expr {[dict get $sink kind] eq "sram" ? $sink : [continue]}}]
  if {[llength $srams]} {
    lassign [statistics [lmap sink $srams {dict get $sink latency}]] low mean high spread
    lappend lines [format "%-42s %6d %7s %7.1f %7.1f %7.1f %7.1f" "SRAMs" [llength $srams] - $low $mean $high $spread]
    foreach sink [lsort -command {apply {{a b} {string compare [dict get $a pin] [dict get $b pin]}}} $srams] {
      lappend lines [format "  sram %-44s %7.1f  depth %d  %s  on %s" [dict get $sink pin] [dict get $sink latency] \
        [dict get $sink depth] [location [dict get $sink inst]] [dict get $sink driver]]
    }
  }

  # Latest and earliest sinks, of the free branch and of all registers
  set free_registers [lmap sink $registers {expr {[dict get $sink branch] eq "free" ? $sink : [continue]}}]
  set groups [list free $free_registers]
  if {[dict size $gates]} {
    lappend groups all $registers
  }
  foreach {group members} $groups {
    set ordered [lsort -command {apply {{a b} {expr {[dict get $a latency] < [dict get $b latency] ? -1 : ([dict get $a latency] > [dict get $b latency])}}}} $members]
    foreach {label picked} [list latest [lreverse [lrange $ordered end-2 end]] earliest [lrange $ordered 0 2]] {
      foreach sink $picked {
        lappend lines [format "  %-4s %-8s %-52s %7.1f  %s  %s  depth %d  on %s" $group $label [dict get $sink pin] \
          [dict get $sink latency] [dict get $sink branch] [location [dict get $sink inst]] [dict get $sink depth] [dict get $sink driver]]
      }
    }
  }

  # Levels
  # Each tree cell by its depth from the port: count, sizes, the fanout and
  # span of the net it drives and the late arrival at its output.
  lappend lines [format "  %-5s %6s %-40s %11s %13s %15s" level cells masters "fanout" "span um" "output ps"]
  set depths [lsort -integer -unique [lmap cell $tree_cells {lindex $cell 2}]]
  foreach depth $depths {
    set level [lsearch -all -inline -index 2 $tree_cells $depth]
    set masters {}
    set fanouts {}
    set spans {}
    set outputs {}
    foreach cell $level {
      set inst [lindex $cell 1]
      set name [[$inst getMaster] getName]
      regsub {_ASAP7_75t_} $name _ name
      lappend masters $name
      set output [expr {[string match ICG* $name] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
      set net [$output getNet]
      if {$net eq "NULL"} continue
      lappend fanouts [expr {[$net getITermCount] - 1}]
      lappend spans [span $net]
      set time [tree_latency $clock [$inst getName]/[[$output getMTerm] getName]]
      if {$time ne ""} {
        lappend outputs $time
      }
    }
    lassign [statistics $fanouts] fanout_low fanout_mean fanout_high
    lassign [statistics $spans] span_low span_mean span_high
    set output_range -
    if {[llength $outputs]} {
      lassign [statistics $outputs] output_low output_mean output_high
      set output_range [format "%.0f-%.0f" $output_low $output_high]
    }
    lappend lines [format "  %-5d %6d %-40s %4.1f %3.0f-%-3.0f %5.1f %6.1f %15s" $depth [llength $level] \
      [distribution $masters] $fanout_mean $fanout_low $fanout_high $span_mean $span_high $output_range]
  }

  # Leaf drivers
  set leaves {}
  foreach sink $registers {
    dict incr leaves [dict get $sink driver]
  }
  lassign [statistics [dict values $leaves]] low mean high
  lappend lines [format "  leaf nets %d, registers a leaf net %.0f to %.0f, mean %.1f" [dict size $leaves] $low $high $mean]
  if {[dict exists $other_loads $clock]} {
    set others [dict get $other_loads $clock]
    lappend lines "  other loads [llength $others]: [join [lrange $others 0 4] {, }]"
  }
}

set report [join $lines "\n"]
puts $report
file mkdir [file dirname $report_path]
set file [open $report_path w]
puts $file $report
if {[llength $faults]} {
  puts $file "\nclock report failed:\n  [join $faults "\n  "]"
}
close $file
if {[llength $faults]} {
  error "clock report failed:\n  [join $faults "\n  "]"
}
puts "clock report: pass"
