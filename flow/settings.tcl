# Settings of the flow stages after synthesis

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set sram_master fakeram_256x128

# Threshold flavours, primary first as in synthesis
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Floorplan
set utilization 0.48
set aspect_ratio 2.0
set core_margin 2.16
set sram_halo 1.08
set bank_channel 20.0
set keepout_size 20.0
set keepout_offset_x 35.0
set site_name asap7sc7p5t

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.4
set engines_north {0 1 2 3 4 5 6 7}
set engines_south {8 9 10 11 12 13 14 15}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0

# Placement
# Scan flops are barred only in synthesis, so that repair can size them here.
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Routing
# M1 is left to the cell pins and the rails.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
