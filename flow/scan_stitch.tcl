# Scan stitching by location: 23 mclk chains and one hclk chain

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops by clock
set flops {mclk {} hclk {}}
set partners {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {mclk hclk}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
proc chain_order {members} {
  global partners followers block
  set ordered {}
  foreach member [lsort -integer -index 2 $members] {
    set name [[lindex $member 0] getName]
    if {$name in $followers} continue
    lappend ordered [lindex $member 0]
    if {[dict exists $partners $name]} {
      lappend ordered [$block findInst [dict get $partners $name]]
    }
  }
  return $ordered
}

# Chains
# mclk flops are cut into 23 columns of equal count from west to east, and each
# column is walked from south to north. The hclk flops all sit at the east end
# and make the last chain.
set mclk_chains 23
set columns [lsort -integer -index 1 [dict get $flops mclk]]
set count [llength $columns]
set chains {}
for {set chain 0} {$chain < $mclk_chains} {incr chain} {
  set first [expr {$chain * $count / $mclk_chains}]
  set last [expr {($chain + 1) * $count / $mclk_chains - 1}]
  lappend chains [list mclk [chain_order [lrange $columns $first $last]]]
}
lappend chains [list hclk [chain_order [dict get $flops hclk]]]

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

proc chain_head {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "${name}_buffered"]
      $output connect $net
    }
  } elseif {[llength $loads] > 0} {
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
    [$block findBTerm $name] disconnect
    [$block findBTerm $name] connect $tail_net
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
  connect_tail "scan_out\[$index\]" $previous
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

global_connect
check_supply_pins $block

set report [open $flow_dir/reports/scan_stitch.rpt w]
set lengths [lmap entry $chains {llength [lindex $entry 1]}]
puts $report "chains: $index ([llength [dict get $flops mclk]] mclk flops in $mclk_chains, [llength [dict get $flops hclk]] hclk flops in 1)"
puts $report "lengths: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
close $report

write_db $flow_dir/6_stitch.odb
