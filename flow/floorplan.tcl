# Floorplan: die, SRAM row, keep-out, taps and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set flow_dir $::env(FLOW_DIR)

# Netlist
read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $sram_lef
read_verilog $flow_dir/synth/1_synth.v
link_design tonlesap_mmu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr sram_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$sram_count != 10} {
  error "expected 10 instances of $sram_master, found $sram_count"
}

# Die and core
# The die is exactly 2:1 and the core is inset by the margin, so we solve
# (2H - 2m)(H - 2m) = A for the die height H and round it up to 1.08 um,
# which keeps the core on whole rows and the macro row on M4 tracks.
# The height stops at the last step whose 2:1 die is within the
# specification's die area goal (69,100 um2, the die that 48% starting
# utilization gives): rounding up can pass it by one step, and the starting
# utilization is then a little over 48%.
set die_area_goal 69100.0
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set height [expr {(6.0 * $core_margin + sqrt(4.0 * $core_margin * $core_margin + 8.0 * $core_target)) / 4.0}]
set height [expr {ceil($height / 1.08 - 1e-9) * 1.08}]
set height_goal [expr {floor(sqrt($die_area_goal / $aspect_ratio) / 1.08 + 1e-9) * 1.08}]
if {$height > $height_goal} {
  set height $height_goal
}
set width [expr {$aspect_ratio * $height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# SRAM row
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set back_gap [expr {2.0 * $sram_halo}]
set row_width [expr {10 * $sram_width + 5 * $bank_channel + 4 * $back_gap}]
if {$row_width > $core_width} {
  error [format "the SRAM row needs %.2f um and the core is %.2f um wide" $row_width $core_width]
}
# The row's left edge lies 1.35 um past a multiple of 2.16 um from the core's
# edge. The die's width moves in steps of 2.16 um, so a centred row moves in
# steps of 1.08 um against the M5 straps; at the other phase (the 371.52 um
# die, row at 47.79 um), the VSS rails in a bank channel ended 5.43 um from
# their last via to the straps, over the grid stage's 5.4 um reach.
set row_x [snap_down [expr {$core_x0 + ($core_width - $row_width) / 2.0}] 2.16 [expr {$core_x0 + 1.35}]]
# Multiples of 2.16 um lie on both the row grid and the M4 track grid, so every
# SRAM pin lands on a track.
set row_y [snap_down [expr {($core_y0 + $core_y1 - $sram_height) / 2.0}] 2.16 0.0]

set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_way([01])\.u_macro$} $name -> bank way]} {
    dict set pairs [expr {$bank + 1}] $way [$inst getName]
  } elseif {[regexp {^u_replay_queue\.u_store\.u_macro$} $name]} {
    dict set pairs 0 0 [$inst getName]
  } elseif {[regexp {^u_fault_buffer\.u_store\.u_macro$} $name]} {
    dict set pairs 0 1 [$inst getName]
  } else {
    error "SRAM instance $name is not in the floorplan"
  }
}
if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3 4}} {
  error "SRAM pairs found: [dict keys $pairs]"
}

# The first of each pair is mirrored so that both pin edges face the channel.
set x $row_x
for {set pair 0} {$pair < 5} {incr pair} {
  foreach way {0 1} orientation {MY R0} {
    if {![dict exists $pairs $pair $way]} {
      error "SRAM pair $pair has no member $way"
    }
    place_macro -macro_name [dict get $pairs $pair $way] -location [list $x $row_y] \
      -orientation $orientation -exact
    set x [expr {$x + $sram_width + ($way == 0 ? $bank_channel : $back_gap)}]
  }
}

# An instance halo holds the four margins, not a box.
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [sram_instances $block] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
check_macro_placement $block

# Keep-out
set die_centre_x [expr {$width / 2.0}]
set band_y0 [expr {$row_y + $sram_height + $sram_halo}]
set keepout [list \
  [expr {$die_centre_x + $keepout_offset_x - $keepout_size / 2.0}] \
  [expr {($band_y0 + $core_y1 - $keepout_size) / 2.0}] \
  [expr {$die_centre_x + $keepout_offset_x + $keepout_size / 2.0}] \
  [expr {($band_y0 + $core_y1 + $keepout_size) / 2.0}]]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# Rows are cut under the keep-out, so that neither cells nor M1 and M2 rails
# are placed there.
lassign $keepout_dbu keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 ||
      [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set row_x0 [$box xMin]
  set row_y0 [$box yMin]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x0 - $row_x0) / $site_width}]
  set east_x0 [expr {$row_x0 + int(ceil(double($keepout_x1 - $row_x0) / $site_width)) * $site_width}]
  set east_sites [expr {($row_x1 - $east_x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orientation HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x0 $row_y0 $orientation HORIZONTAL $east_sites $site_width
  }
}

# Taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# Pins
# Each engine gets an equal slice of its edge, in order from west to east, so
# its port logic is placed under its own pins.
foreach {side engines} [list north $engines_north south $engines_south] {
  set slice [expr {$core_width / [llength $engines]}]
  set index 0
  foreach engine $engines {
    set start [expr {$core_x0 + $index * $slice}]
    place_edge_pins [engine_ports $block $engine] $side $start [expr {$start + $slice}] $width $height
    incr index
  }
}

# West and east edges, from south to north
set west [ordered_ports $block {
  ^ptw_req_ ^inv_ ^mclk$ ^mrst_n$ ^ptw_fill_
}]
set east [ordered_ports $block {
  {^ahb_h(sel|trans|write|size|burst|prot|addr|wdata|ready)(\[|$)}
  ^hclk$ ^hresetn$
  {^ahb_(hreadyout|hresp|hrdata|irq)(\[|$)}
  ^tck$ ^tms$ ^tdi$ ^trst_n$ ^tdo$
  ^scan_en$ ^scan_in ^scan_out
}]
place_edge_pins $west west $core_y0 $core_y1 $width $height
place_edge_pins $east east $core_y0 $core_y1 $width $height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: [lrange $unplaced 0 19]"
}

# Routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The check after placement needs the start of the utilization, which scan
# and repair have changed by then.
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Report
set floorplan_report [open $flow_dir/reports/floorplan.rpt w]
puts $floorplan_report [format "die           %.3f x %.3f um" $width $height]
puts $floorplan_report [format "core          %.3f x %.3f um at (%.3f, %.3f)" $core_width $core_height $core_x0 $core_y0]
puts $floorplan_report [format "cell area     %.1f um2" $cell_area]
puts $floorplan_report [format "SRAM area     %.1f um2 (%d macros)" $sram_area $sram_count]
puts $floorplan_report [format "utilization   %.2f %%" [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts $floorplan_report [format "SRAM row      x %.3f to %.3f, y %.3f to %.3f" $row_x [expr {$row_x + $row_width}] $row_y [expr {$row_y + $sram_height}]]
puts $floorplan_report [format "keep-out      %.3f %.3f %.3f %.3f" {*}$keepout]
close $floorplan_report

write_db $flow_dir/2_floorplan.odb
