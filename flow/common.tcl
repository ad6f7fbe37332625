# Procedures shared by the flow stages

proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

proc sram_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Macro legality
proc check_macro_placement {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [sram_instances $block] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend faults "$name has no halo"
      continue
    }
    lappend boxes [list $name [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a and $name_b overlap with their halos"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal SRAM placement:\n  [join $faults "\n  "]"
  }
}

# Supply pins on their nets
proc check_supply_pins {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are not on the grid's nets:\n  [join [lrange $faults 0 19] "\n  "]"
  }
}

# Ports by name, in bit order
proc ordered_ports {block patterns} {
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -regexp $names $pattern]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend ordered {*}$matched
  }
  return $ordered
}

proc engine_ports {block engine} {
  return [ordered_ports $block [list "^eng${engine}_req_" "^eng${engine}_rsp_"]]
}

# Pins spread evenly over the tracks of one stretch of an edge
proc place_edge_pins {names side low high width height} {
  global pin_layer_vertical pin_layer_horizontal pin_length
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$side in {north south}} {
    set layer $pin_layer_vertical
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
  } else {
    set layer $pin_layer_horizontal
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
  }
  set pin_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set usable {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position >= $low + $pin_length && $position <= $high - $pin_length} {
      lappend usable $position
    }
  }
  set count [llength $names]
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} {
    error "$count pins do not fit between $low and $high on the $side edge"
  }
  set first [expr {([llength $usable] - ($count - 1) * $step) / 2}]
  set index 0
  foreach name $names {
    set position [lindex $usable [expr {$first + $index * $step}]]
    switch $side {
      north { set location [list $position [expr {$height - $pin_length / 2.0}]]; set size [list $pin_width $pin_length] }
      south { set location [list $position [expr {$pin_length / 2.0}]]; set size [list $pin_width $pin_length] }
      west  { set location [list [expr {$pin_length / 2.0}] $position]; set size [list $pin_length $pin_width] }
      east  { set location [list [expr {$width - $pin_length / 2.0}] $position]; set size [list $pin_length $pin_width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# A port buffer at the core edge beside its pin, for legalization to settle
proc place_at_pin {inst pin} {
  set box [$pin getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Followpin rails fed along their length
# Every point of an M2 rail must lie within reach of a VIA23 of its own net,
# since a rail fed from one end carries a whole row of cells over the rail's
# own resistance (run r18: a VSS rail under the SRAM row 43 um without a via
# held the worst drop on the die).
proc check_rail_vias {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set worst 0
  foreach net_name {VDD VSS} {
    set rails {}
    set vias [dict create]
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
          lappend rails [list $y [$box xMin] [$box xMax]]
        }
      }
    }
    if {![llength $rails]} {
      lappend faults "$net_name has no M2 rails"
      continue
    }
    foreach rail $rails {
      lassign $rail y x0 x1
      set points [lsort -integer [lmap x [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}] {
        expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}
      }]]
      if {![llength $points]} {
        set distance [expr {$x1 - $x0}]
      } else {
        set distance [expr {max([lindex $points 0] - $x0, $x1 - [lindex $points end])}]
        foreach left [lrange $points 0 end-1] right [lrange $points 1 end] {
          set distance [expr {max($distance, ($right - $left) / 2)}]
        }
      }
      set distance [expr {$distance / double($dbu)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $reach} {
        lappend faults [format "%s rail at y %.2f um from x %.2f to %.2f um: a point %.2f um from the nearest via" \
          $net_name [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $distance]
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] rails are fed from too far (more than $reach um):\n  [join [lrange $faults 0 19] "\n  "]"
  }
  return $worst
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
# Where no such leaf exists, the far pins of one net get a clock buffer of
# their own at their centre, fed from that net. The tree builder's nets
# (clknet_*, driven by clkbuf_*) are read; with wire_buffers set, so are the
# nets of the wire buffers that its net repair puts on them (max_length*,
# wire*), whose tree is that of the clknet_* net above: on r28's tree,
# u_reset_ctrl.reset[18] hung 84.7 um from max_length31235, and its clock pin
# slew was 61.9 ps at TT against sign-off's 60 on r29. The SRAM, early-group
# and port-register clock nets stay as the tree stage made them.
# A pin moves once. Returns the list of lines (one for each moved pin and each
# new buffer) and the list of nets changed.
proc clock_tree_root {net wire_buffers} {
  for {set level 0} {$level < 8} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[regexp {^clknet_(?:leaf_)?[0-9_]+_(.+)$} [$net getName] -> root]} {
      return [expr {[string match clkbuf_* $name] ? $root : ""}]
    }
    if {!$wire_buffers || ![regexp {^(?:max_length|wire)[0-9]+$} $name]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc rehang_far_clock_sinks {block limit_um max_sinks buffer_cell wire_buffers} {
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
  set moved [dict create]
  foreach net [$block getNets] {
    set root [clock_tree_root $net $wire_buffers]
    if {$root eq ""} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      if {$iterm eq $driver || [dict exists $moved $iterm]} continue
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
      dict set moved $iterm 1
      dict set touched [$net getName] $net
      dict set touched [$best getName] $best
      lappend moves [format "%s/CLK from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  set index 0
  while {[$block findInst eco_clkbuf_$index] ne "NULL" || [$block findInst cts_clkbuf_$index] ne "NULL"} {
    incr index
  }
  set prefix [expr {$wire_buffers ? "cts" : "eco"}]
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
      -buffer_name ${prefix}_clkbuf_$index -net_name ${prefix}_clknet_$index
    lappend moves [format "%s_clkbuf_%d (%s) at (%.1f, %.1f) on %s for %s" $prefix $index $buffer_cell $x $y \
      $net_name [join [lmap iterm $iterms {[$iterm getInst] getName}] ", "]]
    dict set touched $net_name [$block findNet $net_name]
    incr index
  }
  return [list $moves [dict values $touched]]
}
