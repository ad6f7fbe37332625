# Clock trees for mclk, hclk and tck, then electrical and timing repair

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

# Clock gates in SLVT
# An engine port's gate takes its enable from the engine's request valid, and
# it is clocked about 200 ps before the port's flops. The RVT gate's 57 ps of
# setup at SS left r21 at -28 ps there after global route, and the SLVT gate
# needs 34 ps. The RTL names the RVT gate, so it is swapped here, before the
# trees are balanced.
set gate_slvt [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_slvt
  }
}

# Trees
# Leaves take up to 24 flops within 40 um. Left to its own choice, the tree
# builder made leaves of at most 10 flops within 50 um, and run r15's free tree
# had 749 leaf buffers with six levels above them. The buffers are SLVT: built
# in LVT, the gates' tree was swapped to SLVT by the repair below, after the
# balance with the free tree had been set, and the gated branches then came
# 19 to 47 ps early.
# The H-tree's branch points are placed without regard to the SRAM row. With
# the builder's obstruction-aware placement (its default), r22's level-5
# buffers of the free tree moved round the row and away from their loads: one
# sat at x = 120 um and drove leaf buffers at x = 5 to 41 um, and the nets of
# 100 um and more on M4/M5 (20 ohm/um) made the free tree clock its flops
# between 374 and 524 ps at the tree's estimate. Built again from r22's
# stitched database without it and with the SLVT gates above (CTS and global
# route at 4 threads), the free tree came to 357 to 518 ps and global route
# ended at -8.4 ps setup at SS and -28.6 ps hold at FF with no overflow; r22's
# own global route, before the gate swap, ended at -76.6 and -132.5 ps. Moving
# each branch buffer to its loads' centroid instead, obstruction-aware kept,
# gave -41.1 and -92.6 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -no_obstruction_aware -repair_clock_nets -dont_use_dummy_load

# Free tree leaves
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
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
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

# SRAMs on the register tree
# Each SRAM gets a clock buffer of its own, placed at the leaf buffer of the
# free tree nearest its clock pin and fed from the input net of that leaf
# buffer's driver, one level up, so that the SRAM is clocked a little before
# the flops its read data goes to. Fed at the leaf buffer's level, the replay
# queue's SRAM came about 30 ps after those flops and started 2,165 of run
# r07's failing paths. Hung straight on a tree net, the SRAM's pin and its wire
# loaded the tree's upper levels: the input slew of the leaf buffer there
# reached 806 ps and its flops came 300 ps late.
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_clock_report {}
set index 0
# The instance of a list nearest a point, and its distance (Manhattan, DBU)
proc nearest_instance {insts x y} {
  set nearest ""
  set best 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  return [list $nearest $best]
}
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  lassign [nearest_instance $leaf_buffers $x $y] nearest best
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clkbuf_$index"]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  set feed [[$nearest findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend sram_clock_report [format "%s/clk on %s by %s beside leaf buffer %s, %.1f um away" \
    [[$pin getInst] getName] [$net getName] [$buffer getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
  incr index
}

# Early clocks
# The 16 flops of u_shootdown_seq.block_space, the space being shot down, which
# every replay queue slot and every bank compares, started 293 of the failing
# endpoints after the tree in run r09 (-73.7 ps). They get one clock buffer of
# their own at the group's centre, fed from the tree net two levels above the
# leaf buffer's driver of the member nearest that centre. One buffer a group,
# so that each group adds a single load to the upper tree net. The group's own
# inputs come from the shootdown's space register nearby. The mclk reset had an
# early clock of its own up to run r11; it is now a register for each unit,
# clocked beside its loads.
proc tree_net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
# The database escapes the brackets in instance names.
set early_groups {
  block_space {^u_shootdown_seq\.block_space\\\[[0-9]+\\\]\$} 16
}
set inst_names [lmap inst [$block getInsts] {$inst getName}]
foreach {group pattern count} $early_groups {
  set members [lmap name [lsearch -all -inline -regexp $inst_names $pattern] {$block findInst $name}]
  if {[llength $members] != $count} {
    error "expected $count registers matching $pattern, found [llength $members]"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set nearest [lindex [nearest_instance $members $centre_x $centre_y] 0]
  set leaf [[[$nearest findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    error "[$nearest getName]/CLK is not on a leaf buffer"
  }
  set feed [tree_net_above [[[$leaf getInst] findITerm A] getNet] 2]
  set buffer [odb::dbInst_create $block $sram_buffer_master "early_clkbuf_$group"]
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "early_clknet_$group"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend sram_clock_report [format "%d registers matching %s on %s by %s, fed from %s (leaf buffer %s of %s)" \
    $count $pattern [$net getName] [$buffer getName] [$feed getName] [[$leaf getInst] getName] [$nearest getName]]
}

# Far clock pins
# Moved here, before the port registers are balanced and before any wire
# exists; the ECO stage moves those that the repair leaves far (see
# rehang_far_clock_sinks in common.tcl).
lassign [rehang_far_clock_sinks $block 40 30 BUFx4_ASAP7_75t_SL 1] far_moves far_nets
set far_file [open $reports/cts_far_sinks.rpt w]
puts $far_file "clock pins more than 40 um from their driver: [llength $far_moves] changes"
puts $far_file [join $far_moves "\n"]
close $far_file

# Latency of each mclk branch
# A branch is a clock gate's flops, or the free tree's flops and SRAMs. The
# figures are the slow corner's rising arrivals at the clock pins.
proc branch_sinks {net branch} {
  global sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        branch_sinks $output $branch
      }
    } elseif {[string match ICG* $master]} {
      branch_sinks [[$inst findITerm GCLK] getNet] [$inst getName]
    } else {
      dict lappend sinks $branch "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc report_branch_latency {block file} {
  global sinks
  set sinks {}
  branch_sinks [$block findNet mclk] mclk
  set report [open $file w]
  puts $report [format "%-44s %6s %8s %8s %8s" branch sinks min mean max]
  dict for {branch pins} $sinks {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts $report [format "%-44s %6d %8.1f %8.1f %8.1f" $branch [llength $arrivals] \
      [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
  }
  close $report
}

# Balance of the free tree
# The tree builder matches the free tree to the gated branches with a chain of
# delay buffers ahead of its root, and at SS the chain comes out long: on run
# r15's tree, before repair, the free flops' mean lay 27 ps after that of the
# gated flops (549.7 against 522.3 ps). The chain is shortened while the free
# mean lies more than half a buffer after the gated one. The engine ports'
# budgets count from the mean arrival over all flops, so a late free tree also
# takes margin from every engine input into a port's gated flops.
proc branch_means {block} {
  global sinks
  set sinks {}
  branch_sinks [$block findNet mclk] mclk
  set free {}
  set gated {}
  dict for {branch pins} $sinks {
    foreach pin $pins {
      if {[string match */clk $pin]} continue
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {$branch eq "mclk"} {
        lappend free $arrival
      } else {
        lappend gated $arrival
      }
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
    [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set delay_chain {}
set root [[[lindex $leaf_buffers 0] findITerm A] getNet]
while {1} {
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} break
  set driver [$driver getInst]
  if {[string match delaybuf_* [$driver getName]]} {
    lappend delay_chain $driver
  } elseif {[llength $delay_chain]} {
    break
  }
  set root [[$driver findITerm A] getNet]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [branch_means $block] free_mean gated_mean
set balance_report [format "free tree %.1f ps, gated flops %.1f ps, %d delay buffers ahead of the free tree" \
  $free_mean $gated_mean [llength $delay_chain]]
if {[llength $delay_chain]} {
  set first [lindex $delay_chain end]
  set last [lindex $delay_chain 0]
  set chain_delay [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] -
    [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
  set step [expr {$chain_delay / [llength $delay_chain]}]
  set removed [expr {min([llength $delay_chain], int(($free_mean - $gated_mean) / $step + 0.5))}]
  if {$removed > 0} {
    set load_net [[$last findITerm Y] getNet]
    set feed [[[lindex $delay_chain [expr {$removed - 1}]] findITerm A] getNet]
    set loads [lmap iterm [$load_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach inst [lrange $delay_chain 0 [expr {$removed - 1}]] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[$output getITermCount] == 0 || $output eq $load_net} {
        foreach iterm $loads {
          $iterm disconnect
        }
        odb::dbNet_destroy $output
      }
    }
    foreach iterm $loads {
      $iterm connect $feed
    }
    estimate_parasitics -placement
    lassign [branch_means $block] free_mean gated_mean
  }
  append balance_report [format ", %.1f ps each; %d removed, free tree then %.1f ps, gated flops %.1f ps" \
    $step $removed $free_mean $gated_mean]
}
lappend sram_clock_report $balance_report
puts $balance_report

# Port registers
source [file join [file dirname [info script]] cts_port_registers.tcl]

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
report_branch_latency $block $reports/cts_branches.rpt

# Repair
# The BIST select is left free during repair, so that the BIST paths are
# repaired with the functional ones. scan_en is left free for the electrical
# repair alone, so that the nets that only shift uses (the scan enable tree,
# each chain's gated output) get their buffers: held low, they carry a
# constant and show no slew (run r08: 1,101 ps into chain 0's port buffer at
# global route). It is held low again for timing repair, since the SE pins
# switch only in shift at 100 MHz.
set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis $bist_select
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair is bounded to 30 passes on the worst endpoint. With about 4,500
# failing endpoints, most behind one high-fanout register, each move took 12 to
# 30 s, and neither a pass over every endpoint nor the last-gasp pass had ended
# after 50 minutes in run r05.
repair_timing -setup -repair_tns 0 -max_passes 30 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose
set_case_analysis 1 $bist_select

# Legalization
detailed_placement
check_placement -verbose
check_macro_placement $block
global_connect
check_supply_pins $block

estimate_parasitics -placement
report_stage_timing $reports/cts_timing.rpt
report_branch_latency $block $reports/cts_branches_repaired.rpt

write_db $flow_dir/7_cts.odb
