# Channel tile settings

set design tlt_channel
set level tile

# Synthesis
set abc_delay_ps 5000
set fast_adders 0
set keep_modules {tlt_channel tlt_gold_code}
set black_boxes {}

# Floorplan
set die_width 397.44
set die_height 396.90
set core_margin_x 2.40
set core_margin_y 3.78
set pin_layer Metal3
set pin_side west
set signal_layers {Metal2 Metal4}

# Pins from south to north along the spine edge
set pin_order {
  dump_in dump_in_valid
  smp_valid smp_epoch smp_mid smp_raw_i smp_raw_q smp_clean_i smp_clean_q
  cfg_valid cfg_addr cfg_wdata
  chan_id rst_n test_mode scan_en clk scan_in scan_out
  prm_valid prm_i prm_q prm_phase
  dump_out_valid dump_out
}

# Power grid
set strap_width 2.20
set strap_pitch 40.32
set strap_offset 10.08

# Placement
set place_density 0.62
set timing_driven 1
set threads 4
set place_threads 4
set setup_margin 0.10

# Clock tree, with leaf clusters and buffer spacing chosen so that no clock net drives more than the kit's fanout of 8
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4}
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set hold_margin 0.05

# Routing
set route_threads 8
# The tile leaves Metal5 to the chip, so Metal3 is its only horizontal signal layer and keeps most of its tracks
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_band 15.12

# Abstract
set blocked_layers {Metal1 Metal2 Metal3 Metal4 TopMetal1}
set pin_clearance 1.0

# Spare cells: every row site within spare_target um of a cluster; a square lattice of two by two on the core of
# 392.64 x 389.34 um, whose covering radius is its pitch; the search radius and least spacing of clusters, and the
# margin kept from held cells (Floorplan page, Spare cells)
set spare_target 200.0
set spare_lattice square
set spare_pitch 196.0
set spare_offset 98.0
set spare_search 60.0
set spare_spacing 60.0
set spare_margin 5.0
set spare_flop sg13g2_sdfrbpq_1
set spare_stations {}

# Floorplan check
set utilization_window {0.50 0.70}
