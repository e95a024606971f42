# platform
set platform_dir $::env(PLATFORM_DIR)
set site CoreSite
set row_height 3.78
set site_width 0.48

# routing
set signal_layers {Metal2 Metal5}
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set power_pin_layer_part TopMetal1

# tracks on the cell grid, not the platform's
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# power straps on TopMetal1, the same grid in every partition and at the top
set strap_width 4.0
set strap_spacing 6.0
set strap_pitch 60.0
set strap_offset 10.0
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set bar_width 10.0
set bar_spacing 5.0
set bar_edge_gap 5.0
set taps_per_edge 3
set strap_least_length 100.0

# channel between neighbouring partitions at the top
set channel 30.0

# macros and the partition's centre pin group, as shares of its south edge
set macro_strip 50.0
set macro_halo 2.0
# rows start 8 um above and below a macro: the power grid gave the first rail
# 6 um from a macro no via stack across the macro's width, so that rail was
# fed only at its ends and dropped 2.3% in scan shift
set macro_row_gap 8.0
set centre_pins {0.42 0.58}

# scan
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set synchronizer_first_stage {*stage1_q*}
set chain_tolerance 0.05

# placement
set place_density 0.62
set timing_derate 0.05

source $::env(FLOW_DIR)/settings_$::env(LEVEL).tcl

# spare cells, about 0.5% of the cells, in clusters of these kinds
# inputs go to the cluster's low tie, and the pins named here to its high one
set spare_share 0.005
set spare_cluster {
  nand2_a {sg13g2_nand2_1 {}}
  nand2_b {sg13g2_nand2_1 {}}
  nor2_a {sg13g2_nor2_1 {}}
  nor2_b {sg13g2_nor2_1 {}}
  inv_a {sg13g2_inv_1 {}}
  inv_b {sg13g2_inv_1 {}}
  mux2 {sg13g2_mux2_1 {}}
  ao21 {sg13g2_a21o_1 {}}
  buf {sg13g2_buf_1 {}}
  flop {sg13g2_sdfrbpq_1 {RESET_B}}
}
# the flop stays free for the tree builder
set spare_free_kinds {flop}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_clock_port clk_core
set spare_clock_pin CLK
set spare_grid 30.0
set spare_cluster_width 45.0
set spare_keepout 10.0
