# expect: signal layers, power layers
set signal_layers {M1 M9}
set clock_layers {M5 M7}
set power_layers {M9}
set halo 2.0
set row_min_width 14.0
set target_utilization 0.52
set aspect_ratio 1.4
