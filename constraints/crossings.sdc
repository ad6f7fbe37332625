# Bounds on clock-domain crossings and asynchronous inputs

# mclk is the fastest clock in every mode, and one of its periods bounds every
# crossing, so that routing never eats into a synchronizer's settling time.
set crossing_bound [get_property [get_clocks mclk] period]
set first_stages [get_pins *first_stage*/D]

# Raw resets
# mrst_n and hresetn are asynchronous and reach only the first stage of their
# own domain's synchronizer. The input delay only gives the timer a start, the
# bound replaces the setup check, and the hold check is dropped because it
# means nothing for an asynchronous input.
set_input_delay 0 -clock mclk [get_ports mrst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports mrst_n] -to $first_stages
set_false_path -hold -from [get_ports mrst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn] -to $first_stages
set_false_path -hold -from [get_ports hresetn]

# hclk to mclk
# Commands and shootdown requests cross as levels into the register bridge's
# synchronizers. Their index, data and space words are held in hclk until the
# synchronized level is seen, so those captures are bounded like the levels.
# Hold between unrelated clocks means nothing.
set hclk_to_mclk [concat $first_stages [get_pins {
  u_reg_bridge.command_index_held*/D
  u_reg_bridge.command_data_held*/D
  u_reg_bridge.shootdown_space*/D
}]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $hclk_to_mclk
set_false_path -hold -from [get_clocks hclk] -to $hclk_to_mclk

# mclk to hclk and tck
# Acknowledgments, done and fault toggles and the mclk reset cross as levels
# into the AHB slave's synchronizers, and the BIST done and fail flags into the
# TAP's status synchronizer. The command response and the finished space are
# held in mclk until the acknowledgment is seen, so those captures are bounded
# like the levels. Hold between unrelated clocks means nothing.
set mclk_to_others [concat $first_stages [get_pins {
  u_ahb_regs.response_held*/D
  u_ahb_regs.last_space*/D
  u_ahb_regs.shootdown_request_space*/D
}]]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks mclk] -to $mclk_to_others
set_false_path -hold -from [get_clocks mclk] -to $mclk_to_others

# tck to mclk
# The BIST select leaves the TAP as a level into an mclk synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to $first_stages
set_false_path -hold -from [get_clocks tck] -to $first_stages
