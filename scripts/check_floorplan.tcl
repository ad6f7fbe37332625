# Layout targets held against any stage's database and the flow settings

source [file join [file dirname [info script]] .. flow settings.tcl]

# Bars of the check
set slvt_share_limit 0.35
# Routability bar for an ASAP7 block of this size with signals on M2 to M7
set final_utilization_limit 0.75
set logic_cell_limit 100000
set chain_limit 24

set check_chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
if {$check_chains ni {0 1}} {
  error "CHECK_CHAINS is '$check_chains', not 0 or 1"
}
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/flow/reports/layout_check.rpt"}]

set faults {}
proc fault {target message} {
  lappend ::faults "$target: $message"
}
proc first_names {names} {
  return "[llength $names]: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}
set figures {}
proc figure {name value} {
  lappend ::figures [format "%-38s %s" $name $value]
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
  fault settings "starting utilization is set to $utilization, not 0.48"
}
if {$aspect_ratio != 2.0} {
  fault settings "aspect ratio is set to $aspect_ratio, not 2"
}
if {$keepout_size != 20.0 || $keepout_offset_x != 35.0} {
  fault settings "keep-out is set to $keepout_size um at $keepout_offset_x um east of centre, not 20 um at 35 um"
}
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal_level} {
    fault settings "signal or clock routing is set to reach $layer"
  }
}
if {[[$tech findLayer $pin_layer_vertical] getDirection] ne "VERTICAL" ||
    [[$tech findLayer $pin_layer_horizontal] getDirection] ne "HORIZONTAL"} {
  fault settings "pin layers $pin_layer_vertical and $pin_layer_horizontal do not run across their edges"
}

# Cell classes
# Taps, fill and decap are physical only. The ASAP7 decaps are spacers, like
# the fillers.
set counts {all 0 macro 0 physical 0 logic 0 buffer 0 slvt 0}
set areas {macro 0.0 physical 0.0 fill 0.0 logic 0.0 slvt 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts all
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    set class physical
    if {[$master getType] eq "CORE_SPACER"} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
    }
  } else {
    set class logic
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      dict incr counts buffer
    }
    if {[string match *_ASAP7_75t_SL $master_name]} {
      dict incr counts slvt
      dict set areas slvt [expr {[dict get $areas slvt] + $area}]
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

# Instance count
set logic_cells [dict get $counts logic]
figure "instances" [dict get $counts all]
figure "standard cells" [expr {[dict get $counts logic] + [dict get $counts physical]}]
figure "  logic cells (no taps, fill, decap)" $logic_cells
figure "  buffers and inverters" [dict get $counts buffer]
figure "macros" [dict get $counts macro]
if {$logic_cells > $logic_cell_limit} {
  fault instances "$logic_cells logic cells (standard cells without taps, fill and decap), above $logic_cell_limit"
}

# SLVT share
if {$logic_cells == 0} {
  fault "SLVT share" "the design has no logic cells"
} else {
  set slvt_share [expr {[dict get $counts slvt] / double($logic_cells)}]
  set slvt_area_share [expr {[dict get $areas slvt] / [dict get $areas logic]}]
  figure "SLVT share of logic cells" [format "%.2f %% by count (%d cells), %.2f %% by area" \
    [expr {100.0 * $slvt_share}] [dict get $counts slvt] [expr {100.0 * $slvt_area_share}]]
  if {$slvt_share > $slvt_share_limit} {
    fault "SLVT share" [format "%.2f %% of the logic cells are SLVT, above %.0f %%" \
      [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_share_limit}]]
  }
}

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
figure "die" [format "%.3f x %.3f um" $die_width $die_height]
if {abs($die_width - 2.0 * $die_height) > 0.001} {
  fault die [format "die is %.3f x %.3f um, not 2:1 with the long edges north and south" $die_width $die_height]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set sram_area [dict get $areas macro]
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$synthesized eq "NULL"} {
  fault utilization "the floorplan did not record the synthesized cell area"
} else {
  set starting [expr {([$synthesized getValue] + $sram_area) / $core_area}]
  figure "starting utilization" [format "%.2f %%" [expr {100.0 * $starting}]]
  if {abs($starting - 0.48) > 0.01} {
    fault utilization [format "starting utilization is %.2f %%, not 48 %%" [expr {100.0 * $starting}]]
  }
}

# Fill and decap only take the space that is left, so the bars leave them out.
set all_cells [expr {([dict get $areas logic] + [dict get $areas physical] + $sram_area) / $core_area}]
set without_fill [expr {([dict get $areas logic] + [dict get $areas physical] - [dict get $areas fill] + $sram_area) / $core_area}]
set logic_only [expr {([dict get $areas logic] + $sram_area) / $core_area}]
figure "utilization, all cells" [format "%.2f %%" [expr {100.0 * $all_cells}]]
figure "  without fill and decap" [format "%.2f %% (bar %.0f %%)" [expr {100.0 * $without_fill}] [expr {100.0 * $final_utilization_limit}]]
figure "  without taps, fill and decap" [format "%.2f %%" [expr {100.0 * $logic_only}]]
if {$without_fill > $final_utilization_limit} {
  fault utilization [format "utilization without fill and decap is %.2f %%, above %.0f %%" \
    [expr {100.0 * $without_fill}] [expr {100.0 * $final_utilization_limit}]]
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
    fault "SRAM row" "SRAM $name has no place in the floorplan"
  }
}
set row_y ""
set previous_x -1.0
foreach pair {queues bank0 bank1 bank2 bank3} {
  if {![dict exists $srams $pair way0] || ![dict exists $srams $pair way1]} {
    fault "SRAM row" "SRAM pair $pair is incomplete"
    continue
  }
  lassign [dict get $srams $pair way0] west_x0 west_y west_x1 west_orientation
  lassign [dict get $srams $pair way1] east_x0 east_y east_x1 east_orientation
  set label [expr {$pair eq "queues" ? "replay queue and fault buffer" : "gen_bank\[[string index $pair end]\]"}]
  if {$west_orientation ne "MY" || $east_orientation ne "R0"} {
    fault "SRAM row" "$label orientation is $west_orientation and $east_orientation, not MY and R0"
  }
  if {$row_y eq ""} {
    set row_y $west_y
  }
  if {$west_y != $row_y || $east_y != $row_y} {
    fault "SRAM row" "$label is out of the SRAM row"
  }
  if {$west_x0 <= $previous_x || $east_x0 <= $west_x0} {
    fault "SRAM row" "$label is out of order from west to east"
  }
  set channel [expr {$east_x0 - $west_x1}]
  if {abs($channel - $bank_channel) > 0.5} {
    fault "SRAM row" [format "$label channel is %.2f um, not %.1f um" $channel $bank_channel]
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
set keepout ""
proc in_keepout {x0 y0 x1 y1} {
  lassign $::keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  return [expr {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0}]
}
proc box_in_keepout {box} {
  return [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lower_metal {M1 M2 M3}

if {[llength $keepouts] != 1} {
  fault keep-out "found [llength $keepouts] placement blockages of the keep-out's size, not one"
} else {
  set box [lindex $keepouts 0]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $keepout x0 y0 x1 y1
  figure "keep-out" [format "%.3f %.3f %.3f %.3f um" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  set centre_x [microns [expr {($x0 + $x1) / 2}]]
  if {abs($centre_x - $die_width / 2.0 - $keepout_offset_x) > 0.01} {
    fault keep-out [format "keep-out centre is %.3f um east of the die centre" [expr {$centre_x - $die_width / 2.0}]]
  }
  if {$row_y ne "" && [microns $y0] < $row_y + 84.0} {
    fault keep-out "keep-out reaches below the north band"
  }
  foreach layer $lower_metal {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= $x0 && [$shape yMin] <= $y0 &&
          [$shape xMax] >= $x1 && [$shape yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fault keep-out "keep-out has no routing blockage on $layer"
    }
  }

  set inside {}
  foreach inst [$block getInsts] {
    if {[box_in_keepout [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fault keep-out "cells in the keep-out [first_names $inside]"
  }
  foreach row [$block getRows] {
    if {[box_in_keepout [$row getBBox]]} {
      fault keep-out "row [$row getName] runs through the keep-out"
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
        if {[lindex $layers 0] ni $lower_metal} continue
        if {[box_in_keepout $shape]} {
          fault keep-out "special wire of [$net getName] has metal on [join $layers /] in the keep-out"
          break
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] in $lower_metal && [box_in_keepout $shape]} {
          fault keep-out "pin [$bterm getName] is on [[$shape getTechLayer] getName] in the keep-out"
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set shape [$fill getRect]
    if {[[$fill getTechLayer] getName] in $lower_metal &&
        [in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      fault keep-out "metal fill on [[$fill getTechLayer] getName] lies in the keep-out"
      break
    }
  }
}

# Routed wires
# Every shape of a net's wire, as a layer and a box. A via gives its box on
# both of its metal layers. Segments are widened by half the layer's width,
# which leaves out wider non-default rules and extensions by a few nanometres.
set opcodes [dict create \
  $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION junction \
  $odb::dbWireDecoder_SHORT path $odb::dbWireDecoder_VWIRE path \
  $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point \
  $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA via \
  $odb::dbWireDecoder_RECT rect $odb::dbWireDecoder_ITERM other \
  $odb::dbWireDecoder_BTERM other $odb::dbWireDecoder_RULE other \
  $odb::dbWireDecoder_END_DECODE end]
set decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  global decoder opcodes
  $decoder begin $wire
  set shapes {}
  set points {}
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {![dict exists $opcodes $opcode]} {
      error "wire of [[$wire getNet] getName] has the unknown opcode $opcode"
    }
    switch [dict get $opcodes $opcode] {
      path {
        set layer [$decoder getLayer]
        set last ""
      }
      junction {
        set layer [$decoder getLayer]
        if {![dict exists $points [$decoder getJunctionValue]]} {
          error "wire of [[$wire getNet] getName] branches from an unknown junction"
        }
        set last [dict get $points [$decoder getJunctionValue]]
      }
      point {
        lassign [$decoder getPoint] x y
        set half [expr {[$layer getWidth] / 2}]
        if {$last eq ""} {
          set last [list $x $y]
        }
        lassign $last last_x last_y
        lappend shapes [list [$layer getName] \
          [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
          [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]]
        set last [list $x $y]
        dict set points [$decoder getJunctionId] $last
      }
      via {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        set box [$via getBBox]
        foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        dict set points [$decoder getJunctionId] $last
      }
      rect {
        # getRect has no Tcl form, so the four offsets are read from the wire's
        # data after the opcode, where the encoder writes them.
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
        lassign $last x y
        lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      end {
        return $shapes
      }
    }
  }
}

set routed_nets 0
set wire_shapes 0
set keepout_nets {}
set high_nets {}
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal_level} {
    lappend high_layers [$layer getName]
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set in_keepout {}
  set high {}
  foreach shape [wire_shapes $wire] {
    incr wire_shapes
    lassign $shape layer sx0 sy0 sx1 sy1
    if {$keepout ne "" && $layer in $lower_metal && [in_keepout $sx0 $sy0 $sx1 $sy1]} {
      lappend in_keepout $layer
    }
    if {!$supply && $layer in $high_layers} {
      lappend high $layer
    }
  }
  if {[llength $in_keepout]} {
    lappend keepout_nets "[$net getName] on [join [lsort -unique $in_keepout] /]"
  }
  if {[llength $high]} {
    lappend high_nets "[$net getName] on [join [lsort -unique $high] /]"
  }
}
if {[llength $keepout_nets]} {
  fault keep-out "wires with metal below M4 in the keep-out [first_names $keepout_nets]"
}
if {[llength $high_nets]} {
  fault "routing layers" "signal wires above M7 [first_names $high_nets]"
}
figure "routed nets" "$routed_nets with $wire_shapes shapes"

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
    fault pins "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_signal_level} {
    fault pins "port $name is on [$layer getName]"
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
    fault pins "port $name is on the $side edge, not $expected"
  }
  set direction [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {$side ne "inside" && [$layer getDirection] ne $direction} {
    fault pins "port $name is on [$layer getName], which does not run across the $side edge"
  }
  if {[regexp {^eng(\d+)_} $name -> engine]} {
    dict lappend engine_x $engine [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach engines [list $engines_north $engines_south] {
  set last ""
  foreach engine $engines {
    if {![dict exists $engine_x $engine]} {
      fault pins "engine $engine has no pins"
      continue
    }
    set positions [lsort -integer [dict get $engine_x $engine]]
    if {$last ne "" && [lindex $positions 0] <= $last} {
      fault pins "engine $engine pins are not east of the previous engine's"
    }
    set last [lindex $positions end]
  }
}

# Routing layers
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_signal_level} {
  fault "routing layers" "signal routing reaches routing level $max_level, above M7"
}
set supply_on {M8 0 M9 0}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $high_layers} continue
      if {!$supply} {
        fault "routing layers" "special wire of signal net [$net getName] has a shape on $layer"
        break
      }
      if {[dict exists $supply_on $layer]} {
        dict incr supply_on $layer
      }
    }
  }
}
dict for {layer count} $supply_on {
  if {$count == 0} {
    fault "routing layers" "the grid has no straps on $layer"
  }
}

# Scan chains
source [file join [file dirname [info script]] net_source.tcl]
set buffer_passes {{^(BUF|INV|HB)} A}
set clock_passes {{^ICG} CLK {^(BUF|INV|HB)} A}

if {!$check_chains} {
  figure "scan chains" "not checked (CHECK_CHAINS=0)"
} else {
  set roots {}
  set sources {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set root [source_of [[$inst findITerm CLK] getNet] $clock_passes]
    dict set roots $name [expr {[lindex $root 0] eq "port" ? [lindex $root 1] : "none"}]
    dict set sources $name [source_of [[$inst findITerm SI] getNet] $buffer_passes]
  }

  set self_tied {}
  set next {}
  set heads {}
  set forks {}
  dict for {name source} $sources {
    lassign $source kind from pin
    if {$kind eq "pin" && $from eq $name} {
      lappend self_tied $name
    } elseif {$kind eq "pin" && [dict exists $sources $from] && $pin eq "QN"} {
      if {[dict exists $next $from]} {
        lappend forks $from
      }
      dict set next $from $name
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> chain]} {
      if {[dict exists $heads $chain]} {
        lappend forks $from
      }
      dict set heads $chain $name
    }
  }
  set tails {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    lassign [source_of [$bterm getNet] $buffer_passes] kind from pin
    # A scan output may be held low outside shift by an AND gate with scan_en
    if {$kind eq "pin" && $pin eq "Y"} {
      set gate [$block findInst $from]
      if {[string match AND2* [[$gate getMaster] getName]] &&
          [source_of [[$gate findITerm B] getNet] $buffer_passes] eq {port scan_en}} {
        lassign [source_of [[$gate findITerm A] getNet] $buffer_passes] kind from pin
      }
    }
    if {$kind eq "pin" && [dict exists $sources $from] && $pin eq "QN"} {
      dict set tails $from $chain
    }
  }

  if {![dict size $sources]} {
    fault "scan chains" "the design has no scan flops"
  } elseif {[llength $self_tied] == [dict size $sources]} {
    fault "scan chains" "chains are not stitched: every one of the [dict size $sources] scan flops takes SI from its own QN"
  } else {
    if {[llength $forks]} {
      fault "scan chains" "scan data forks to more than one SI after [first_names $forks]"
    }
    set on_chain {}
    set lengths {}
    set chain_roots {}
    foreach chain [lsort -integer [dict keys $heads]] {
      set members {}
      set flop [dict get $heads $chain]
      while {1} {
        if {[dict exists $on_chain $flop]} {
          fault "scan chains" "scan chain $chain runs into $flop a second time"
          break
        }
        dict set on_chain $flop $chain
        lappend members $flop
        if {![dict exists $next $flop]} break
        set flop [dict get $next $flop]
      }
      lappend lengths [llength $members]
      set last [lindex $members end]
      if {![dict exists $tails $last]} {
        fault "scan chains" "scan chain $chain is broken after $last, [llength $members] flops from scan_in\[$chain\]"
      } elseif {[dict get $tails $last] != $chain} {
        fault "scan chains" "scan chain $chain ends on scan_out\[[dict get $tails $last]\], not scan_out\[$chain\]"
      }
      set clocks {}
      foreach member $members {
        dict lappend clocks [dict get $roots $member] $member
      }
      if {[dict size $clocks] > 1} {
        set mix {}
        dict for {clock flops} $clocks {
          lappend mix "[llength $flops] on $clock (first [lindex $flops 0])"
        }
        fault "scan chains" "scan chain $chain mixes clocks: [join $mix {, }]"
      }
      dict lappend chain_roots [lindex [dict keys $clocks] 0] $chain
      foreach member [lrange $members 0 end-1] {
        if {[dict exists $tails $member]} {
          fault "scan chains" "scan_out\[[dict get $tails $member]\] is taken from $member inside scan chain $chain"
        }
      }
      if {[string match *first_stage* $last]} {
        fault "scan chains" "scan chain $chain ends on the synchronizer first stage $last"
      }
      set tap_flops [lsearch -all -inline -glob $members *u_tap.*]
      if {[llength $tap_flops]} {
        fault "scan chains" "scan chain $chain holds TAP flops [first_names $tap_flops]"
      }
    }

    set chain_count [dict size $heads]
    if {$chain_count > $chain_limit} {
      fault "scan chains" "$chain_count chains, more than $chain_limit"
    }
    set off_chain {}
    dict for {name root} $roots {
      if {$root in {mclk hclk} && ![dict exists $on_chain $name]} {
        lappend off_chain $name
      }
    }
    if {[llength $off_chain]} {
      fault "scan chains" "mclk or hclk scan flops on no chain [first_names $off_chain]"
    }
    set by_clock [lmap {clock chains} $chain_roots {format "%d %s" [llength $chains] $clock}]
    if {$chain_count} {
      figure "scan chains" [format "%d (%s), %d to %d flops" $chain_count [join $by_clock {, }] \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
    } else {
      figure "scan chains" "none from the scan_in ports"
    }
    figure "scan flops" "[dict size $sources], [dict size $on_chain] on chains"
  }
}

# Report
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "Layout check of $::env(CHECK_ODB)"
puts $report ""
puts $report [join $figures "\n"]
puts $report ""
puts $report "faults: [llength $faults]"
foreach message $faults {
  puts $report "  $message"
}
close $report
puts [join $figures "\n"]

# Verdict
# A target that misses on purpose stands in signoff/pending under the key
# layout_TARGET (lower case, words joined by underscores). Its faults are
# printed as listed misses, and a listed target that no longer misses fails.
set listed {}
set pending_path [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_path]} {
  set pending_file [open $pending_path]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(layout_[a-z_]+)\s} $line -> key]} {
      dict set listed $key 0
    }
  }
  close $pending_file
}
set unlisted {}
foreach message $faults {
  set target [lindex [split $message :] 0]
  set key "layout_[string trim [regsub -all {[^a-z0-9]+} [string tolower $target] _] _]"
  if {[dict exists $listed $key]} {
    dict incr listed $key
    puts "listed miss ($key): $message"
  } else {
    lappend unlisted $message
  }
}
dict for {key count} $listed {
  if {$count == 0} {
    lappend unlisted "pending: $key is listed in signoff/pending but does not miss here"
  }
}
if {[llength $unlisted]} {
  puts "layout check: [llength $unlisted] faults"
  foreach message $unlisted {
    puts "  $message"
  }
  error "layout check failed with [llength $unlisted] faults, see $report_path"
}
puts "layout check: pass, with [llength $faults] listed misses"
