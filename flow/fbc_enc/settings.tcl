# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_voltages {LVT RVT SLVT}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# floorplan
# the outline holds the cell area at the floorplan plus the share that placement
# adds (tie cells, fanout trees and repair buffers, measured on the last run)
set utilization 0.53
set aspect 1.5
set placement_growth 0.015
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# macros
set staging_macro fakeregfile_64x64
set buffer_macro fakeregfile_128x64
set header_macro_name *header*
set middle_column 0.5
set macro_orientation MY
set halo_x 2.16
set halo_y 1.08

# pins
set pin_edge east
set pin_layers {M4}
set pin_length 0.24
set pin_group_gap 4

# power
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# scan
set scan_keep {*reset_sync*}

# placement
set place_density 0.62
set setup_margin 10
set tie_fanout 16
set tree_threshold 256
set tree_fanout 24
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
