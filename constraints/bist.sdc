# tonlesap_mmu, memory BIST at speed

source /opt/signoff/sdc.tcl

# mclk
create_clock -name mclk -period 1000 [get_ports mclk]
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# BIST runs with the chains off, so scan_en stays low.
set_case_analysis 0 [get_ports scan_en]
# The BIST select is set for the whole test. Its last synchronizer flop holds the
# true value and drives its complement on QN, so QN is held low.
set_case_analysis 0 [get_pins -regexp {.*u_bist_sync\.(second_stage|data_out)[^/]*/QN}]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] multicycle.sdc]

# Scan ports
# Outside shift the scan inputs only reach SI pins, whose checks scan_en turns
# off, so we keep the engine budget on them for the sake of a clean setup check.
# Chains 0 to 22 run on mclk and chain 23 on hclk (the stitching stage's
# order), so each chain's ports are timed against its own clock, with the AHB
# budget on the hclk one.
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend mclk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend mclk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mclk_edge -max 500 [concat [get_ports scan_en] $mclk_scan_in]
set_input_delay {*}$mclk_edge -min 0 [concat [get_ports scan_en] $mclk_scan_in]
set_output_delay {*}$mclk_edge -max 500 $mclk_scan_out
set_output_delay {*}$mclk_edge -min 0 $mclk_scan_out
set_input_delay {*}$hclk_edge -max 1000 [get_ports {scan_in[23]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$hclk_edge -max 1000 [get_ports {scan_out[23]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[23]}]
