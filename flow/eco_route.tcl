# ECO stage, second run: detailed routing of the nets that lost their wire,
# in a session of its own. The router's memory follows the block's area more
# than the nets it routes (41 GB at 30% of its first pass for 5,859 nets on
# r25's block, 38 GB for the whole block in the route stage), so this run
# needs the machine to itself. It writes 10_eco_routed.odb for the figures run.

source [file join [file dirname [info script]] eco_common.tcl]
open_eco_report a

read_db $flow_dir/10_eco_placed.odb
set block [ord::get_db_block]
set_eco_routing_layers
note_step read_placed

# Held wires
# Every net that kept its wire is held: its wire is set aside and its shapes
# stand as special wire, which the router keeps as it is, and only the nets
# without wire are routed, from the guides of eco.tcl. Until r25 every signal
# wire was destroyed here and the whole block was routed again (1 h 47 min on
# 12 threads on r25); the new routes then moved the replay queue's write
# stage paths by 60 to 95 ps, so that setup at SS went from +30.5 ps after
# the repair to -64.0 ps. With the wires kept as ordinary wire, the router's
# first pass ripped up and routed every net again, and on r23 and r24 drew
# 2.46 million markers a third of the way in.
set held [hold_kept_wires $block]
puts $report "nets held with their wire: [dict size $held]; nets to route: $unwired_count"
note_step hold_wires

# Rounds
# The router can stop with DRT-1231 (a pin without access point). The pin's
# net is then released from the hold and loses its wire, and both routers run
# again. A round that ends with markers releases every net that a marker
# names, holds the nets routed so far, and routes the released nets again,
# up to three rounds. On r25's block the first round stalled at 52 markers
# (from pass 6 on, mostly M2 end-of-line keep-outs against held wires), and
# ten passes are enough to reach such a stall.
proc release_net {block held_name net} {
  upvar $held_name held
  set name [$net getName]
  if {[dict exists $held $name]} {
    lassign [dict get $held $name] wire swire
    odb::dbSWire_destroy $swire
    odb::dbWire_destroy $wire
    $net clearSpecial
    dict unset held $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set router_stops {}
set rerouted 0
set released_by_markers 0
for {set round 1} {1} {incr round} {
  for {set attempt 0} {1} {incr attempt} {
    if {$round > 1 || $attempt > 0} {
      global_route -congestion_iterations 50
      note_step global_route
    }
    if {![catch {detailed_route -output_drc $reports/eco_violations.rpt -droute_end_iter 10 -verbose 1} message]} break
    lappend router_stops $message
    set pin ""
    regexp {(?:No access point for|Pin) (\S+)} $message -> pin
    set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
    if {$attempt == 3 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts $report "detailed routing stopped:\n  [join $router_stops "\n  "]"
      close $report
      error $message
    }
    release_net $block held [$iterm getNet]
    incr rerouted
  }
  set markers [exec cat $reports/eco_violations.rpt]
  set violations [regexp -all -line {^\s*violation type} $markers]
  note_step "detailed_route $round"
  puts $report "round $round: router markers $violations"
  if {$violations == 0 || $round == 3} break
  set names [dict create]
  foreach {- list} [regexp -all -inline -line {srcs:(.*)$} $markers] {
    foreach token $list {
      regsub {^net:} $token {} token
      set net [$block findNet $token]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names $token $net
      }
    }
  }
  if {![dict size $names]} {
    puts $report "no net named in the markers of round $round"
    break
  }
  dict for {name net} $names {
    release_net $block held $net
  }
  incr released_by_markers [dict size $names]
  puts $report "round $round: nets named in markers, released and routed again: [dict size $names]"
  set held [dict merge $held [hold_kept_wires $block]]
  puts $report "round $round: nets held for the next round: [dict size $held]"
}
release_held_wires $block $held
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts $report "nets released from the hold: [dict size $held]; nets of two or more pins without wire: [llength $unrouted]"
note_step release_wires
if {[llength $unrouted]} {
  close $report
  error "nets without wire after routing: [lrange $unrouted 0 9]"
}

check_antennas -report_file $reports/eco_antennas.rpt
global_connect
check_supply_pins $block

# Guides
# Once routed, no later run reads the guides. Kept, they made r24's final
# database 354 MB against 253 MB without them, and sign-off, which estimates
# a step's memory from the database's size, then ran its steps one after
# another (stopped unfinished after 1 h 48 min).
set cleared 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts $report "nets whose guides were cleared after routing: $cleared"

puts $report [format "nets unwired again after a router stop %d, after markers %d; router markers at the end %d" \
  $rerouted $released_by_markers $violations]
if {[llength $router_stops]} {
  puts $report "router stops, each followed by another run:\n  [join $router_stops "\n  "]"
}
close $report
if {$violations} {
  error "the router ended with $violations violations, see $reports/eco_violations.rpt"
}
write_db $flow_dir/10_eco_routed.odb
