// SPI port, register file and collector against the request synchronizer mutant, in test mode

module request_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  input  logic         fifo_overflow,
  input  logic         fifo_underflow,
  input  logic         lock_change,
  input  logic         lock,
  input  logic         slot_running,
  input  logic         adc_reset_busy,
  input  logic [31:0]  epoch_count,
  input  logic [19:0]  epoch_cycles,
  input  logic [15:0]  gain_clip,
  input  logic [31:0]  gain_mag,
  input  logic [16:0]  steer_phase,
  input  logic [31:0]  steer_carr_freq,
  input  logic [31:0]  steer_code_freq,
  input  logic         rx_epoch,
  input  logic         prm_seen,
  input  logic         fcw_loaded,
  input  logic         code_period_start,
  input  logic         dac_mark,
  input  logic         dump_valid,
  input  logic [47:0]  dump_word,
  input  logic         epoch_end,
  input  logic         epoch_incomplete,
  output logic [318:0] observed
);

  localparam int CHANNELS = 6;

  // SPI port, clocked by clk as in test mode
  logic        spi_miso;
  logic        req_toggle;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic        read_late;
  logic        frame_busy;
  logic        ack_toggle;
  logic [31:0] spi_rd_data;

  tlt_spi u_spi (
    .spi_sclk   (clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (1'b1),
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
  logic                run;
  logic                tx_enable;
  logic                canc_enable;
  logic                steer_enable;
  logic                canc_clear;
  logic                adc_reset_start;
  logic [15:0]         epoch_len;
  logic [2:0]          fe_gain;
  logic [11:0]         canc_delay;
  logic [2:0]          canc_step;
  logic [3:0]          master_chan;
  logic [3:0]          own_chan;
  logic [CHANNELS-1:0] master_select;
  logic [CHANNELS-1:0] own_select;
  logic [3:0]          steer_kp;
  logic [3:0]          steer_ki;
  logic [3:0]          steer_kc;
  logic [15:0]         steer_min_mag;
  logic [7:0]          lock_window;
  logic [3:0]          lock_epochs;
  logic [31:0]         tx_carr_fcw;
  logic [31:0]         tx_code_fcw;
  logic [3:0]          tx_prn_a;
  logic [3:0]          tx_prn_b;
  logic [8:0]          tx_amplitude;
  logic [9:0]          pps_width;
  logic                irq;
  logic                cfg_valid;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                frame_active;
  logic                result_rd_req;
  logic [8:0]          result_rd_addr;
  logic                result_rd_ack;
  logic [31:0]         result_rd_data;
  logic                claimed;
  logic                newest_bank;
  logic                result_ready;
  logic                claim_overrun;

  `define REGS_PORTS \
    .clk               (clk), \
    .rst_n             (rst_n), \
    .test_mode         (1'b1), \
    .scan_en           (1'b0), \
    .frame_busy        (frame_busy), \
    .req_toggle        (req_toggle), \
    .req_write         (req_write), \
    .req_addr          (req_addr), \
    .req_wdata         (req_wdata), \
    .read_late         (read_late), \
    .ack_toggle        (ack_toggle), \
    .rd_data           (spi_rd_data), \
    .frame_active      (frame_active), \
    .result_rd_req     (result_rd_req), \
    .result_rd_addr    (result_rd_addr), \
    .result_rd_ack     (result_rd_ack), \
    .result_rd_data    (result_rd_data), \
    .cfg_valid         (cfg_valid), \
    .cfg_addr          (cfg_addr), \
    .cfg_wdata         (cfg_wdata), \
    .run               (run), \
    .tx_enable         (tx_enable), \
    .canc_enable       (canc_enable), \
    .steer_enable      (steer_enable), \
    .canc_clear        (canc_clear), \
    .adc_reset_start   (adc_reset_start), \
    .epoch_len         (epoch_len), \
    .fe_gain           (fe_gain), \
    .canc_delay        (canc_delay), \
    .canc_step         (canc_step), \
    .master_chan       (master_chan), \
    .own_chan          (own_chan), \
    .master_select     (master_select), \
    .own_select        (own_select), \
    .steer_kp          (steer_kp), \
    .steer_ki          (steer_ki), \
    .steer_kc          (steer_kc), \
    .steer_min_mag     (steer_min_mag), \
    .lock_window       (lock_window), \
    .lock_epochs       (lock_epochs), \
    .tx_carr_fcw       (tx_carr_fcw), \
    .tx_code_fcw       (tx_code_fcw), \
    .tx_prn_a          (tx_prn_a), \
    .tx_prn_b          (tx_prn_b), \
    .tx_amplitude      (tx_amplitude), \
    .pps_width         (pps_width), \
    .irq               (irq), \
    .fifo_overflow     (fifo_overflow), \
    .fifo_underflow    (fifo_underflow), \
    .result_ready      (result_ready), \
    .claim_overrun     (claim_overrun), \
    .lock_change       (lock_change), \
    .lock              (lock), \
    .slot_running      (slot_running), \
    .adc_reset_busy    (adc_reset_busy), \
    .claimed           (claimed), \
    .newest_bank       (newest_bank), \
    .epoch_count       (epoch_count), \
    .epoch_cycles      (epoch_cycles), \
    .gain_clip         (gain_clip), \
    .gain_mag          (gain_mag), \
    .steer_phase       (steer_phase), \
    .steer_carr_freq   (steer_carr_freq), \
    .steer_code_freq   (steer_code_freq), \
    .rx_epoch          (rx_epoch), \
    .prm_seen          (prm_seen), \
    .fcw_loaded        (fcw_loaded), \
    .code_period_start (code_period_start), \
    .dac_mark          (dac_mark)

  if (MUTANT) begin : g_regs
    tlt_regs_mutant #(
      .CHANNELS (CHANNELS)
    ) u_regs (
      `REGS_PORTS
    );
  end else begin : g_regs
    tlt_regs #(
      .CHANNELS (CHANNELS)
    ) u_regs (
      `REGS_PORTS
    );
  end

  // Result reads
  logic        code_valid;
  logic [39:0] code_master;
  logic [39:0] code_own;

  tlt_dump_collector #(
    .CHANNELS (CHANNELS)
  ) u_collector (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .dump_valid       (dump_valid),
    .dump_word        (dump_word),
    .epoch_end        (epoch_end),
    .epoch_incomplete (epoch_incomplete),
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

  // Gather what leaves this part of the chip, with cfg_addr only beside cfg_valid, which is how the tiles take it
  assign observed = {
    spi_miso, run, tx_enable, canc_enable, steer_enable, canc_clear, adc_reset_start, epoch_len, fe_gain,
    canc_delay, canc_step, master_chan, own_chan, master_select, own_select, steer_kp, steer_ki, steer_kc,
    steer_min_mag, lock_window, lock_epochs, tx_carr_fcw, tx_code_fcw, tx_prn_a, tx_prn_b, tx_amplitude,
    pps_width, irq, claimed, newest_bank, result_ready, claim_overrun, code_valid, code_master, code_own,
    cfg_valid, cfg_addr & {8{cfg_valid}}, cfg_wdata
  };

endmodule

module request_miter #(
  parameter bit READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic        lock_change,
  input  logic        lock,
  input  logic        slot_running,
  input  logic        adc_reset_busy,
  input  logic [31:0] epoch_count,
  input  logic [19:0] epoch_cycles,
  input  logic [15:0] gain_clip,
  input  logic [31:0] gain_mag,
  input  logic [16:0] steer_phase,
  input  logic [31:0] steer_carr_freq,
  input  logic [31:0] steer_code_freq,
  input  logic        rx_epoch,
  input  logic        prm_seen,
  input  logic        fcw_loaded,
  input  logic        code_period_start,
  input  logic        dac_mark,
  input  logic        dump_valid,
  input  logic [47:0] dump_word,
  input  logic        epoch_end,
  input  logic        epoch_incomplete,
  output logic        bad
);

  logic [318:0] observed [2];

  // Fix the frame's first bit, read or write, which decides whether the two sides' acknowledge toggles
  // stay equal or stay inverted once the frame has begun
  logic first_edge;
  logic frame_mosi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_edge <= 1'b1;
    end else begin
      first_edge <= 1'b0;
    end
  end

  assign frame_mosi = first_edge ? READ : spi_mosi;

  `define SIDE_PORTS(side) \
    .clk               (clk), \
    .rst_n             (rst_n), \
    .spi_cs_n          (spi_cs_n), \
    .spi_mosi          (frame_mosi), \
    .fifo_overflow     (fifo_overflow), \
    .fifo_underflow    (fifo_underflow), \
    .lock_change       (lock_change), \
    .lock              (lock), \
    .slot_running      (slot_running), \
    .adc_reset_busy    (adc_reset_busy), \
    .epoch_count       (epoch_count), \
    .epoch_cycles      (epoch_cycles), \
    .gain_clip         (gain_clip), \
    .gain_mag          (gain_mag), \
    .steer_phase       (steer_phase), \
    .steer_carr_freq   (steer_carr_freq), \
    .steer_code_freq   (steer_code_freq), \
    .rx_epoch          (rx_epoch), \
    .prm_seen          (prm_seen), \
    .fcw_loaded        (fcw_loaded), \
    .code_period_start (code_period_start), \
    .dac_mark          (dac_mark), \
    .dump_valid        (dump_valid), \
    .dump_word         (dump_word), \
    .epoch_end         (epoch_end), \
    .epoch_incomplete  (epoch_incomplete), \
    .observed          (observed[side])

  request_side #(
    .MUTANT (1'b0)
  ) u_original (
    `SIDE_PORTS(0)
  );

  request_side #(
    .MUTANT (1'b1)
  ) u_mutant (
    `SIDE_PORTS(1)
  );

  // Flag any difference
  assign bad = observed[0] != observed[1];

endmodule
