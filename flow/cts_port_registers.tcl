# Port registers
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds every register on a port path to the specification's bound
# around that mean at every corner: 5% of the period or 30 ps. We keep to the
# tighter figure, 30 ps on mclk and hclk alike, which passes under either
# reading. The free tree misses it at its edges: in run r19 the inv_ack
# register u_shootdown_seq.ack_sample[2] was clocked about 100 ps after the
# mean, and its input hold from the mean stayed 67 ps short through global
# route's hold repair. A port register more than 20 ps off at either corner is
# hung on a new buffer, fed from the tree net of its own branch (free tree or
# clock gate) whose arrival plus the buffer comes nearest the mean.
# Registers within 15 um of each other on one branch share a buffer, which
# stands at a sink of its feed net, or at the group behind a second buffer
# there when the feed is far.
set port_clocks {mclk hclk}
set port_bound 30.0
set port_margin 20.0
set port_group_span [expr {15 * $dbu}]
set port_group_size 16
set port_buffer_masters {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Branches of each clock, from its port
# Every buffer output net and every register is keyed to its clock and
# branch: the clock itself for the free tree, the gate behind a clock gate.
# A net's height is its distance in buffers from the nearest register below.
proc clock_branches {net branch} {
  global tree_nets tree_height register_branch
  set height 99
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        set gated [list [lindex $branch 0] [$inst getName]]
        dict set tree_nets $output $gated
        clock_branches $output $gated
      }
    } elseif {[$master isSequential]} {
      dict set register_branch $inst $branch
      set height 0
    } elseif {[string match BUF* $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        dict set tree_nets $output $branch
        set height [expr {min($height, [clock_branches $output $branch] + 1)}]
      }
    }
  }
  dict set tree_height $net $height
  return $height
}
set tree_nets {}
set tree_height {}
set register_branch {}
foreach clock $port_clocks {
  clock_branches [[$block findBTerm $clock] getNet] [list $clock $clock]
}

# Register arrivals, ps
# The same figures the port budgets are set from: each register's active
# edge, midway between early and late, at every corner, and their mean.
proc register_arrivals {clocks} {
  set arrivals {}
  set means {}
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins corners
    dict for {pin times} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      dict set arrivals $inst [dict map {corner time} $times {expr {$time * 1e12}}]
    }
    dict set means $clock [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return [list $arrivals $means]
}

# Port paths
# A port belongs to the clock of its input or output delay. The first register
# after an input is found through its fanout, the last before an output
# through its fanin, and neither search passes a register or a constant. A
# pin with no check left (an SE pin, which scan_en's case analysis holds) has
# no slack and is passed over. The SI pins keep their hold check, so the
# chains' first registers count for scan_in.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc input_clock {port} {
  set clock ""
  set paths [[lindex [[sta::get_port_pin $port] vertices] 0] path_iterator rise max]
  while {[$paths has_next] && $clock eq ""} {
    regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> clock
  }
  $paths finish
  return $clock
}

proc output_clock {port} {
  set ends [find_timing_paths -to $port]
  if {![llength $ends]} {
    return ""
  }
  return [get_name [get_property [lindex $ends 0] endpoint_clock]]
}

sta::worst_slack_cmd max
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_sources} continue
  if {[get_property $port direction] eq "input"} {
    set clock [input_clock $port]
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set clock [output_clock $port]
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  if {$clock ni $port_clocks} continue
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![is_register $inst] || ![dict exists $register_branch $inst]} continue
    if {[$iterm isInputSignal] && [get_property $pin slack_max] > 1e20 && [get_property $pin slack_min] > 1e20} continue
    dict lappend port_registers $inst [get_full_name $port]
  }
}
puts "port registers: [dict size $port_registers]"

# Arrival at a tree pin, ps
proc tree_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set found {}
  dict for {clock corners} $times {
    set found [dict map {corner time} $corners {expr {$time * 1e12}}]
  }
  return $found
}

# Offset of a register from its clock's mean, worst corner first
proc register_offset {inst} {
  global arrivals means register_branch
  set clock [lindex [dict get $register_branch $inst] 0]
  set worst 0.0
  dict for {corner time} [dict get $arrivals $inst] {
    set offset [expr {$time - [dict get $means $clock $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

proc port_summary {label} {
  global port_registers arrivals means register_branch port_bound port_clocks
  set lines {}
  foreach clock $port_clocks {
    set members [lmap inst [dict keys $port_registers] {
      expr {[lindex [dict get $register_branch $inst] 0] eq $clock ? $inst : [continue]}
    }]
    dict for {corner mean} [dict get $means $clock] {
      set offsets [lsort -real [lmap inst $members {expr {[dict get $arrivals $inst $corner] - $mean}}]]
      set outside [llength [lmap offset $offsets {expr {abs($offset) > $port_bound ? 1 : [continue]}}]]
      lappend lines [format "%-7s %-5s %-5s %6d %8.1f %8.1f %8.1f %8d" $label $clock $corner \
        [llength $members] $mean [lindex $offsets 0] [lindex $offsets end] $outside]
    }
  }
  return $lines
}

lassign [register_arrivals $port_clocks] arrivals means
set port_report [list [format "%-7s %-5s %-5s %6s %8s %8s %8s %8s" "" clock corner ports mean earliest latest outside]]
lappend port_report {*}[port_summary before]
set arrivals_before $arrivals
set means_before $means
puts [join $port_report "\n"]

# Groups
set outliers [lmap inst [dict keys $port_registers] {
  expr {abs([register_offset $inst]) > $port_margin ? $inst : [continue]}
}]
set outliers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $outliers]
set groups {}
while {[llength $outliers]} {
  set seed [lindex $outliers 0]
  lassign [$seed getLocation] seed_x seed_y
  set branch [dict get $register_branch $seed]
  set members {}
  set rest {}
  foreach inst $outliers {
    lassign [$inst getLocation] x y
    if {[llength $members] < $port_group_size && [dict get $register_branch $inst] eq $branch &&
        abs($x - $seed_x) + abs($y - $seed_y) <= $port_group_span} {
      lappend members $inst
    } else {
      lappend rest $inst
    }
  }
  lappend groups $members
  set outliers $rest
}
puts "port registers to move: [llength [concat {*}$groups]] in [llength $groups] groups"

# Feeds
# A group's feed is a tree net of its branch at most five buffers above a
# register, with a sink within 80 um of the group. The buffer is placed at that
# sink, so the feed net takes one more pin and no new wire. Each net feeds at
# most three groups. The delay from the feed to the group starts from that of
# the tree's own leaf buffers and is then measured on each group, which is fed
# afresh while its worst register lies more than 10 ps off.
#
# The wire behind the buffer sets the clock pin slew. With one BUFx8 a feed
# 80 um away gave 16 flops 113 ps at SS, against sign-off's 60 ps at typical,
# and a reach of 60 um kept the slew but left 176 port registers outside the
# bound. A feed more than 30 um away therefore drives a repeater placed at the
# group, and the buffer at the feed drives only the wire to it. A group of one
# register takes no repeater: its buffer drives one clock pin, whose slew the
# rounds below hold, and the repeater's stage made it late. On r28 the reset
# copy u_reset_ctrl.reset[7] came 43.9 ps after the mean at SS here, behind a
# repeater, and 62.3 ps at sign-off, against 50. The group's
# driver starts as a BUFx8 for up to eight registers and a BUFx12f above that,
# and is moved up to BUFx12f and then BUFx16f while its pins are slower than
# 50 ps at SS. A BUFx16f that is still too slow has its reach cut to 10 um
# short of its present feed. The rounds end when no group changes, after at
# most eight. A group that ends up further off than it started, or still too
# slow, goes back to its old leaf nets.
set port_feed_height 5
set port_feed_reach [expr {80 * $dbu}]
set port_feed_share 3
set port_slew_limit 50.0
set port_split_reach [expr {30 * $dbu}]
set port_split_size 1

proc net_arrival {net} {
  set sums {}
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict for {corner time} [tree_pin_arrival $iterm] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
    incr count
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

proc feed_arrivals {} {
  global tree_nets tree_height port_feed_height
  set found {}
  dict for {net branch} $tree_nets {
    if {[dict get $tree_height $net] > $port_feed_height} continue
    set arrival [net_arrival $net]
    if {[dict size $arrival]} {
      dict set found $net $arrival
    }
  }
  return $found
}

# The sink of a net nearest a point, and its distance
proc nearest_sink {net x y} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match port_clkbuf_* [[$iterm getInst] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  return [nearest_instance $sinks $x $y]
}

# The feed that brings a group nearest its clock's mean, given the delay from
# the feed to the group with and without a repeater
proc best_feed {branch x y near far current reach size} {
  global tree_nets feeds feed_use means dbu port_feed_share port_split_reach port_split_size
  set clock [lindex $branch 0]
  set best ""
  set best_cost 0
  dict for {net arrival} $feeds {
    if {[dict get $tree_nets $net] ne $branch} continue
    lassign [nearest_sink $net $x $y] sink distance
    if {$sink eq "" || $distance > $reach} continue
    set use [expr {[dict exists $feed_use $net] ? [dict get $feed_use $net] : 0}]
    if {$net ne $current && $use >= $port_feed_share} continue
    set delays [expr {$distance > $port_split_reach && $size > $port_split_size ? $far : $near}]
    set error 0.0
    dict for {corner mean} [dict get $means $clock] {
      set error [expr {max($error, abs([dict get $arrival $corner] + [dict get $delays $corner] - $mean))}]
    }
    set cost [expr {$error + 0.1 * $distance / double($dbu)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Hang a group's buffer on a feed, with a repeater at the group for a far feed
proc hang_group {group feed} {
  global block feed_use port_split_reach port_split_size port_buffer_masters
  set buffer [dict get $group buffer]
  set repeater [dict get $group repeater]
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    dict incr feed_use $old -1
    [$buffer findITerm A] disconnect
  }
  dict incr feed_use $feed
  set x [dict get $group x]
  set y [dict get $group y]
  $buffer setLocation {*}[[lindex [nearest_sink $feed $x $y] 0] getLocation]
  [$buffer findITerm A] connect $feed
  lassign [$buffer getLocation] buffer_x buffer_y
  set far [expr {abs($buffer_x - $x) + abs($buffer_y - $y) > $port_split_reach &&
    [llength [dict get $group members]] > $port_split_size}]
  set index [dict get $group index]
  if {$far && $repeater eq ""} {
    set repeater [odb::dbInst_create $block [$buffer getMaster] "port_clkrep_$index"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    $buffer swapMaster [[ord::get_db] findMaster [lindex $port_buffer_masters 0]]
    [$buffer findITerm Y] disconnect
    set link [odb::dbNet_create $block "port_clklink_$index"]
    $link setSigType CLOCK
    [$buffer findITerm Y] connect $link
    [$repeater findITerm A] connect $link
    [$repeater findITerm Y] connect [dict get $group net]
    dict set group repeater $repeater
  } elseif {!$far && $repeater ne ""} {
    set master [$repeater getMaster]
    set link [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $link
    [$buffer findITerm Y] connect [dict get $group net]
    $buffer swapMaster $master
    dict set group repeater ""
  }
  return $group
}

proc group_driver {group} {
  set repeater [dict get $group repeater]
  return [expr {$repeater eq "" ? [dict get $group buffer] : $repeater}]
}

proc group_arrival {members} {
  global arrivals
  set sums {}
  foreach inst $members {
    dict for {corner time} [dict get $arrivals $inst] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $members]}}]
}

set feeds [feed_arrivals]
set leaf_delays {}
set sampled 0
foreach inst [dict keys $port_registers] {
  set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
  set input [tree_pin_arrival [[$leaf getInst] findITerm A]]
  dict for {corner time} [dict get $arrivals $inst] {
    dict set leaf_delays $corner [expr {([dict exists $leaf_delays $corner] ? [dict get $leaf_delays $corner] : 0.0) +
      $time - [dict get $input $corner]}]
  }
  incr sampled
}
set leaf_delays [dict map {corner sum} $leaf_delays {expr {$sum / $sampled}}]

set two_stages [dict map {corner time} $leaf_delays {expr {2 * $time}}]
set port_buffers {}
set feed_use {}
set index 0
foreach members $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set branch [dict get $register_branch [lindex $members 0]]
  set feed [best_feed $branch $x $y $leaf_delays $two_stages "" $port_feed_reach [llength $members]]
  if {$feed eq ""} {
    puts "no feed within reach for [llength $members] registers from [[lindex $members 0] getName]"
    continue
  }
  set master [lindex $port_buffer_masters [expr {[llength $members] > 8}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_clkbuf_$index"]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "port_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set group [hang_group [dict create buffer $buffer repeater "" net $net members $members \
    branch $branch x $x y $y reach $port_feed_reach index $index] $feed]
  set leaves {}
  foreach inst $members {
    set pin [$inst findITerm CLK]
    lappend leaves [$pin getNet]
    $pin disconnect
    $pin connect $net
  }
  lappend port_buffers [dict set group leaves $leaves]
  incr index
}

# Worst clock pin slew on a net, ps
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  lassign [register_arrivals $port_clocks] arrivals means
  set feeds [feed_arrivals]
  set resized 0
  set changed 0
  set updated {}
  foreach group $port_buffers {
    set driver [group_driver $group]
    set buffer [dict get $group buffer]
    set members [dict get $group members]
    set reach [dict get $group reach]
    set slew [net_slew [dict get $group net]]
    set size [lsearch $port_buffer_masters [[$driver getMaster] getName]]
    if {$slew > $port_slew_limit && $size < [llength $port_buffer_masters] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $port_buffer_masters $size+1]]
      incr resized
    } else {
      set worst [tcl::mathfunc::max {*}[lmap inst $members {expr {abs([register_offset $inst])}}]]
      set x [dict get $group x]
      set y [dict get $group y]
      if {$slew > $port_slew_limit} {
        lassign [$buffer getLocation] buffer_x buffer_y
        set reach [expr {min($reach, abs($buffer_x - $x) + abs($buffer_y - $y)) - 10 * $dbu}]
        dict set group reach $reach
      }
      if {$slew > $port_slew_limit || $worst > 10.0} {
        set current [[$buffer findITerm A] getNet]
        set input [tree_pin_arrival [$buffer findITerm A]]
        set delays [dict map {corner time} [group_arrival $members] {expr {$time - [dict get $input $corner]}}]
        set sign [expr {[dict get $group repeater] eq "" ? 1 : -1}]
        set other [dict map {corner time} $delays {expr {$time + $sign * [dict get $leaf_delays $corner]}}]
        if {$sign > 0} {
          set feed [best_feed [dict get $group branch] $x $y $delays $other $current $reach [llength $members]]
        } else {
          set feed [best_feed [dict get $group branch] $x $y $other $delays $current $reach [llength $members]]
        }
        if {$feed ne "" && $feed ne $current} {
          set group [hang_group $group $feed]
          incr changed
        }
      }
    }
    lappend updated $group
  }
  set port_buffers $updated
  puts "port registers, round $round: $resized buffers sized up, $changed groups fed afresh"
  if {!$resized && !$changed} break
}
estimate_parasitics -placement
lassign [register_arrivals $port_clocks] arrivals means
set kept {}
set restored 0
foreach group $port_buffers {
  dict with group {
    set worst [tcl::mathfunc::max {*}[lmap inst $members {expr {abs([register_offset $inst])}}]]
    set arrivals_now $arrivals
    set means_now $means
    set arrivals $arrivals_before
    set means $means_before
    set was [tcl::mathfunc::max {*}[lmap inst $members {expr {abs([register_offset $inst])}}]]
    set arrivals $arrivals_now
    set means $means_now
    if {$worst <= $was && [net_slew $net] <= $port_slew_limit} {
      lappend kept $group
      continue
    }
    foreach inst $members leaf $leaves {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $leaf
    }
    if {$repeater ne ""} {
      set link [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $link
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr restored [llength $members]
  }
}
set port_buffers $kept
if {$restored} {
  puts "port registers: $restored put back on their leaf nets"
  estimate_parasitics -placement
  lassign [register_arrivals $port_clocks] arrivals means
}

# Report
lappend port_report {*}[port_summary after]
set moved {}
foreach group $port_buffers {
  foreach inst [dict get $group members] {
    dict set moved $inst 1
  }
}
set shifts {}
dict for {inst times} $arrivals_before {
  if {[dict exists $moved $inst] || ![dict exists $arrivals $inst]} continue
  dict for {corner time} $times {
    dict lappend shifts $corner [expr {abs([dict get $arrivals $inst $corner] - $time)}]
  }
}
dict for {corner values} $shifts {
  lappend port_report [format "other registers at %s: %d, moved by %.1f ps on average and %.1f ps at most" $corner \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set slews [lmap inst [dict keys $moved] {get_property [get_pins "[$inst getName]/CLK"] slew_max}]
if {[llength $slews]} {
  lappend port_report [format "%d registers moved to %d buffers, clock pin slew at most %.1f ps" \
    [dict size $moved] [llength $port_buffers] [tcl::mathfunc::max {*}$slews]]
}
lappend port_report ""
lappend port_report [format "%-16s %-22s %-22s %5s %8s %8s  %s" buffer cell repeater sinks "feed um" "slew ps" feed]
foreach group $port_buffers {
  dict with group {
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend port_report [format "%-16s %-22s %-22s %5d %8.1f %8.1f  %s" [$buffer getName] [[$buffer getMaster] getName] \
      [expr {$repeater eq "" ? "-" : [[$repeater getMaster] getName]}] \
      [llength $members] [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}] [net_slew $net] \
      [[[$buffer findITerm A] getNet] getName]]
  }
}
lappend port_report ""
lappend port_report [format "%-56s %-5s %7s %7s %7s %7s  %s" register clock "SS was" "SS now" "FF was" "FF now" "buffer, feed"]
foreach group $port_buffers {
  dict with group {
    set feed [[[$buffer findITerm A] getNet] getName]
    foreach inst $members {
      lappend port_report [format "%-56s %-5s %7.1f %7.1f %7.1f %7.1f  %s from %s" [$inst getName] [lindex $branch 0] \
        [expr {[dict get $arrivals_before $inst slow] - [dict get $means_before [lindex $branch 0] slow]}] \
        [expr {[dict get $arrivals $inst slow] - [dict get $means [lindex $branch 0] slow]}] \
        [expr {[dict get $arrivals_before $inst fast] - [dict get $means_before [lindex $branch 0] fast]}] \
        [expr {[dict get $arrivals $inst fast] - [dict get $means [lindex $branch 0] fast]}] \
        [$buffer getName] $feed]
    }
  }
}
puts [join $port_report "\n"]
set file [open $reports/cts_port_registers.rpt w]
puts $file [join $port_report "\n"]
close $file
