// Register file

module tlt_regs #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI requests
  input  logic        frame_busy,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [14:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        read_late,
  output logic        ack_toggle,
  output logic [31:0] rd_data,

  // Result reads
  output logic        frame_active,
  output logic        result_rd_req,
  output logic [8:0]  result_rd_addr,
  input  logic        result_rd_ack,
  input  logic [31:0] result_rd_data,

  // Channel configuration bus
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,

  // Control fields
  output logic        run,
  output logic        tx_enable,
  output logic        canc_enable,
  output logic        steer_enable,
  output logic        canc_clear,
  output logic        adc_reset_start,
  output logic [15:0] epoch_len,
  output logic [2:0]  fe_gain,
  output logic [11:0] canc_delay,
  output logic [2:0]  canc_step,
  output logic [3:0]  master_chan,
  output logic [3:0]  own_chan,
  output logic [CHANNELS-1:0] master_select,
  output logic [CHANNELS-1:0] own_select,
  output logic [3:0]  steer_kp,
  output logic [3:0]  steer_ki,
  output logic [3:0]  steer_kc,
  output logic [15:0] steer_min_mag,
  output logic [7:0]  lock_window,
  output logic [3:0]  lock_epochs,
  output logic [31:0] tx_carr_fcw,
  output logic [31:0] tx_code_fcw,
  output logic [3:0]  tx_prn_a,
  output logic [3:0]  tx_prn_b,
  output logic [8:0]  tx_amplitude,
  output logic [9:0]  pps_width,
  output logic        irq,

  // Status
  input  logic        fifo_overflow,
  input  logic        fifo_underflow,
  input  logic        result_ready,
  input  logic        claim_overrun,
  input  logic        lock_change,
  input  logic        lock,
  input  logic        slot_running,
  input  logic        adc_reset_busy,
  input  logic        claimed,
  input  logic        newest_bank,
  input  logic [31:0] epoch_count,
  input  logic [19:0] epoch_cycles,
  input  logic [15:0] gain_clip,
  input  logic [31:0] gain_mag,
  input  logic [16:0] steer_phase,
  input  logic [31:0] steer_carr_freq,
  input  logic [31:0] steer_code_freq,

  // Latency markers
  input  logic        rx_epoch,
  input  logic        prm_seen,
  input  logic        fcw_loaded,
  input  logic        code_period_start,
  input  logic        dac_mark
);

  localparam logic [31:0] CHIP_ID   = 32'h544C5401;
  localparam logic [31:0] LATE_WORD = 32'hDEADDEAD;

  // Register addresses
  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CTRL          = 6'h01;
  localparam logic [5:0] ADDR_STATUS        = 6'h02;
  localparam logic [5:0] ADDR_IRQ_MASK      = 6'h03;
  localparam logic [5:0] ADDR_EPOCH_LEN     = 6'h04;
  localparam logic [5:0] ADDR_EPOCH_COUNT   = 6'h05;
  localparam logic [5:0] ADDR_FE_GAIN       = 6'h06;
  localparam logic [5:0] ADDR_GAIN_CLIP     = 6'h07;
  localparam logic [5:0] ADDR_GAIN_MAG      = 6'h08;
  localparam logic [5:0] ADDR_CANC_DELAY    = 6'h09;
  localparam logic [5:0] ADDR_CANC_STEP     = 6'h0A;
  localparam logic [5:0] ADDR_STEER_SELECT  = 6'h0B;
  localparam logic [5:0] ADDR_STEER_GAIN    = 6'h0C;
  localparam logic [5:0] ADDR_STEER_MIN_MAG = 6'h0D;
  localparam logic [5:0] ADDR_LOCK_CONFIG   = 6'h0E;
  localparam logic [5:0] ADDR_TX_CARR_FCW   = 6'h0F;
  localparam logic [5:0] ADDR_TX_CODE_FCW   = 6'h10;
  localparam logic [5:0] ADDR_TX_PRN        = 6'h11;
  localparam logic [5:0] ADDR_TX_AMPLITUDE  = 6'h12;
  localparam logic [5:0] ADDR_STEER_FREQ    = 6'h13;
  localparam logic [5:0] ADDR_STEER_PHASE   = 6'h14;
  localparam logic [5:0] ADDR_STEER_CODE    = 6'h15;
  localparam logic [5:0] ADDR_PPS_WIDTH     = 6'h16;
  localparam logic [5:0] ADDR_LAT_RX        = 6'h17;
  localparam logic [5:0] ADDR_LAT_STEER     = 6'h18;
  localparam logic [5:0] ADDR_LAT_TX        = 6'h19;
  localparam logic [5:0] ADDR_EPOCH_CYCLES  = 6'h1A;
  localparam logic [5:0] ADDR_SCRATCH       = 6'h1B;

  // Reset values
  localparam logic [15:0] RESET_EPOCH_LEN     = 16'h88B8;
  localparam logic [11:0] RESET_CANC_DELAY    = 12'h040;
  localparam logic [2:0]  RESET_CANC_STEP     = 3'd4;
  localparam logic [7:0]  RESET_STEER_SELECT  = 8'h10;
  localparam logic [11:0] RESET_STEER_GAIN    = 12'h4D9;
  localparam logic [15:0] RESET_STEER_MIN_MAG = 16'h0100;
  localparam logic [11:0] RESET_LOCK_CONFIG   = 12'h408;
  localparam logic [31:0] RESET_TX_CODE_FCW   = 32'h0EF70C1D;
  localparam logic [7:0]  RESET_TX_PRN        = 8'h62;
  localparam logic [8:0]  RESET_TX_AMPLITUDE  = 9'h100;
  localparam logic [9:0]  RESET_PPS_WIDTH     = 10'd100;

  logic        frame_sync;
  logic        req_sync;
  logic        late_sync;
  logic        late_seen;
  logic        frame_blocked;
  logic        req_seen;
  logic        new_request;
  logic [3:0]  confirm;
  logic        result_wait;
  logic        execute;
  logic        hold_write;
  logic [14:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        core_area;
  logic        channel_area;
  logic        result_area;
  logic        channel_exists;
  logic        write_core;
  logic        read_now;
  logic [31:0] read_value;
  logic [5:0]  status_sticky;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic [5:0]  irq_mask;
  logic [7:0]  steer_select;
  logic [11:0] steer_gain;
  logic [11:0] lock_config;
  logic [7:0]  tx_prn;
  logic [31:0] scratch;
  logic [15:0] cycle_count;
  logic [15:0] rx_stamp;
  logic [15:0] tx_stamp;
  logic [15:0] rx_elapsed;
  logic [15:0] lat_rx;
  logic [15:0] lat_steer;
  logic [15:0] lat_tx;

  // Synchronize the SPI side
  // The frame flag resets to busy, so a frame counts as active until the synchronizer has seen it end.
  tlt_sync #(
    .RESET_VALUE (1'b1)
  ) u_frame_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .d         (frame_busy),
    .q         (frame_sync)
  );

  tlt_sync u_req_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .d         (req_toggle),
    .q         (req_sync)
  );

  tlt_sync u_late_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .d         (read_late),
    .q         (late_sync)
  );

  assign frame_active = frame_sync;

  // Block a frame that overlaps the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_blocked <= 1'b1;
    end else if (!frame_active) begin
      frame_blocked <= 1'b0;
    end
  end

  // Detect a new request toggle
  // The SPI toggle returns to 0 at every frame end, so the own copy is cleared between frames.
  assign new_request = frame_active && !frame_blocked && (req_sync != req_seen) && (confirm == 4'd0) && !result_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else if (!frame_active) begin
      req_seen <= 1'b0;
    end else if (new_request) begin
      req_seen <= req_sync;
    end
  end

  // Hold the request
  logic request_hold_clk;

  tlt_clock_gate u_request_hold_gate (
    .clk         (clk),
    .enable      (new_request | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_hold_clk)
  );

  always_ff @(posedge request_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write <= 1'b0;
      hold_addr  <= 15'd0;
      hold_wdata <= 32'd0;
    end else begin
      hold_write <= req_write;
      hold_addr  <= req_addr;
      hold_wdata <= req_wdata;
    end
  end

  // Confirm that the frame outlived the capture
  // spi_cs_n rising clears the SPI registers, so a request is carried out only if the frame is still
  // seen active three cycles after the capture. That covers one clk period of skew between the
  // cleared request registers and spi_cs_n at its synchronizer, and it also drops the toggle edge
  // caused by the clear itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm <= 4'd0;
    end else begin
      confirm <= {confirm[2:0], new_request};
    end
  end

  assign execute = confirm[3] && frame_active;

  // Decode the address
  assign core_area      = (hold_addr[14:6] == 9'h000);
  assign channel_area   = (hold_addr[14:8] == 7'h01);
  assign result_area    = (hold_addr[14:9] == 6'h08);
  assign channel_exists = ({28'd0, hold_addr[7:4]} < CHANNELS);
  assign write_core     = execute && hold_write && core_area;
  assign read_now       = execute && !hold_write && !result_area;

  // Write the channel configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= execute && hold_write && channel_area && channel_exists;
    end
  end

  assign cfg_addr  = hold_addr[7:0];
  assign cfg_wdata = hold_wdata;

  // Forward result reads to the collector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_rd_req <= 1'b0;
    end else begin
      result_rd_req <= execute && !hold_write && result_area;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_wait <= 1'b0;
    end else if (result_rd_ack) begin
      result_wait <= 1'b0;
    end else if (execute && !hold_write && result_area) begin
      result_wait <= 1'b1;
    end
  end

  assign result_rd_addr = hold_addr[8:0];

  // Decode a channel number, none for a number without a tile
  function automatic logic [CHANNELS-1:0] decode_channel(input logic [3:0] channel);
    logic [CHANNELS-1:0] select;
    select = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      select[index] = (channel == 4'(index));
    end
    return select;
  endfunction

  // Write the control registers
  // One gate opens for every core write, and the address decode chooses the register that loads.
  logic configuration_clk;

  tlt_clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (write_core | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      tx_enable     <= 1'b0;
      canc_enable   <= 1'b0;
      steer_enable  <= 1'b0;
      irq_mask      <= 6'd0;
      epoch_len     <= RESET_EPOCH_LEN;
      fe_gain       <= 3'd0;
      canc_delay    <= RESET_CANC_DELAY;
      canc_step     <= RESET_CANC_STEP;
      steer_select  <= RESET_STEER_SELECT;
      steer_gain    <= RESET_STEER_GAIN;
      steer_min_mag <= RESET_STEER_MIN_MAG;
      lock_config   <= RESET_LOCK_CONFIG;
      tx_carr_fcw   <= 32'd0;
      tx_code_fcw   <= RESET_TX_CODE_FCW;
      tx_prn        <= RESET_TX_PRN;
      tx_amplitude  <= RESET_TX_AMPLITUDE;
      pps_width     <= RESET_PPS_WIDTH;
      scratch       <= 32'd0;
    end else begin
      case (hold_addr[5:0])
        ADDR_CTRL: begin
          run          <= hold_wdata[0];
          tx_enable    <= hold_wdata[1];
          canc_enable  <= hold_wdata[2];
          steer_enable <= hold_wdata[3];
        end
        ADDR_IRQ_MASK:      irq_mask      <= hold_wdata[5:0];
        ADDR_EPOCH_LEN:     epoch_len     <= hold_wdata[15:0];
        ADDR_FE_GAIN:       fe_gain       <= hold_wdata[2:0];
        ADDR_CANC_DELAY:    canc_delay    <= hold_wdata[11:0];
        ADDR_CANC_STEP:     canc_step     <= hold_wdata[2:0];
        ADDR_STEER_SELECT:  steer_select  <= hold_wdata[7:0];
        ADDR_STEER_GAIN:    steer_gain    <= hold_wdata[11:0];
        ADDR_STEER_MIN_MAG: steer_min_mag <= hold_wdata[15:0];
        ADDR_LOCK_CONFIG:   lock_config   <= hold_wdata[11:0];
        ADDR_TX_CARR_FCW:   tx_carr_fcw   <= hold_wdata;
        ADDR_TX_CODE_FCW:   tx_code_fcw   <= hold_wdata;
        ADDR_TX_PRN:        tx_prn        <= hold_wdata[7:0];
        ADDR_TX_AMPLITUDE:  tx_amplitude  <= hold_wdata[8:0];
        ADDR_PPS_WIDTH:     pps_width     <= hold_wdata[9:0];
        ADDR_SCRATCH:       scratch       <= hold_wdata;
        default: ;
      endcase
    end
  end

  assign master_chan = steer_select[3:0];
  assign own_chan    = steer_select[7:4];

  // Decode the prompt selects as STEER_SELECT is written, so that the steering loop's prompt multiplexer
  // sees one register level and no decoder
  always_ff @(posedge configuration_clk or negedge rst_n) begin
    if (!rst_n) begin
      master_select <= decode_channel(RESET_STEER_SELECT[3:0]);
      own_select    <= decode_channel(RESET_STEER_SELECT[7:4]);
    end else if (hold_addr[5:0] == ADDR_STEER_SELECT) begin
      master_select <= decode_channel(hold_wdata[3:0]);
      own_select    <= decode_channel(hold_wdata[7:4]);
    end
  end
  assign steer_kp    = steer_gain[3:0];
  assign steer_ki    = steer_gain[7:4];
  assign steer_kc    = steer_gain[11:8];
  assign lock_window = lock_config[7:0];
  assign lock_epochs = lock_config[11:8];
  assign tx_prn_a    = tx_prn[3:0];
  assign tx_prn_b    = tx_prn[7:4];

  // Pulse the command bits
  // A second ADC-domain reset is not started while one is running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      canc_clear      <= 1'b0;
      adc_reset_start <= 1'b0;
    end else begin
      canc_clear      <= write_core && (hold_addr[5:0] == ADDR_CTRL) && hold_wdata[4];
      adc_reset_start <= write_core && (hold_addr[5:0] == ADDR_CTRL) && hold_wdata[5] && !adc_reset_busy;
    end
  end

  // Flag a late read word once per frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_seen <= 1'b0;
    end else begin
      late_seen <= late_sync;
    end
  end

  // Keep the sticky status bits
  // A bit set by hardware in the cycle of a write 1 to clear stays set.
  assign status_set = {
    late_sync && !late_seen && !frame_blocked,
    lock_change,
    claim_overrun,
    result_ready,
    fifo_underflow,
    fifo_overflow
  };

  assign status_clear = (write_core && (hold_addr[5:0] == ADDR_STATUS)) ? hold_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= 6'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  assign irq = |(status_sticky & irq_mask);

  // Stamp the latency markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  assign rx_elapsed = cycle_count - rx_stamp;

  logic rx_stamp_clk;
  logic rx_latency_clk;
  logic steer_latency_clk;
  logic tx_stamp_clk;
  logic tx_latency_clk;

  tlt_clock_gate u_rx_stamp_gate (
    .clk         (clk),
    .enable      (rx_epoch | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rx_stamp_clk)
  );

  tlt_clock_gate u_rx_latency_gate (
    .clk         (clk),
    .enable      (prm_seen | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rx_latency_clk)
  );

  tlt_clock_gate u_steer_latency_gate (
    .clk         (clk),
    .enable      (fcw_loaded | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (steer_latency_clk)
  );

  tlt_clock_gate u_tx_stamp_gate (
    .clk         (clk),
    .enable      (code_period_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tx_stamp_clk)
  );

  tlt_clock_gate u_tx_latency_gate (
    .clk         (clk),
    .enable      (dac_mark | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tx_latency_clk)
  );

  always_ff @(posedge rx_stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stamp <= 16'd0;
    end else begin
      rx_stamp <= cycle_count;
    end
  end

  always_ff @(posedge rx_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_rx <= 16'd0;
    end else begin
      lat_rx <= rx_elapsed - 16'd2;
    end
  end

  always_ff @(posedge steer_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_steer <= 16'd0;
    end else begin
      lat_steer <= rx_elapsed;
    end
  end

  always_ff @(posedge tx_stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_stamp <= 16'd0;
    end else begin
      tx_stamp <= cycle_count;
    end
  end

  always_ff @(posedge tx_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_tx <= 16'd0;
    end else begin
      lat_tx <= cycle_count - tx_stamp;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    if (core_area) begin
      case (hold_addr[5:0])
        ADDR_ID:            read_value = CHIP_ID;
        ADDR_CTRL:          read_value = {28'd0, steer_enable, canc_enable, tx_enable, run};
        ADDR_STATUS:        read_value = {19'd0, newest_bank, claimed, adc_reset_busy, slot_running, lock, 2'd0, status_sticky};
        ADDR_IRQ_MASK:      read_value = {26'd0, irq_mask};
        ADDR_EPOCH_LEN:     read_value = {16'd0, epoch_len};
        ADDR_EPOCH_COUNT:   read_value = epoch_count;
        ADDR_FE_GAIN:       read_value = {29'd0, fe_gain};
        ADDR_GAIN_CLIP:     read_value = {16'd0, gain_clip};
        ADDR_GAIN_MAG:      read_value = gain_mag;
        ADDR_CANC_DELAY:    read_value = {20'd0, canc_delay};
        ADDR_CANC_STEP:     read_value = {29'd0, canc_step};
        ADDR_STEER_SELECT:  read_value = {24'd0, steer_select};
        ADDR_STEER_GAIN:    read_value = {20'd0, steer_gain};
        ADDR_STEER_MIN_MAG: read_value = {16'd0, steer_min_mag};
        ADDR_LOCK_CONFIG:   read_value = {20'd0, lock_config};
        ADDR_TX_CARR_FCW:   read_value = tx_carr_fcw;
        ADDR_TX_CODE_FCW:   read_value = tx_code_fcw;
        ADDR_TX_PRN:        read_value = {24'd0, tx_prn};
        ADDR_TX_AMPLITUDE:  read_value = {23'd0, tx_amplitude};
        ADDR_STEER_FREQ:    read_value = steer_carr_freq;
        ADDR_STEER_PHASE:   read_value = {15'd0, steer_phase};
        ADDR_STEER_CODE:    read_value = steer_code_freq;
        ADDR_PPS_WIDTH:     read_value = {22'd0, pps_width};
        ADDR_LAT_RX:        read_value = {16'd0, lat_rx};
        ADDR_LAT_STEER:     read_value = {16'd0, lat_steer};
        ADDR_LAT_TX:        read_value = {16'd0, lat_tx};
        ADDR_EPOCH_CYCLES:  read_value = {12'd0, epoch_cycles};
        ADDR_SCRATCH:       read_value = scratch;
        default:            read_value = 32'd0;
      endcase
    end
  end

  // Return read data with an acknowledge toggle
  // The data reset value is the late word, so an acknowledge edge caused by a core reset in mid-frame
  // still shows the host a late word. The gate opens only during the reset, never for an edge after it.
  logic read_data_clk;

  tlt_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_now | (result_wait & result_rd_ack) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data    <= LATE_WORD;
      ack_toggle <= 1'b0;
    end else begin
      rd_data    <= read_now ? read_value : result_rd_data;
      ack_toggle <= ~ack_toggle;
    end
  end

  // Act on each request toggle exactly once
  logic in_reset;

  assign in_reset = !rst_n;

  request_taken_once: assert property (@(posedge clk) disable iff (in_reset)
    !$past(new_request) || ((req_seen == $past(req_sync)) && !new_request));

  request_executed_once: assert property (@(posedge clk) disable iff (in_reset)
    !execute || $past(new_request, 4));

  result_ack_requested: assert property (@(posedge clk) disable iff (in_reset)
    !result_rd_ack || result_wait);

endmodule
