# Scan stitching by clock branch and location: 23 mclk chains and one hclk chain

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock and clock branch
# A branch is the clock gate that clocks the flop, or the port for flops on the
# free tree. Each branch gets a tree of its own, so hold between branches
# carries their difference in latency, and the chains leave a branch as
# seldom as they can.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock branch found for [[$iterm getInst] getName]"
}
set flops {mclk {} hclk {}}
set branches {}
set partners {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {mclk hclk}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  set member [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend flops $root $member
  dict lappend branches [list $root [clock_branch [$inst findITerm CLK]]] $member
  if {[string first first_stage [$inst getName]] >= 0} {
    lappend first_stages $inst
  }
}

# A synchronizer's second stage is the flop whose D the first stage drives,
# through the inverters that the QN outputs bring.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
          return $load
        }
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && $pin eq "A"} {
          set output [[$load findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  error "synchronizer [$inst getName] has no second stage"
}
foreach inst $first_stages {
  dict set partners [$inst getName] [[second_stage $inst] getName]
}

# A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on a first stage and its output feeds no other flop in shift.
set followers [dict values $partners]
proc pair_order {ordered_members} {
  global partners followers block
  set ordered {}
  foreach member $ordered_members {
    set name [[lindex $member 0] getName]
    if {$name in $followers} continue
    lappend ordered [lindex $member 0]
    if {[dict exists $partners $name]} {
      lappend ordered [$block findInst [dict get $partners $name]]
    }
  }
  return $ordered
}

# A branch is walked in columns of about 100 flops from west to east, south to
# north and back in turn.
set column_size 100
proc branch_walk {members} {
  global column_size
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set columns [expr {max(1, ($count + $column_size / 2) / $column_size)}]
  set walk {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $members [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2} {
      lappend walk {*}[lsort -integer -decreasing -index 2 $slice]
    } else {
      lappend walk {*}[lsort -integer -index 2 $slice]
    }
  }
  return $walk
}

# Chains
# The mclk branches are taken from west to east by their mean x, each walked
# whole, and the walk is cut into 23 chains of equal count. A cut never falls
# between a first stage and its second. The hclk flops make the last chain.
set mclk_chains 23
set branch_list {}
dict for {key members} $branches {
  lassign $key root branch
  if {$root ne "mclk"} continue
  set sum 0
  foreach member $members { incr sum [lindex $member 1] }
  lappend branch_list [list $branch [expr {$sum / [llength $members]}] $members]
}
set walk {}
foreach entry [lsort -integer -index 1 $branch_list] {
  lappend walk {*}[branch_walk [lindex $entry 2]]
}
set walk [pair_order $walk]
set first_stage_names [lmap inst $first_stages {$inst getName}]
set count [llength $walk]
set chains {}
set first 0
for {set chain 0} {$chain < $mclk_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $mclk_chains - 1}]
  if {$last < $count - 1 && [[lindex $walk $last] getName] in $first_stage_names} {
    incr last
  }
  lappend chains [list mclk [lrange $walk $first $last]]
  set first [expr {$last + 1}]
}
lappend chains [list hclk [pair_order [branch_walk [dict get $flops hclk]]]]
set branch_count [llength $branch_list]

# Head and tail nets
# A port buffer, where placement added one, stays between the port and its chain.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan port that placement left without a buffer gets one at its pin, since
# the port would otherwise meet a scan flop or the output gate directly.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[string map {\[ _ \] {}} $name]_buffer"]
  place_at_pin $buffer [$block findBTerm $name]
  return $buffer
}

proc chain_head {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    set buffer [port_buffer $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] "${name}_buffered"]
    [$buffer findITerm Y] connect $net
  } elseif {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "${name}_buffered"]
      $output connect $net
    }
  } else {
    error "scan input $name already has loads"
  }
  return $net
}

# The tail's old driver is a port buffer on a tie, or the tie itself. The tie
# goes once it drives nothing.
proc connect_tail {name tail_net} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $tail_net
  } else {
    set old $net
    set buffer [port_buffer $name]
    [$buffer findITerm A] connect $tail_net
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm Y] connect $buffered
    [$block findBTerm $name] disconnect
    [$block findBTerm $name] connect $buffered
  }
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Stitching
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set table [open $flow_dir/scan_chains.csv w]
puts $table "chain,clock,length,scan_in,scan_out,first,last"
set index 0
foreach entry $chains {
  lassign $entry clock members
  set previous [chain_head "scan_in\[$index\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }
  # Outside shift the last flop of most chains holds no reset value, so each
  # scan output is held low by scan_en.
  set tail [lindex $members end]
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
  $gate setLocation {*}[$tail getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$tail findITerm SE] getNet]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  connect_tail "scan_out\[$index\]" $gated
  puts $table [join [list $index $clock [llength $members] "scan_in\[$index\]" "scan_out\[$index\]" \
    [[lindex $members 0] getName] [[lindex $members end] getName]] ","]
  incr index
}
close $table
if {$index > 24} {
  error "$index chains, more than the 24 scan ports"
}

# No flop may still feed its own scan input
foreach clock {mclk hclk} {
  foreach member [dict get $flops $clock] {
    set inst [lindex $member 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] was left out of the chains"
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
check_supply_pins $block

set report [open $flow_dir/reports/scan_stitch.rpt w]
set lengths [lmap entry $chains {llength [lindex $entry 1]}]
puts $report "chains: $index ([llength [dict get $flops mclk]] mclk flops in $mclk_chains, [llength [dict get $flops hclk]] hclk flops in 1)"
puts $report "lengths: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "mclk branches: $branch_count"
close $report

write_db $flow_dir/6_stitch.odb
