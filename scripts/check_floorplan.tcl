# Floorplan targets held against the placed design and the flow settings

source [file join [file dirname [info script]] .. flow settings.tcl]

set faults {}
proc fault {message} {
  lappend ::faults $message
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings
if {$utilization != 0.48} {
  fault "starting utilization is set to $utilization, not 0.48"
}
if {$aspect_ratio != 2.0} {
  fault "aspect ratio is set to $aspect_ratio, not 2"
}
if {$keepout_size != 20.0 || $keepout_offset_x != 35.0} {
  fault "keep-out is set to $keepout_size um at $keepout_offset_x um east of centre, not 20 um at 35 um"
}
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal_level} {
    fault "signal or clock routing is set to reach $layer"
  }
}
if {[[$tech findLayer $pin_layer_vertical] getDirection] ne "VERTICAL" ||
    [[$tech findLayer $pin_layer_horizontal] getDirection] ne "HORIZONTAL"} {
  fault "pin layers $pin_layer_vertical and $pin_layer_horizontal do not run across their edges"
}

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - 2.0 * $die_height) > 0.001} {
  fault [format "die is %.3f x %.3f um, not 2:1 with the long edges north and south" $die_width $die_height]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$synthesized eq "NULL"} {
  fault "the floorplan did not record the synthesized cell area"
} else {
  set starting [expr {([$synthesized getValue] + $sram_area) / $core_area}]
  puts [format "starting utilization %.2f %%" [expr {100.0 * $starting}]]
  if {abs($starting - 0.48) > 0.01} {
    fault [format "starting utilization is %.2f %%, not 48 %%" [expr {100.0 * $starting}]]
  }
}
# Scan, taps and repair add up to 10 points to the start.
set placed [expr {($cell_area + $sram_area) / $core_area}]
puts [format "placed utilization %.2f %%" [expr {100.0 * $placed}]]
if {$placed > 0.58} {
  fault [format "placed utilization is %.2f %%, above 58 %%" [expr {100.0 * $placed}]]
}

# SRAM row
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set place [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [$inst getOrient]]
  if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_way([01])\.u_macro$} $name -> bank way]} {
    dict set srams bank$bank way$way $place
  } elseif {$name eq "u_replay_queue.u_store.u_macro"} {
    dict set srams queues way0 $place
  } elseif {$name eq "u_fault_buffer.u_store.u_macro"} {
    dict set srams queues way1 $place
  } else {
    fault "SRAM $name has no place in the floorplan"
  }
}
set row_y ""
set previous_x -1.0
foreach pair {queues bank0 bank1 bank2 bank3} {
  if {![dict exists $srams $pair way0] || ![dict exists $srams $pair way1]} {
    fault "SRAM pair $pair is incomplete"
    continue
  }
  lassign [dict get $srams $pair way0] west_x0 west_y west_x1 west_orientation
  lassign [dict get $srams $pair way1] east_x0 east_y east_x1 east_orientation
  set label [expr {$pair eq "queues" ? "replay queue and fault buffer" : "gen_bank\[[string index $pair end]\]"}]
  if {$west_orientation ne "MY" || $east_orientation ne "R0"} {
    fault "$label orientation is $west_orientation and $east_orientation, not MY and R0"
  }
  if {$row_y eq ""} {
    set row_y $west_y
  }
  if {$west_y != $row_y || $east_y != $row_y} {
    fault "$label is out of the SRAM row"
  }
  if {$west_x0 <= $previous_x || $east_x0 <= $west_x0} {
    fault "$label is out of order from west to east"
  }
  set channel [expr {$east_x0 - $west_x1}]
  if {abs($channel - $bank_channel) > 0.5} {
    fault [format "$label channel is %.2f um, not %.1f um" $channel $bank_channel]
  }
  set previous_x $east_x0
}

# Keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box getDX]] - $keepout_size) < 0.01 && abs([microns [$box getDY]] - $keepout_size) < 0.01} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  fault "found [llength $keepouts] placement blockages of the keep-out's size, not one"
} else {
  set box [lindex $keepouts 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set centre_x [microns [expr {($x0 + $x1) / 2}]]
  if {abs($centre_x - $die_width / 2.0 - $keepout_offset_x) > 0.01} {
    fault [format "keep-out centre is %.3f um east of the die centre" [expr {$centre_x - $die_width / 2.0}]]
  }
  if {$row_y ne "" && [microns $y0] < $row_y + 84.0} {
    fault "keep-out reaches below the north band"
  }
  foreach layer {M1 M2 M3} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= $x0 && [$shape yMin] <= $y0 &&
          [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "keep-out has no routing blockage on $layer"
    }
  }
  set inside {}
  foreach inst [$block getInsts] {
    set shape [$inst getBBox]
    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fault "[llength $inside] cells lie in the keep-out: [lrange $inside 0 4]"
  }
  foreach row [$block getRows] {
    set shape [$row getBBox]
    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
      fault "row [$row getName] runs through the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {![llength [lsearch -all -inline -regexp $layers {^M[123]$}]]} continue
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          fault "[$net getName] has metal on [join $layers /] in the keep-out"
          break
        }
      }
    }
  }
}

# Pins
proc expected_side {name} {
  global engines_north engines_south
  if {[regexp {^eng(\d+)_} $name -> engine]} {
    if {$engine in $engines_north} {
      return north
    }
    if {$engine in $engines_south} {
      return south
    }
    return none
  }
  if {[regexp {^(mclk|mrst_n|ptw_.*|inv_.*)$} $name]} {
    return west
  }
  if {[regexp {^(hclk|hresetn|ahb_.*|tck|tms|tdi|trst_n|tdo|scan_.*)$} $name]} {
    return east
  }
  return none
}

set engine_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_signal_level} {
    fault "port $name is on [$layer getName]"
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set expected [expected_side $name]
  if {$side ne $expected} {
    fault "port $name is on the $side edge, not $expected"
  }
  set direction [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {$side ne "inside" && [$layer getDirection] ne $direction} {
    fault "port $name is on [$layer getName], which does not run across the $side edge"
  }
  if {[regexp {^eng(\d+)_} $name -> engine]} {
    dict lappend engine_x $engine [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach engines [list $engines_north $engines_south] {
  set last ""
  foreach engine $engines {
    if {![dict exists $engine_x $engine]} {
      fault "engine $engine has no pins"
      continue
    }
    set positions [lsort -integer [dict get $engine_x $engine]]
    if {$last ne "" && [lindex $positions 0] <= $last} {
      fault "engine $engine pins are not east of the previous engine's"
    }
    set last [lindex $positions end]
  }
}

# Routing layers
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_signal_level} {
  fault "signal routing reaches routing level $max_level, above M7"
}
set supply_on {M8 0 M9 0}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {!$supply} {
        fault "signal net [$net getName] has a shape on $layer"
        break
      }
      dict incr supply_on $layer
    }
  }
}
dict for {layer count} $supply_on {
  if {$count == 0} {
    fault "the grid has no straps on $layer"
  }
}

# Verdict
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  foreach message $faults {
    puts "  $message"
  }
  exit 1
}
puts "floorplan check: pass"
