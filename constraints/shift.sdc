# tonlesap_mmu, scan shift at 100 MHz

source /opt/signoff/sdc.tcl

# mclk
create_clock -name mclk -period 10000 [get_ports mclk]
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Mode
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# Scan ports
# Chains 0 to 22 shift on mclk and chain 23 on hclk (the stitching stage's
# order), so each chain's ports carry a budget against their own clock only.
# scan_en is held by case analysis and keeps the mclk budget.
set mclk_scan_in {}
set mclk_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend mclk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend mclk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$mclk_edge -max 2000 [concat [get_ports scan_en] $mclk_scan_in]
set_input_delay {*}$mclk_edge -min 0 [concat [get_ports scan_en] $mclk_scan_in]
set_output_delay {*}$mclk_edge -max 2000 $mclk_scan_out
set_output_delay {*}$mclk_edge -min 0 $mclk_scan_out
set_input_delay {*}$hclk_edge -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$hclk_edge -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[23]}]
