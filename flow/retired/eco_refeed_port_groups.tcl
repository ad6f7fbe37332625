# Retired ECO step: port groups far off their clock's mean fed afresh
#
# Not sourced by the flow, the build or CI. It ran in the ECO stage after the
# repair at commit ff9fde1 (flow/eco.tcl: refeed_far_port_groups $block mclk
# 35 45), in run r29, with flow/eco_common.tcl of that commit for
# ::clock_arrival. There it took u_reset_ctrl.reset[7] from 62.3 to 52.2 ps
# after the mean at SS, but delayed reset[6] on the same feed net to 52.4 ps,
# and the repair, which ran before it, did not see the change. The layout no
# longer uses it.

# Port registers far off their clock's mean
# ::clock_arrival::measure gives the registers' arrivals and their mean, from
# which the port budgets count (see cts_port_registers.tcl).
# On r28's routed block u_reset_ctrl.reset[7] was clocked 62.3 ps after the
# mean at SS, against sign-off's 50 ps: its group buffer port_clkbuf_8 hung on
# clknet_3_7_0_mclk_regs at a sink about 145 um of wire from that net's
# driver, and drove the group's repeater port_clkrep_8 44 um further on. A
# group with a register more than limit ps off the mean at the slow corner is
# fed afresh: its driver at the group (the repeater, or the buffer where there
# is none) is hung on the tree net of the same root, with a sink within reach
# um of that driver, whose sink arrival plus the group's present stage delay
# comes nearest the mean. A buffer that fed the repeater is removed with its
# link net. A group changes only where that gains more than 10 ps. The nets
# that it leaves and joins keep their wire for the caller. Returns one line
# for each group off the mean.
proc slow_arrival {iterm clock} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    error "no $clock arrival at the slow corner on [get_full_name $pin]"
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

proc refeed_far_port_groups {block clock limit_ps reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  lassign [::clock_arrival::measure $clock] name pins corners
  if {![dict size $pins]} {
    error "no registers measured on $clock"
  }
  set mean [expr {[dict get $corners slow] * 1e12}]
  set lines [list [format "%s: %d registers, mean %.1f ps at SS" $clock [dict size $pins] $mean]]
  set groups [dict create]
  dict for {pin times} $pins {
    set offset [expr {[dict get $times slow] * 1e12 - $mean}]
    if {abs($offset) <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {![regexp {^port_clk(?:rep|buf)_[0-9]+$} $driver_name]} continue
    dict lappend groups $driver_name [list $iterm $offset]
  }
  lappend lines [format "  port groups with a register more than %.0f ps off: %d" $limit_ps [dict size $groups]]
  dict for {driver_name members} $groups {
    set group_driver [$block findInst $driver_name]
    set input [$group_driver findITerm A]
    regexp {_([0-9]+)$} $driver_name -> index
    set buffer [expr {[string match port_clkrep_* $driver_name] ? [$block findInst port_clkbuf_$index] : $group_driver}]
    set feed [[$buffer findITerm A] getNet]
    lassign [lindex [lsort -real -decreasing -index 1 \
      [lmap member $members {list [lindex $member 0] [expr {abs([lindex $member 1])}]}]] 0] worst_iterm
    set worst [lindex [lsearch -inline -index 0 $members $worst_iterm] 1]
    set stage [expr {[slow_arrival $worst_iterm $clock] - [slow_arrival $input $clock]}]
    if {![regexp {^clknet_(?:leaf_)?[0-9_]+_(.+)$} [$feed getName] -> root]} {
      lappend lines [format "  %s: %+.1f ps behind %s, fed from %s, not a tree net: left" \
        [[$worst_iterm getInst] getName] $worst $driver_name [$feed getName]]
      continue
    }
    lassign [$group_driver getLocation] gx gy
    set best ""
    set best_error [expr {abs($worst) - 10.0}]
    foreach net [$block getNets] {
      if {![regexp {^clknet_(?:leaf_)?[0-9_]+_(.+)$} [$net getName] -> net_root] || $net_root ne $root} continue
      set net_driver [$net getFirstOutput]
      if {$net_driver eq "NULL" || ![string match clkbuf_* [[$net_driver getInst] getName]]} continue
      set sink ""
      set sink_distance $reach
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match port_clk* [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance <= $sink_distance} {
          set sink $iterm
          set sink_distance $distance
        }
      }
      if {$sink eq ""} continue
      set error [expr {abs([slow_arrival $sink $clock] + $stage - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
        set best_distance $sink_distance
      }
    }
    if {$best eq ""} {
      lappend lines [format "  %s: %+.1f ps behind %s, fed from %s: no tree net of %s within %.0f um does better by 10 ps, left" \
        [[$worst_iterm getInst] getName] $worst $driver_name [$feed getName] $root $reach_um]
      continue
    }
    set link [$input getNet]
    set removed [expr {$buffer ne $group_driver ? ", [$buffer getName] removed" : ""}]
    $input disconnect
    if {$buffer ne $group_driver} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $link
    }
    $input connect $best
    lappend lines [format "  %s: %+.1f ps behind %s, fed from %s; %s now on %s (sink %.1f um away, %.1f ps off expected)%s" \
      [[$worst_iterm getInst] getName] $worst $driver_name [$feed getName] $driver_name [$best getName] \
      [expr {$best_distance / double($dbu)}] $best_error $removed]
  }
  return $lines
}
