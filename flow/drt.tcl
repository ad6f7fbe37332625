# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/8_grt.odb

# The rows are routed with their gaps open, and the final stage fills them.
# Filled first, this database held a million more instances for the router.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/drt_violations.rpt -verbose 1

check_antennas -report_file $reports/drt_antennas.rpt

write_db $flow_dir/9_route.odb

# Picture
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Misc/Instances/Names} visible false" \
  "save_image -width 1000 $reports/route.png"] "; "] false
