# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set threshold_voltages {LVT RVT SLVT}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# floorplan
# The outline holds the cell area at the floorplan plus what placement, the
# tree and repair add up to the routed design: 8.7% on p9-fbc_enc-route, where
# 5,575 um2 of cells at the floorplan became 6,061 um2 of cells and taps.
set utilization 0.53
set aspect 1.5
set placement_growth 0.087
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

# power
set supply_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set east_strap_inset 0.5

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

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set leaf_diameter 20
set leaf_split_span 70
set leaf_split_group_span 25
set leaf_split_count_max 4
set gate_balance_window 15
set macro_clock_pins {wclk rclk}
set clock_gate_master ICGx1_ASAP7_75t_R
set key_leaf_buffer BUFx6f_ASAP7_75t_L
set key_leaf_span 20
set key_leaf_count_max 6
set key_balance_window 10
set key_enable_margin 15
set key_delay_buffer BUFx12f_ASAP7_75t_L
set key_delay_stage 17
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead_min 90
set macro_clock_lead_max 150

# repair after the tree
# hold is repaired with margin because flat timing of a partition inside the
# top reads a few ps worse than the partition alone
set hold_margin 8
set tree_setup_margin 5
set route_density_adjustment 0.25

# fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# spares
# A cluster for each grid step of about 19 um by 18 um, so that every row
# site lies within 20 um of one, which leaves 5 um of the 25 um reach for the
# cluster's own extent and for legalizing
set spare_columns 5
set spare_rows 8
set spare_reach 20.0
set spare_tie_fanout 16
set spare_mix {
  {inv INVx2_ASAP7_75t_L} {inv INVx2_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}
  {nand2 NAND2x2_ASAP7_75t_L} {nand2 NAND2x2_ASAP7_75t_L} {nor2 NOR2x2_ASAP7_75t_L}
  {aoi21 AOI21x1_ASAP7_75t_L} {oai21 OAI21x1_ASAP7_75t_L} {xnor2 XNOR2x2_ASAP7_75t_L}
  {ao21 AO21x1_ASAP7_75t_L} {oa211 OA211x2_ASAP7_75t_L} {flop SDFHx1_ASAP7_75t_L}
}
