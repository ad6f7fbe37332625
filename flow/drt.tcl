# Detailed routing and filler cells

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports

read_db $flow_dir/8_grt.odb
set block [ord::get_db_block]

# Filler cells go in before routing, so that every gap in a row carries the
# n-well on to a tap cell and the router sees the final cell rows. The placer
# stops (DPL-0050) unless it has a filler for each threshold voltage that the
# rows hold, so all three flavours are offered. Decap is left out.
filler_placement [concat {*}[lmap vt $vt_flavours {
  list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
check_placement -verbose
global_connect
check_supply_pins $block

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
