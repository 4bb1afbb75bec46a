// Baseband core

module tlt_core #(
  parameter int CHANNELS = 6
) (
  input  logic       clk,
  input  logic       adc_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] adc_i,
  input  logic [7:0] adc_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [9:0] dac_data,
  output logic       dac_clk,
  output logic [2:0] fe_gain,
  output logic       pps,
  output logic       lock,
  output logic       irq
);

  localparam int CHAINS = 4;

  // Clocks and reset
  logic adc_clk_muxed;
  logic spi_clk_muxed;
  logic core_rst_n;

  tlt_clock_mux u_adc_clock_mux (
    .func_clk  (adc_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (adc_clk_muxed)
  );

  tlt_clock_mux u_spi_clock_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clk_muxed)
  );

  tlt_reset u_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .chip_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  // Register fields
  logic        run;
  logic        tx_enable;
  logic        canc_enable;
  logic        steer_enable;
  logic        canc_clear;
  logic        adc_reset_start;
  logic [15:0] epoch_len;
  logic [2:0]  fe_gain_reg;
  logic [11:0] canc_delay;
  logic [2:0]  canc_step;
  logic [3:0]  master_chan;
  logic [3:0]  own_chan;
  logic [CHANNELS-1:0] master_select;
  logic [CHANNELS-1:0] own_select;
  logic [3:0]  steer_kp;
  logic [3:0]  steer_ki;
  logic [3:0]  steer_kc;
  logic [15:0] steer_min_mag;
  logic [7:0]  lock_window;
  logic [3:0]  lock_epochs;
  logic [31:0] tx_carr_fcw;
  logic [31:0] tx_code_fcw;
  logic [3:0]  tx_prn_a;
  logic [3:0]  tx_prn_b;
  logic [8:0]  tx_amplitude;
  logic [9:0]  pps_width;
  logic        irq_reg;

  // Receive interface
  logic        adc_reset_busy;
  logic        fifo_overflow;
  logic        fifo_underflow;
  logic        slot_running;
  logic        rx_valid;
  logic [7:0]  rx_i;
  logic [7:0]  rx_q;
  logic        rx_epoch;
  logic        rx_mid;
  logic        rx_incomplete;
  logic [31:0] epoch_count;
  logic [19:0] epoch_cycles;
  logic [15:0] gain_clip;
  logic [31:0] gain_mag;

  tlt_rx #(
    .CHANNELS (CHANNELS)
  ) u_rx (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .chip_rst_n      (rst_n),
    .adc_clk         (adc_clk_muxed),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .adc_i           (adc_i),
    .adc_q           (adc_q),
    .run             (run),
    .epoch_len       (epoch_len),
    .adc_reset_start (adc_reset_start),
    .adc_reset_busy  (adc_reset_busy),
    .overflow        (fifo_overflow),
    .underflow       (fifo_underflow),
    .slot_running    (slot_running),
    .rx_valid        (rx_valid),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .rx_epoch        (rx_epoch),
    .rx_mid          (rx_mid),
    .rx_incomplete   (rx_incomplete),
    .epoch_count     (epoch_count),
    .epoch_cycles    (epoch_cycles),
    .gain_clip       (gain_clip),
    .gain_mag        (gain_mag)
  );

  // Canceller and replica banks
  logic        rep_wr_valid;
  logic [11:0] rep_wr_index;
  logic [7:0]  rep_wr_data;
  logic        smp_valid;
  logic        smp_epoch;
  logic        smp_mid;
  logic        smp_incomplete;
  logic [7:0]  smp_raw_i;
  logic [7:0]  smp_raw_q;
  logic [7:0]  smp_clean_i;
  logic [7:0]  smp_clean_q;

  tlt_canceller u_canceller (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (canc_enable),
    .clear          (canc_clear),
    .step           (canc_step),
    .delay          (canc_delay),
    .rx_valid       (rx_valid),
    .rx_epoch       (rx_epoch),
    .rx_mid         (rx_mid),
    .rx_incomplete  (rx_incomplete),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rep_wr_valid   (rep_wr_valid),
    .rep_wr_index   (rep_wr_index),
    .rep_wr_data    (rep_wr_data),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .smp_mid        (smp_mid),
    .smp_incomplete (smp_incomplete),
    .smp_raw_i      (smp_raw_i),
    .smp_raw_q      (smp_raw_q),
    .smp_clean_i    (smp_clean_i),
    .smp_clean_q    (smp_clean_q)
  );

  // Spine station
  logic       arr_valid;
  logic       arr_epoch;
  logic       arr_mid;
  logic [7:0] arr_raw_i;
  logic [7:0] arr_raw_q;
  logic [7:0] arr_clean_i;
  logic [7:0] arr_clean_q;

  tlt_sample_station u_station (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_epoch   (smp_epoch),
    .smp_mid     (smp_mid),
    .smp_raw_i   (smp_raw_i),
    .smp_raw_q   (smp_raw_q),
    .smp_clean_i (smp_clean_i),
    .smp_clean_q (smp_clean_q),
    .arr_valid   (arr_valid),
    .arr_epoch   (arr_epoch),
    .arr_mid     (arr_mid),
    .arr_raw_i   (arr_raw_i),
    .arr_raw_q   (arr_raw_q),
    .arr_clean_i (arr_clean_i),
    .arr_clean_q (arr_clean_q)
  );

  // Channel tiles
  logic                   cfg_valid;
  logic [7:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [CHANNELS-1:0]    prm_valid;
  logic [CHANNELS*16-1:0] prm_i;
  logic [CHANNELS*16-1:0] prm_q;
  logic [CHANNELS*16-1:0] prm_phase;
  logic [47:0]            dump_word [CHANNELS+1];
  logic [CHANNELS:0]      dump_valid;
  logic [CHANNELS-1:0]    tile_scan_in;
  logic [CHANNELS-1:0]    tile_scan_out;
  logic [CHAINS-1:0]      chain_out;

  assign dump_word[0] = '0;
  assign dump_valid[0] = 1'b0;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    tlt_channel u_channel (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (tile_scan_in[channel]),
      .scan_out       (tile_scan_out[channel]),
      .chan_id        (4'(channel)),
      .smp_valid      (arr_valid),
      .smp_epoch      (arr_epoch),
      .smp_mid        (arr_mid),
      .smp_raw_i      (arr_raw_i),
      .smp_raw_q      (arr_raw_q),
      .smp_clean_i    (arr_clean_i),
      .smp_clean_q    (arr_clean_q),
      .cfg_valid      (cfg_valid),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .prm_valid      (prm_valid[channel]),
      .prm_i          (prm_i[channel*16 +: 16]),
      .prm_q          (prm_q[channel*16 +: 16]),
      .prm_phase      (prm_phase[channel*16 +: 16]),
      .dump_in        (dump_word[channel]),
      .dump_in_valid  (dump_valid[channel]),
      .dump_out       (dump_word[channel+1]),
      .dump_out_valid (dump_valid[channel+1])
    );
  end

  // Scan chains through the tiles: chain c enters at adc_i[c] and passes tiles c, c + 4 and so on
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_scan
    if (channel < CHAINS) begin : g_head
      assign tile_scan_in[channel] = adc_i[channel];
    end else begin : g_link
      assign tile_scan_in[channel] = tile_scan_out[channel-CHAINS];
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LAST = chain + CHAINS * ((CHANNELS - 1 - chain) / CHAINS);
    assign chain_out[chain] = tile_scan_out[LAST];
  end

  // Dump collector and result banks
  logic        code_valid;
  logic [39:0] code_master;
  logic [39:0] code_own;
  logic        frame_active;
  logic        result_rd_req;
  logic [8:0]  result_rd_addr;
  logic        result_rd_ack;
  logic [31:0] result_rd_data;
  logic        claimed;
  logic        newest_bank;
  logic        result_ready;
  logic        claim_overrun;
  logic [16:0] steer_phase;
  logic [31:0] steer_carr_freq;
  logic [31:0] steer_code_freq;

  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_collector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dump_valid       (dump_valid[CHANNELS]),
    .dump_word        (dump_word[CHANNELS]),
    .epoch_end        (smp_valid & smp_epoch),
    .epoch_incomplete (smp_incomplete),
    .epoch_count      (epoch_count),
    .gain_clip        (gain_clip),
    .gain_mag         (gain_mag),
    .steer_phase      (steer_phase),
    .steer_freq       (steer_carr_freq),
    .master_chan      (master_chan),
    .own_chan         (own_chan),
    .code_valid       (code_valid),
    .code_master      (code_master),
    .code_own         (code_own),
    .frame_active     (frame_active),
    .rd_req           (result_rd_req),
    .rd_addr          (result_rd_addr),
    .rd_ack           (result_rd_ack),
    .rd_data          (result_rd_data),
    .claimed          (claimed),
    .newest_bank      (newest_bank),
    .result_ready     (result_ready),
    .claim_overrun    (claim_overrun)
  );

  // Track carrier NCO disturbances, one cycle ahead of the tiles' input registers

  // The loop holds an epoch whose prompt a selected channel did not wipe off along one even NCO ramp: a
  // disabled sample, a phase write, a restart by a disable, or a run stop inside the epoch. A write acts after
  // the samples at the tiles' ports in its cycle, so the window runs from the first sample's cycle up to the
  // cycle before the last one's.
  localparam logic [3:0] CH_CTRL = 4'd0;
  localparam logic [3:0] CH_CARR_PHASE = 4'd4;

  logic                epoch_open;
  logic                epoch_window;
  logic [CHANNELS-1:0] channel_enabled;
  logic [CHANNELS-1:0] nco_write;
  logic [CHANNELS-1:0] nco_event;
  logic [CHANNELS-1:0] nco_disturbed;
  logic [CHANNELS-1:0] prm_disturbed;

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      nco_write[ch] = cfg_valid && cfg_addr[7:4] == 4'(ch)
                      && (cfg_addr[3:0] == CH_CARR_PHASE || (cfg_addr[3:0] == CH_CTRL && !cfg_wdata[0]));
    end
  end

  assign epoch_window = (epoch_open || arr_valid) && !(arr_valid && arr_epoch);
  assign nco_event = ((nco_write | {CHANNELS{!run}}) & {CHANNELS{epoch_window}}) | (~channel_enabled & {CHANNELS{arr_valid}});

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_open <= 1'b0;
      channel_enabled <= '0;
      nco_disturbed <= '0;
      prm_disturbed <= '0;
    end else begin
      // Follow each tile's enable bit
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (cfg_valid && cfg_addr == {4'(ch), CH_CTRL}) begin
          channel_enabled[ch] <= cfg_wdata[0];
        end
      end
      if (arr_valid) begin
        epoch_open <= !arr_epoch;
      end
      if (arr_valid && arr_epoch) begin
        prm_disturbed <= nco_disturbed | nco_event;
        nco_disturbed <= '0;
      end else begin
        nco_disturbed <= nco_disturbed | nco_event;
      end
    end
  end

  // Steering loop
  logic epoch_incomplete;
  logic steer_freq_valid;
  logic lock_reg;
  logic lock_change;
  logic prm_seen;

  // Hold the incomplete flag of the last epoch for the steering loop
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_incomplete <= 1'b0;
    end else if (smp_valid && smp_epoch) begin
      epoch_incomplete <= smp_incomplete;
    end
  end

  tlt_steering #(
    .CHANNELS (CHANNELS)
  ) u_steering (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .prm_valid        (prm_valid),
    .prm_i            (prm_i),
    .prm_q            (prm_q),
    .prm_phase        (prm_phase),
    .enable           (steer_enable),
    .epoch_incomplete (epoch_incomplete),
    .prm_disturbed    (prm_disturbed),
    .master_select    (master_select),
    .own_select       (own_select),
    .kp               (steer_kp),
    .ki               (steer_ki),
    .kc               (steer_kc),
    .min_mag          (steer_min_mag),
    .lock_window      (lock_window),
    .lock_epochs      (lock_epochs),
    .code_valid       (code_valid),
    .code_master      (code_master),
    .code_own         (code_own),
    .freq_valid       (steer_freq_valid),
    .carr_freq        (steer_carr_freq),
    .code_freq        (steer_code_freq),
    .phase            (steer_phase),
    .lock             (lock_reg),
    .lock_change      (lock_change),
    .prm_seen         (prm_seen)
  );

  // Transmit generator
  logic [1:0] tx_phase;
  logic [9:0] tx_i;
  logic [9:0] tx_q;
  logic       fcw_loaded;
  logic       pps_reg;
  logic       code_period_start;
  logic       tx_mark;
  logic       dac_mark;

  tlt_tx_gen u_tx (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .enable            (tx_enable),
    .carr_fcw          (tx_carr_fcw),
    .code_fcw          (tx_code_fcw),
    .carr_freq         (steer_carr_freq),
    .code_freq         (steer_code_freq),
    .freq_valid        (steer_freq_valid),
    .prn_a             (tx_prn_a),
    .prn_b             (tx_prn_b),
    .amplitude         (tx_amplitude),
    .pps_width         (pps_width),
    .tx_phase          (tx_phase),
    .tx_i              (tx_i),
    .tx_q              (tx_q),
    .rep_wr_valid      (rep_wr_valid),
    .rep_wr_index      (rep_wr_index),
    .rep_wr_data       (rep_wr_data),
    .fcw_loaded        (fcw_loaded),
    .pps               (pps_reg),
    .code_period_start (code_period_start),
    .tx_mark           (tx_mark)
  );

  // Output port registers at the east edge
  tlt_port_regs u_port_regs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .tx_phase  (tx_phase),
    .tx_i      (tx_i),
    .tx_q      (tx_q),
    .tx_mark   (tx_mark),
    .scan_data (chain_out),
    .fe_gain_d (fe_gain_reg),
    .pps_d     (pps_reg),
    .lock_d    (lock_reg),
    .irq_d     (irq_reg),
    .dac_data  (dac_data),
    .dac_clk   (dac_clk),
    .dac_mark  (dac_mark),
    .fe_gain   (fe_gain),
    .pps       (pps),
    .lock      (lock),
    .irq       (irq)
  );

  // SPI port
  logic        req_toggle;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] spi_rd_data;
  logic        read_late;
  logic        frame_busy;

  tlt_spi u_spi (
    .spi_sclk   (spi_clk_muxed),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (test_mode),
    .chip_rst_n (rst_n),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .read_late  (read_late),
    .frame_busy (frame_busy),
    .ack_toggle (ack_toggle),
    .rd_data    (spi_rd_data)
  );

  // Register file
  tlt_regs #(
    .CHANNELS (CHANNELS)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .frame_busy      (frame_busy),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .read_late       (read_late),
    .ack_toggle      (ack_toggle),
    .rd_data         (spi_rd_data),
    .run             (run),
    .tx_enable       (tx_enable),
    .canc_enable     (canc_enable),
    .steer_enable    (steer_enable),
    .canc_clear      (canc_clear),
    .adc_reset_start (adc_reset_start),
    .epoch_len       (epoch_len),
    .fe_gain         (fe_gain_reg),
    .canc_delay      (canc_delay),
    .canc_step       (canc_step),
    .master_chan     (master_chan),
    .own_chan        (own_chan),
    .master_select   (master_select),
    .own_select      (own_select),
    .steer_kp        (steer_kp),
    .steer_ki        (steer_ki),
    .steer_kc        (steer_kc),
    .steer_min_mag   (steer_min_mag),
    .lock_window     (lock_window),
    .lock_epochs     (lock_epochs),
    .tx_carr_fcw     (tx_carr_fcw),
    .tx_code_fcw     (tx_code_fcw),
    .tx_prn_a        (tx_prn_a),
    .tx_prn_b        (tx_prn_b),
    .tx_amplitude    (tx_amplitude),
    .pps_width       (pps_width),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .frame_active    (frame_active),
    .result_rd_req   (result_rd_req),
    .result_rd_addr  (result_rd_addr),
    .result_rd_ack   (result_rd_ack),
    .result_rd_data  (result_rd_data),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .result_ready    (result_ready),
    .claim_overrun   (claim_overrun),
    .lock_change     (lock_change),
    .lock            (lock_reg),
    .slot_running    (slot_running),
    .adc_reset_busy  (adc_reset_busy),
    .claimed         (claimed),
    .newest_bank     (newest_bank),
    .epoch_count     (epoch_count),
    .epoch_cycles    (epoch_cycles),
    .gain_clip       (gain_clip),
    .gain_mag        (gain_mag),
    .steer_phase     (steer_phase),
    .steer_carr_freq (steer_carr_freq),
    .steer_code_freq (steer_code_freq),
    .rx_epoch        (rx_valid & rx_epoch),
    .prm_seen        (prm_seen),
    .fcw_loaded        (fcw_loaded),
    .code_period_start (code_period_start),
    .dac_mark          (dac_mark),
    .irq               (irq_reg)
  );

endmodule
