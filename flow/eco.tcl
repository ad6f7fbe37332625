# ECO stage, first run: clock pins far from their drivers moved, far early
# group registers given a copy of their buffer, electrical, setup and hold
# repair on the detailed routes, clock buffers moved off rail ends,
# legalization of the changed cells, and global routes for the nets that lost
# their wire. It writes 10_eco_placed.odb for the routing run. The port
# groups' offsets from the clock's mean are reported, not changed: the step
# that fed far groups afresh is retired (flow/retired).

source [file join [file dirname [info script]] eco_common.tcl]
open_eco_report w

read_for_timing $flow_dir/9_route.odb
set block [ord::get_db_block]
note_step read

# Cells and nets as routed
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Clock pins far from their drivers
# They move before the extraction, and every net changed loses its wire, so
# that it is timed without wire rather than with one that misses a pin, and
# the router routes it again; the figures before repair include the move. The
# wire buffers' nets are not read here: such a net feeds whole leaf buffers,
# which the repair would then time without wire. The tree stage moves their
# far pins.
lassign [rehang_far_clock_sinks $block 40 30 BUFx4_ASAP7_75t_SL 0] clock_moves clock_nets
foreach net $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "clock pins more than 40 um from their driver: [llength $clock_moves] changes"
foreach move $clock_moves {
  puts $report "  $move"
}
note_step clock_pins

set early_copies [split_far_early_sinks $block 40]
puts $report "early group registers more than 40 um from their buffer: [llength $early_copies] buffer copies"
foreach line $early_copies {
  puts $report "  $line"
}
note_step early_groups

define_process_corner -ext_model_index 0 X
puts $report [join [read_extracted_parasitics] "\n"]
note_step extraction

# The nets changed above have lost their wire and are timed without it. A
# trial that estimated them from placement, one net at a time, before the
# first timing update read -57.5 ps of setup before the repair and -70.9 ps of
# hold at FF (929 endpoints), against -32.9 and -29.0 ps without; the likely
# cause, not confirmed, is that the estimate then stood for every net.
puts $report [join [port_group_offsets mclk] "\n"]

report_figures "After the clock pin moves, before repair"
report_paths $reports/eco_before.rpt

# Repair
# The nets that a repair touches are estimated from placement, and every other
# net keeps its extracted parasitics. Estimated from global routes, the repair
# stops with RSZ-0074 (a route that misses a pin), and an incremental global
# route stops with GRT-0703 halfway through setup repair, even when started on
# a fresh global route. The guides are therefore made after the repair.
# The mode nets are held and freed as in global routing.
est::set_parasitics_src placement

set bist_select [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]
unset_case_analysis $bist_select
unset_case_analysis [get_ports scan_en]
# Margins
# The routing run routes the whole block again, so every net's parasitics
# change after the repair. On r24, with margins of 10 (percent for slew and
# capacitance, ps for slack), the routed block came out at -17.7 ps of setup
# at SS, -14.2 ps of hold at FF, and 23 pins over their slew limit, 22 of
# them on one net: a BUFx16f from repair_design driving 97 loads (net39836).
# The slew, capacitance and setup margins are therefore larger (hold: see
# below), and the repair limits fanout. With a slew margin of 25% and at most
# 64 loads a net, r28's routed block still had 39 pins over the 320 ps limit
# at SS, up to 360 ps: 7 loads of a BUFx3 (net27772), 35 of a BUFx10
# (net29555) and 64 of a fanout buffer (net40239) among them. Hence a slew
# margin of 35%. A limit of 32 loads a net, tried with it on r29 and r30, made
# the repair split 1,481 nets with 3,618 buffers, against 88 nets and 1,125
# buffers at 64; those fanout buffers (BUFx2 with up to 32 loads) sat on the
# worst setup paths, the repair left -6.8 ps of setup at SS where it left
# +17.1 ps at 64 (run r32's repair), and r30's routed block read -98.8 ps
# (the crossbar's north lookup registers). Hence at most 64 loads a net. The fanout limit is the
# flow's, for this repair only; the constraints and sign-off set none.
set_max_fanout 64 [current_design]
repair_design -slew_margin 35 -cap_margin 25 -verbose
set_case_analysis 0 [get_ports scan_en]
note_step repair_design

# Setup margin: on r25, the paths that this repair took to +30.5 ps with the
# changed nets estimated from placement came out of the routing run 60 to
# 95 ps worse (the replay queue's write stage, -64.0 ps at SS), so the margin
# is 60 ps. Hold buffers keep 30 ps of it (below).
repair_timing -setup -setup_margin 60 -repair_tns 100 -max_passes 100 -skip_last_gasp -verbose
note_step setup_repair

# Hold endpoints are not buffered one by one after this, as global routing
# once did: on r22 the timer stopped on an internal assertion in get_property
# on a timing path right after a repair.
# Hold repair keeps the setup margin on the paths it buffers. With 20 ps of
# hold margin and no setup margin, a trial on r24's routed block added 7,379
# hold buffers (3.7% of area), left the worst 13 hold endpoints at FF where
# they were (-19.3 ps, scan inputs), and took setup at SS from +30.5 to
# +3.8 ps before routing; hence 10 ps of hold margin, as on r24. On r32 the
# routing run took the worst hold at FF from +5.0 to -25.1 ps, among them the
# scan input of u_shootdown_seq.sequence_number[6] at -20.1 ps, a path between
# two registers; the margins are 5 ps higher since, 15 ps here and 10 ps for
# the endpoint buffers below.
repair_timing -hold -hold_margin 15 -setup_margin 30 -max_passes 100 -verbose
note_step hold_repair

set mended [mend_hold_endpoints BUFx2_ASAP7_75t_R 4 10 $reports/eco_hold_left.rpt]
puts $report "hold endpoints under 10 ps after the repair, each given a buffer of its own: [llength $mended] buffers"
foreach line $mended {
  puts $report "  $line"
}
note_step hold_endpoints

set_case_analysis 1 $bist_select
report_figures "After repair, before routing (changed nets estimated from placement)"

# Clock buffers at rail ends
# They move after the repair, which then times every clock net on its
# extracted wire; moving a buffer a few um changes its delay by little.
lassign [move_rail_end_clock_buffers $block] rail_moved rail_lines examined
puts $report "clock buffers beyond a rail's end via: [llength $rail_moved] of $examined moved"
foreach line $rail_lines {
  puts $report "  $line"
}

# Legalization
# Only new and resized cells may move, so every other placed cell is locked
# for the placer and freed again after it.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name]} {
    incr added
  } elseif {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$inst in $rail_moved} {
    continue
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Every rail end is blocked while the placer runs, on the rows at both sides
# of its rail, so that neither a moved clock buffer nor a new cell lands
# there. On r28's route stage database, 43 of 132 moved buffers went back to a
# rail end without blockages, and 16 with blockages on the moved buffers' own
# rows alone.
set blockages [lmap box [rail_end_stretches $block] {odb::dbBlockage_create $block {*}$box}]
puts $report "rail-end blockages while legalizing: [llength $blockages]"
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set rail_end_left [rail_end_clock_buffers $block]
puts $report "clock buffers beyond a rail's end via after legalization: [llength $rail_end_left]"
foreach name $rail_end_left {
  puts $report "  $name"
}
note_step placement

# Wires to route again
# A net loses its wire when its pins changed or when it reaches a new or
# resized cell. Only those nets have no wire for the router.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set changed [expr {[dict get $routed_masters [$inst getName]] ne [[$inst getMaster] getName]}]
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}

# Global routes
# The global router writes guides for every net, and every net keeps them,
# since the routing run destroys every signal wire and routes the whole block
# from these guides (see eco_route.tcl), which clears them once it has routed.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -congestion_iterations 50
note_step global_route

puts $report [format "\ncells added %d, resized %d\nnets without wire after repair %d\n" \
  $added $resized $rerouted]
close $report
write_db $flow_dir/10_eco_placed.odb
