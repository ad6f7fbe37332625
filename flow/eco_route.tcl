# ECO stage, second run: detailed routing of the whole block from the guides
# of every net, in a session of its own. The router holds the whole routed
# block however few nets change (on r18, 26 GB a tenth into its first pass,
# 46.7 GB at its peak, as in the route stage), so this run needs the machine
# to itself. It writes 10_eco_routed.odb for the figures run.

source [file join [file dirname [info script]] eco_common.tcl]
open_eco_report a

read_db $flow_dir/10_eco_placed.odb
set block [ord::get_db_block]
set_eco_routing_layers
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
note_step read_placed

# Every signal net loses its wire, and the router routes the block again from
# the guides. With the routed wires kept, its first pass drew 2.45 million
# markers a third of the way in on r23 (guides on the unwired nets only) and
# 2.47 million on r24 (guides on every net), in 60 GB of memory and swap, and
# both runs were stopped; the cause was not found. The tool notes report an
# ECO routed clean with every wire destroyed and the guides kept. This costs
# a whole detailed route (about 90 minutes on 12 threads, as the route stage).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report "signal nets whose wire was destroyed before routing: $destroyed"
note_step destroy_wires

# The router can stop with DRT-1231 (a pin without access point). The pin's
# net then loses its wire, if it has one, and both routers run again.
set router_stops {}
set rerouted 0
for {set attempt 0} {1} {incr attempt} {
  if {$attempt > 0} {
    global_route -congestion_iterations 50
    note_step global_route
  }
  if {![catch {detailed_route -output_drc $reports/eco_violations.rpt -verbose 1} message]} break
  lappend router_stops $message
  set pin ""
  regexp {(?:No access point for|Pin) (\S+)} $message -> pin
  set iterm [expr {$pin eq "" ? "NULL" : [$block findITerm $pin]}]
  if {$attempt == 3 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts $report "detailed routing stopped:\n  [join $router_stops "\n  "]"
    close $report
    error $message
  }
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_violations.rpt]]
note_step detailed_route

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

puts $report [format "nets unwired again after a router stop %d, router violations %d" \
  $rerouted $violations]
if {[llength $router_stops]} {
  puts $report "router stops, each followed by another run:\n  [join $router_stops "\n  "]"
}
close $report
if {$violations} {
  error "the router ended with $violations violations, see $reports/eco_violations.rpt"
}
write_db $flow_dir/10_eco_routed.odb
