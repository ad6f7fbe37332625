# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/8_grt.odb

# The rows are routed with their gaps open, and the final stage fills them.
# Filled first, this database held a million more instances for the router.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router's first pass only
# This route gives the ECO stage its wires to extract. The ECO stage's
# routing run destroys every signal wire and routes the whole block again
# from its own guides (eco_route.tcl), so the passes that would clear this
# route's violations are never used: on run r27, passes 3 to 8 took 43 of
# its 112 minutes, and on r28 the second pass took 36 of 73 (31 for the
# first, 74k markers left after it and 15k after the second). The first pass
# routes every net, with the router's markers left open. The router counts
# its passes from 0, so an end of 0 runs one.
detailed_route -droute_end_iter 0 -output_drc $reports/drt_violations.rpt -verbose 1

write_db $flow_dir/9_route.odb

# Picture
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Instances/Names} visible false" \
  "save_image -width 1000 $reports/route.png"] "; "] false
