# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# floorplan
set core_utilization 0.54
set core_aspect 1.6
set core_margin 2.16
set macro_halo 2.0
set collar_channel 16.0
set port_column 10.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# placement
set place_density 0.48
