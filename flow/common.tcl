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
