# Derates, drivers, loads and port budgets, common to every mode

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM comes with a typical view only, so its delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x128/fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x128/fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set mclk_edge [at_mean_arrival mclk]
set hclk_edge [at_mean_arrival hclk]
set tck_edge [at_mean_arrival tck]

# Engine ports
set engine_inputs [get_ports {eng*_req_valid eng*_req_data* eng*_rsp_ready}]
set engine_outputs [get_ports {eng*_req_ready eng*_rsp_valid eng*_rsp_data*}]
set_input_delay {*}$mclk_edge -max 500 $engine_inputs
set_input_delay {*}$mclk_edge -min 0 $engine_inputs
set_output_delay {*}$mclk_edge -max 500 $engine_outputs
set_output_delay {*}$mclk_edge -min 0 $engine_outputs

# Page walker
set walker_inputs [get_ports {ptw_req_ready ptw_fill_valid ptw_fill_data*}]
set walker_outputs [get_ports {ptw_req_valid ptw_req_data* ptw_fill_ready}]
set_input_delay {*}$mclk_edge -max 400 $walker_inputs
set_input_delay {*}$mclk_edge -min 0 $walker_inputs
set_output_delay {*}$mclk_edge -max 400 $walker_outputs
set_output_delay {*}$mclk_edge -min 0 $walker_outputs

# Invalidate bus
set_input_delay {*}$mclk_edge -max 550 [get_ports inv_ack*]
set_input_delay {*}$mclk_edge -min 0 [get_ports inv_ack*]
set_output_delay {*}$mclk_edge -max 550 [get_ports {inv_valid inv_data*}]
set_output_delay {*}$mclk_edge -min 0 [get_ports {inv_valid inv_data*}]

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_edge -max 1000 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1000 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# Test access port
set_input_delay {*}$tck_edge -max 5000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tck_edge -max 5000 [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]
