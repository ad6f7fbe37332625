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
# Chains run on mclk or on hclk, never on both, so each scan port carries a
# budget against either shift clock.
set_input_delay {*}$mclk_edge -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$mclk_edge -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$hclk_edge -max 2000 -add_delay [get_ports scan_in*]
set_input_delay {*}$hclk_edge -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$mclk_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$mclk_edge -min 0 [get_ports scan_out*]
set_output_delay {*}$hclk_edge -max 2000 -add_delay [get_ports scan_out*]
set_output_delay {*}$hclk_edge -min 0 -add_delay [get_ports scan_out*]
