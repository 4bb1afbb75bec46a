# Chip settings

set design tlt_chip
set level chip

# Synthesis
set abc_delay_ps 5000
# Map carry chains as Kogge-Stone trees, which took the steering loop's deepest path from 15.3 to 12.2 ns in ABC
set fast_adders 1
set keep_modules {
  tlt_rx tlt_canceller tlt_sample_station tlt_dump_collector tlt_steering tlt_tx_gen tlt_port_regs
  tlt_spi tlt_regs tlt_reset tlt_core
}
set black_boxes {tlt_channel}
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Outline fixed at RTL freeze: a core of 66 x 30.24 um, sized for 52% utilization with the top cells grown by
# scan, repair and the clock tree, and a die of 2,721.60 um with the pad ring
set core_size 1995.84
set core_utilization 0.52
set cell_growth 1.40
set bondpad_size 70.0
set io_offset 140.0
set pad_height 180.0
set ring_space 42.88
set signal_layers {Metal2 Metal5}

# Pads by side, south and north from west to east, west and east from south to north
set pads {
  s {
    clk sg13g2_IOPadIn adc_clk sg13g2_IOPadIn rst_n sg13g2_IOPadIn test_mode sg13g2_IOPadIn
    scan_en sg13g2_IOPadIn VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss VDD sg13g2_IOPadVdd
  }
  w {
    adc_i[0] sg13g2_IOPadIn adc_i[1] sg13g2_IOPadIn adc_i[2] sg13g2_IOPadIn adc_i[3] sg13g2_IOPadIn
    adc_i[4] sg13g2_IOPadIn adc_i[5] sg13g2_IOPadIn adc_i[6] sg13g2_IOPadIn adc_i[7] sg13g2_IOPadIn
    adc_q[0] sg13g2_IOPadIn adc_q[1] sg13g2_IOPadIn adc_q[2] sg13g2_IOPadIn adc_q[3] sg13g2_IOPadIn
    adc_q[4] sg13g2_IOPadIn adc_q[5] sg13g2_IOPadIn adc_q[6] sg13g2_IOPadIn adc_q[7] sg13g2_IOPadIn
  }
  e {
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss dac_data[0] sg13g2_IOPadOut16mA dac_data[1] sg13g2_IOPadOut16mA
    dac_data[2] sg13g2_IOPadOut16mA dac_data[3] sg13g2_IOPadOut16mA dac_data[4] sg13g2_IOPadOut16mA
    IOVDD sg13g2_IOPadIOVdd dac_clk sg13g2_IOPadOut16mA IOVSS sg13g2_IOPadIOVss
    dac_data[5] sg13g2_IOPadOut16mA dac_data[6] sg13g2_IOPadOut16mA dac_data[7] sg13g2_IOPadOut16mA
    dac_data[8] sg13g2_IOPadOut16mA dac_data[9] sg13g2_IOPadOut16mA IOVDD sg13g2_IOPadIOVdd
  }
  n {
    spi_sclk sg13g2_IOPadIn spi_cs_n sg13g2_IOPadIn spi_mosi sg13g2_IOPadIn spi_miso sg13g2_IOPadOut4mA
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
    VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss fe_gain[0] sg13g2_IOPadOut4mA fe_gain[1] sg13g2_IOPadOut4mA
    fe_gain[2] sg13g2_IOPadOut4mA pps sg13g2_IOPadOut4mA lock sg13g2_IOPadOut4mA irq sg13g2_IOPadOut4mA
  }
}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Macros, placed from the core's southwest corner
set macro_halo 20.0
set keep_out {300.0 150.0}
set spine_width 60.0
set tile_gap 20.0
set port_fence {48.0 60.48}
set port_gap 4.8
set steering_band_gap 60.0
set steering_band_height 900.0

# Power grid. The core ring's lines stand 5 um apart, the space that the layout rules recommend beside a TopMetal2
# line wider than 5 um over a run of more than 50 um (TM2.bR, section 5.25).
set ring_width 10.0
set ring_spacing 5.0
set strap_width 6.0
set strap_pitch 90.72
set strap_offset 20.0

# Placement
set place_density 0.60
set timing_driven 1
set threads 4
set place_threads 6
set setup_margin 0.10

# Clock tree: trunk and H-tree buffers every trunk step, the trunk ending below the centre tap, and the tiles fed
# from the trunk net this many buffers before its end
set clock_buffer sg13g2_buf_16
set clock_trunk_step 950.0
set clock_trunk_end 100.0
set clock_tile_feed 0
# Delay a quadrant's tap by a buffer while its latest register is this much earlier than the latest quadrant's
set tap_balance_step 0.08
set clock_fanout 8
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4}
set cts_cluster_size 7
set cts_cluster_diameter 60
set cts_buffer_distance 200
set clock_wire_length 600
# Slew at a register's clock pin, on the placement's estimate at the slow corner, above which it takes a buffer
set clock_pin_slew 0.100
set hold_margin 0.05
# Clock gates: the most that one buffer of their feed drives, and a delay buffer, its step and the rounds of delay
set gate_feed_fanout 4
set gate_delay_buffer sg13g2_buf_4
set gate_delay_step 0.16
set gate_delay_rounds 3
# Buffer that delays each test multiplexer's clk input in the shift mode, and the most that one input may take
set shift_delay_buffer sg13g2_buf_4
set shift_delay_limit 30

# Routing
set route_threads 6
# Capacity is plentiful outside the spine, so the adjustments stay low to keep its vertical tracks
set layer_adjustments {Metal2 0.30 Metal3 0.30 Metal4 0.10 Metal5 0.10}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The ECO buffers an SRAM input over its slew limit beside the pin with this cell
set sram_pin_buffer sg13g2_buf_4
# and each SRAM input over this slew at the slow corner, 84% of the SRAMs' 0.595 ns limit there
set eco_sram_slew 0.50
# It buffers a gate that drives a path within the margin of a miss with an edge slower than this, in ns. A margin of
# 0 left release 1.5's CORDIC path at -0.0036 ns behind an sg13g2_xnor2_1 with a 0.99 ns edge on 0.08 pF, the
# cell's only size, which read as met when the ECO chose its drivers.
set eco_driver_buffer sg13g2_buf_4
set eco_driver_slew 0.8
set eco_driver_margin 0.10
# and puts this one before an SRAM input short of hold, since a delay cell there broke the SRAM's slew limit
set sram_hold_cell sg13g2_buf_4
# It delays each chain link that holds by less than this margin with a 10% derate at any corner, by this cell
set chain_link_margin 0.02
set chain_link_cell sg13g2_dlygate4sd1_1
# It trims the clock's extremes on the extracted wires: an SRAM later than the latest register by more than the
# step moves one level nearer the tap, and registers earlier than the latest by more than the skew take a buffer
set eco_clock_skew 0.55
set eco_clock_step 0.02

# Scan
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set scan_chains 4
set scan_band 30.24

# Spare cells: every row site within spare_target um of a cluster; a quincunx lattice of pitch 280.8 um, whose
# Manhattan covering radius is its pitch, from 15 um inside the core's edges; the search radius and least spacing
# of clusters, the margin kept from held cells and the bus plan's stations, and the stations' registers by pattern
# (Floorplan page, Spare cells)
set spare_target 300.0
set spare_lattice quincunx
set spare_pitch 280.8
set spare_offset 15.0
set spare_search 150.0
set spare_spacing 120.0
set spare_margin 10.0
set spare_flop sg13g2_sdfrbpq_1
set spare_stations {
  {^u_core\.u_station\.}
  {^u_core\.u_canceller\.u_replica\.g_side\[\d\]\.(write_|g_bank\[\d\]\.u_bank\.(write_|port_a_))}
  {^u_core\.u_canceller\.u_replica\.g_side\[\d\]\.(bank_data|return_6|return_7)\[}
}

# Floorplan check
set utilization_window {0.42 0.52}
