// Chenille-TLT chip testbench

`timescale 1ns/1ps

module tlt_chip_tb;

  import tlt_bench_pkg::*;

  // Core registers
  localparam logic [14:0] ID = 15'h00;
  localparam logic [14:0] CTRL = 15'h01;
  localparam logic [14:0] STATUS = 15'h02;
  localparam logic [14:0] IRQ_MASK = 15'h03;
  localparam logic [14:0] EPOCH_LEN = 15'h04;
  localparam logic [14:0] EPOCH_COUNT = 15'h05;
  localparam logic [14:0] FE_GAIN = 15'h06;
  localparam logic [14:0] GAIN_CLIP = 15'h07;
  localparam logic [14:0] GAIN_MAG = 15'h08;
  localparam logic [14:0] CANC_DELAY = 15'h09;
  localparam logic [14:0] CANC_STEP = 15'h0A;
  localparam logic [14:0] STEER_SELECT = 15'h0B;
  localparam logic [14:0] STEER_GAIN = 15'h0C;
  localparam logic [14:0] STEER_MIN_MAG = 15'h0D;
  localparam logic [14:0] LOCK_CONFIG = 15'h0E;
  localparam logic [14:0] TX_CARR_FCW = 15'h0F;
  localparam logic [14:0] TX_CODE_FCW = 15'h10;
  localparam logic [14:0] TX_PRN = 15'h11;
  localparam logic [14:0] TX_AMPLITUDE = 15'h12;
  localparam logic [14:0] STEER_FREQ = 15'h13;
  localparam logic [14:0] STEER_PHASE = 15'h14;
  localparam logic [14:0] STEER_CODE = 15'h15;
  localparam logic [14:0] PPS_WIDTH = 15'h16;
  localparam logic [14:0] LAT_RX = 15'h17;
  localparam logic [14:0] LAT_STEER = 15'h18;
  localparam logic [14:0] LAT_TX = 15'h19;
  localparam logic [14:0] EPOCH_CYCLES = 15'h1A;
  localparam logic [14:0] SCRATCH = 15'h1B;
  localparam logic [14:0] RESULTS = 15'h1000;

  // Control and status bits
  localparam logic [31:0] RUN = 32'h01;
  localparam logic [31:0] TX_ENABLE = 32'h02;
  localparam logic [31:0] CANC_ENABLE = 32'h04;
  localparam logic [31:0] STEER_ENABLE = 32'h08;
  localparam logic [31:0] CANC_CLEAR = 32'h10;
  localparam logic [31:0] ADC_RESET = 32'h20;
  localparam int FIFO_OVERFLOW = 0;
  localparam int FIFO_UNDERFLOW = 1;
  localparam int RESULT_READY = 2;
  localparam int CLAIM_OVERRUN = 3;
  localparam int LOCK_CHANGE = 4;
  localparam int SPI_LATE = 5;
  localparam int LOCK = 8;
  localparam int SLOT_RUNNING = 9;
  localparam int ADC_RESET_BUSY = 10;
  localparam int NEWEST_BANK = 12;

  // Channel tiles on the chip, and the result words they fill
  localparam int CHANNELS = 6;
  localparam int BANK_WORDS = 8 + 8 * CHANNELS;

  // Plan latencies
  localparam int PLAN_RX_LATENCY = 5;
  localparam int PLAN_STEER_LATENCY = 18;
  localparam int PLAN_TX_LATENCY = 5;

  // Pads
  logic       clk;
  logic       adc_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [7:0] adc_i;
  logic [7:0] adc_q;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic [9:0] dac_data;
  logic       dac_clk;
  logic [2:0] fe_gain;
  logic       pps;
  logic       lock;
  logic       irq;

  tlt_chip dut (
    .clk       (clk),
    .adc_clk   (adc_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .dac_data  (dac_data),
    .dac_clk   (dac_clk),
    .fe_gain   (fe_gain),
    .pps       (pps),
    .lock      (lock),
    .irq       (irq)
  );

  tlt_spi_host u_spi (
    .test_clk (clk),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  tlt_adc_source u_adc (
    .adc_clk (adc_clk),
    .adc_i   (adc_i),
    .adc_q   (adc_q)
  );

  tlt_dac_monitor u_dac (
    .clk      (clk),
    .dac_clk  (dac_clk),
    .dac_data (dac_data)
  );

  // Run settings
  realtime period_ns = 7.14;
  string   test_name = "workload";
  string   cases_dir = "tests/cases/";
  realtime watchdog_ns = 1.0e6;
  bit      clock_ready = 1'b0;
  bit      run_done = 1'b0;
  int      errors = 0;
  longint  cycle = 0;

  // Register shadows
  logic [31:0] ctrl = 32'h0;
  bit          run_stopped = 1'b0;
  int          epoch_len = 35000;
  int          steer_master = 0;
  int          steer_own = 1;

  // Expected state of the channels and the steering loop
  channel_model  channels [CHANNELS];
  channel_model  predicted [CHANNELS];
  steering_model loop_model;
  int            predicted_epoch = 0;
  int            epoch_base = 0;
  logic [15:0]   run_sample = 16'h0000;
  logic [47:0]   expect_dump [CHANNELS][8];
  logic [31:0]   expect_clip = 0;
  logic [31:0]   expect_mag = 0;
  bit            incomplete_epoch [int];

  // Data of the last register check
  logic [31:0] register_data = 32'h0;

  // Words of the last result read
  logic [63:0] bank [0:BANK_WORDS-1];
  int          bank_epoch = 0;

  // Report a failed check
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 40) $display("%0.1f ns ERROR: %s", $realtime, text);
  endfunction

  // Print progress
  function automatic void note(input string text);
    $display("%0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  // Compare two values
  function automatic void expect_equal(input string what, input longint seen, input longint expected);
    if (seen != expected) fail($sformatf("%s is %0h, expected %0h", what, seen, expected));
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clock_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    wait (clock_ready);
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Wait a number of core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Keep the model in step with a register write
  function automatic void note_write(input logic [14:0] address, input logic [31:0] data);
    if (address == CTRL && data[1]) u_dac.enable_written = 1'b1;
    if (address == CTRL && ctrl[0] && !data[0]) run_stopped = 1'b1;
    if (address == CTRL) ctrl = data & 32'h0F;
    if (address == EPOCH_LEN) epoch_len = int'(data[15:0]);
    if (address == STEER_SELECT) begin
      steer_master = int'(data[3:0]);
      steer_own = int'(data[7:4]);
    end
    if (address == STEER_GAIN) begin
      loop_model.kp = int'(data[3:0]);
      loop_model.ki = int'(data[7:4]);
      loop_model.kc = int'(data[11:8]);
    end
    if (address == STEER_MIN_MAG) loop_model.min_mag = int'(data[15:0]);
    if (address == LOCK_CONFIG) begin
      loop_model.lock_window = int'(data[7:0]);
      loop_model.lock_epochs = int'(data[11:8]);
    end
    if (address >= 15'h100 && address < 15'h100 + 15'(16 * CHANNELS)) begin
      channels[(address - 15'h100) >> 4].write(int'(address[3:0]), data);
    end
  endfunction

  // Compare a read register under a mask
  function automatic void compare_register(input logic [14:0] address, input logic [31:0] data, input logic [31:0] mask,
                                           input logic [31:0] expected, input string what);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %0h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endfunction

  // Register accesses, posted to the SPI host so that each call site stays small
  task automatic reg_write(input logic [14:0] address, input logic [31:0] data);
    u_spi.write(address, data);
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] data);
    u_spi.read(address, data);
  endtask

  task automatic reg_expect(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    u_spi.read(address, register_data);
    compare_register(address, register_data, mask, expected, what);
  endtask

  // Read STATUS
  task automatic read_status(output logic [31:0] data);
    u_spi.read(STATUS, data);
  endtask

  // Clear sticky status bits
  task automatic clear_status(input logic [31:0] bits);
    u_spi.write(STATUS, bits);
  endtask

  // Poll STATUS until a bit is set
  task automatic wait_status(input int bit_index, input realtime timeout_ns, output bit seen);
    logic [31:0] data;
    realtime     limit;
    limit = $realtime + timeout_ns;
    seen = 1'b0;
    while ($realtime < limit) begin
      u_spi.read(STATUS, data);
      if (data[bit_index]) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // Wait for the next result bank and clear result_ready
  task automatic wait_result(input string what);
    bit seen;
    wait_status(RESULT_READY, 16.0 * epoch_len * period_ns + 50000.0, seen);
    if (!seen) fail({"no result_ready ", what});
    clear_status(32'h1 << RESULT_READY);
  endtask

  // Wait for an epoch that ends after this call
  task automatic wait_fresh_result(input string what);
    clear_status(32'h1 << RESULT_READY);
    wait_result(what);
  endtask

  // Wait for irq with a timeout
  task automatic wait_irq(input realtime timeout_ns, output bit seen);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (irq !== 1'b1 && $realtime < limit) #(period_ns);
    seen = irq === 1'b1;
  endtask

  // Apply the chip reset with the ADC running
  task automatic chip_reset();
    int first_rise;
    u_dac.armed = 1'b0;
    u_dac.tracking = 1'b0;
    u_dac.arc_tracking = 1'b0;
    rst_n = 1'b0;
    wait_cycles(20);
    #(0.37 * period_ns);
    rst_n = 1'b1;

    // Release away from an edge, so the dac_clk register rises first at the third edge
    first_rise = 0;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk);
      #(0.5 * period_ns);
      if (first_rise == 0 && dac_clk === 1'b1) first_rise = edge_number;
    end
    if (first_rise != 3) fail($sformatf("dac_clk rose first at clk edge %0d after rst_n, expected 3", first_rise));
    u_dac.rearm();
    ctrl = 32'h0;
    run_stopped = 1'b0;
    epoch_len = 35000;
    steer_master = 0;
    steer_own = 1;
    for (int k = 0; k < CHANNELS; k++) channels[k] = new(k);
    loop_model = new();
    incomplete_epoch.delete();

    // Outputs after reset
    if (lock !== 1'b0) fail($sformatf("lock is %b after reset", lock));
    if (irq !== 1'b0) fail($sformatf("irq is %b after reset", irq));
    if (pps !== 1'b1) fail($sformatf("pps is %b after reset, expected high for the first PPS_WIDTH code periods", pps));
    if (fe_gain !== 3'b000) fail($sformatf("fe_gain is %b after reset", fe_gain));
    if (dac_data !== 10'h000) fail($sformatf("dac_data is %h after reset", dac_data));
  endtask

  // Configure one channel
  task automatic channel_setup(input int number, input logic [31:0] control, input logic [31:0] code_fcw,
                               input logic [31:0] carr_fcw, input logic [31:0] phase);
    logic [14:0] base;
    base = 15'h100 + 15'(16 * number);
    reg_write(base + 1, code_fcw);
    reg_write(base + 2, carr_fcw);
    reg_write(base + 4, phase);
    reg_write(base + 0, control);
  endtask

  // Transmit configuration, with the DAC checker started from the NCOs' reset state
  task automatic tx_setup(input logic [31:0] carr_fcw, input logic [31:0] code_fcw, input logic [7:0] prn,
                          input int amplitude, input bit track);
    reg_write(TX_CARR_FCW, carr_fcw);
    reg_write(TX_CODE_FCW, code_fcw);
    reg_write(TX_PRN, {24'h0, prn});
    reg_write(TX_AMPLITUDE, 32'(amplitude));
    if (track) u_dac.track_start(carr_fcw, code_fcw, int'(prn[3:0]), int'(prn[7:4]), amplitude);
  endtask

  // Start a run: snapshot the channel models and note the epoch number
  // A run stop before is taken to fall inside an epoch, which disturbs every channel in the first epoch. The
  // fresh models hold no sums, so a caller restarts each enabled channel after such a stop.
  task automatic start_run(input logic [31:0] control);
    logic [31:0] data;
    reg_write(CTRL, control | RUN);
    for (int k = 0; k < CHANNELS; k++) begin
      predicted[k] = new channels[k];
      predicted[k].disturbed = run_stopped;
    end
    run_stopped = 1'b0;
    predicted_epoch = 0;
    reg_read(EPOCH_COUNT, data);
    epoch_base = int'(data);
    incomplete_epoch.delete();
    note($sformatf("run started at epoch %0d, EPOCH_LEN %0d, CTRL %h", epoch_base, epoch_len, control | RUN));
  endtask

  // Sample components
  function automatic int sample_i(input logic [15:0] sample);
    return int'($signed(sample[15:8]));
  endfunction

  function automatic int sample_q(input logic [15:0] sample);
    return int'($signed(sample[7:0]));
  endfunction

  // Prompt port of a selected channel, or 0 for a number without a channel
  function automatic int prompt_field(input int number, input int field);
    if (number >= CHANNELS) return 0;
    if (field == 0) return predicted[number].prompt_i;
    if (field == 1) return predicted[number].prompt_q;
    return predicted[number].prompt_phase;
  endfunction

  // Disturbed flag of a selected channel, never set for a number without a channel
  function automatic bit selected_disturbed(input int number);
    if (number >= CHANNELS) return 1'b0;
    return predicted[number].prompt_disturbed;
  endfunction

  function automatic logic [39:0] code_field(input int number);
    if (number >= CHANNELS) return 40'h0;
    return expect_dump[number][6][39:0];
  endfunction

  // ADC edge of the first valid sample while the model takes its samples from the loopback, else -1
  longint loopback_first = -1;

  // Channel writes made while no sample flowed, applied to the model between the two segments below
  logic [14:0] split_address [$];
  logic [31:0] split_data [$];

  function automatic void apply_split_writes();
    while (split_address.size() > 0) begin
      logic [14:0] address;
      logic [31:0] data;
      address = split_address.pop_front();
      data = split_data.pop_front();
      predicted[(address - 15'h100) >> 4].write(int'(address[3:0]), data);
    end
  endfunction

  // Advance the expected state by one epoch of two constant segments
  // Split writes land after the first writes_after samples, by default between the two segments.
  function automatic void predict_epoch(input int count_a, input logic [15:0] sample_a, input int count_b,
                                        input logic [15:0] sample_b, input int writes_after = -1);
    int          s_i;
    int          s_q;
    int          clip;
    longint      mag;
    logic [39:0] code_m;
    logic [39:0] code_o;
    clip = 0;
    mag = 0;
    for (int n = 1; n <= count_a + count_b; n++) begin
      if (n == (writes_after < 0 ? count_a : writes_after) + 1) apply_split_writes();
      s_i = sample_i(n <= count_a ? sample_a : sample_b);
      s_q = sample_q(n <= count_a ? sample_a : sample_b);
      if (loopback_first >= 0) begin
        s_i = sample_i(loopback_sample[(loopback_first + longint'(predicted_epoch) * epoch_len + n - 1) % 65536]);
        s_q = sample_q(loopback_sample[(loopback_first + longint'(predicted_epoch) * epoch_len + n - 1) % 65536]);
      end
      if (s_i == -128 || s_i == 127 || s_q == -128 || s_q == 127) clip++;
      mag += (s_i < 0 ? -s_i : s_i) + (s_q < 0 ? -s_q : s_q);
      for (int k = 0; k < CHANNELS; k++) predicted[k].step(s_i, s_q, s_i, s_q, n == epoch_len / 2);
    end
    for (int k = 0; k < CHANNELS; k++) begin
      for (int w = 0; w < 8; w++) expect_dump[k][w] = predicted[k].word(w);
      predicted[k].epoch_end();
    end
    predicted_epoch = predicted_epoch + 1;
    expect_clip = 32'(clip);
    expect_mag = 32'(mag);
    loop_model.update(ctrl[3], incomplete_epoch.exists(predicted_epoch), prompt_field(steer_master, 0),
                      prompt_field(steer_master, 1), prompt_field(steer_own, 0), prompt_field(steer_own, 1),
                      prompt_field(steer_master, 2), prompt_field(steer_own, 2), code_field(steer_master),
                      code_field(steer_own), steer_master < CHANNELS && steer_own < CHANNELS,
                      selected_disturbed(steer_master) || selected_disturbed(steer_own));
  endfunction

  // Advance the expected state through constant epochs
  function automatic void predict_to(input int relative);
    while (predicted_epoch < relative) predict_epoch(epoch_len, run_sample, 0, 16'h0);
  endfunction

  // Burst-read the first words of the claimed result bank
  task automatic read_bank(input int words);
    u_spi.read_burst(RESULTS, 2 * words);
    for (int w = 0; w < words; w++) bank[w] = {u_spi.burst[2 * w + 1], u_spi.burst[2 * w]};
    bank_epoch = int'(bank[0][31:0]);
  endtask

  // Compare a read bank with the expected epoch
  // The incomplete and overrun flags are checked only when their argument is 0 or 1.
  function automatic void check_bank(input int words, input int incomplete, input int overrun, input string what,
                                     input logic [7:0] skip = 8'h00);
    int relative;
    relative = bank_epoch - epoch_base;
    if (relative < predicted_epoch || relative < 1) begin
      fail($sformatf("%s: bank holds epoch %0d, expected a number above %0d", what, bank_epoch,
                     epoch_base + predicted_epoch - 1));
      return;
    end
    predict_to(relative);
    if (incomplete >= 0) expect_equal({what, ": incomplete flag"}, bank[0][32], incomplete);
    if (overrun >= 0) expect_equal({what, ": claim overrun flag"}, bank[0][33], overrun);
    expect_equal({what, ": word 0 bits 63:34"}, bank[0][63:34], 0);
    expect_equal({what, ": GAIN_CLIP"}, bank[1][31:0], expect_clip);
    expect_equal({what, ": GAIN_MAG"}, bank[1][63:32], expect_mag);
    expect_equal({what, ": measured phase"}, bank[2][31:0], loop_model.phase_field());
    expect_equal({what, ": STEER_FREQ"}, bank[2][63:32], {32'h0, loop_model.freq[31:0]});
    for (int w = 3; w < 8 && w < words; w++) expect_equal($sformatf("%s: word %0d", what, w), bank[w], 0);
    for (int k = 0; k < CHANNELS; k++) begin
      for (int w = 0; w < 8; w++) begin
        if (8 + 8 * k + w < words && !skip[k]) begin
          expect_equal($sformatf("%s: epoch %0d channel %0d word %0d", what, bank_epoch, k, w), bank[8 + 8 * k + w],
                       {16'h0, expect_dump[k][w]});
        end
      end
    end
  endfunction

  // Wait for an epoch, then read and check its bank
  task automatic check_next_epoch(input int words, input int incomplete, input string what);
    wait_result(what);
    read_bank(words);
    check_bank(words, incomplete, -1, what);
    note($sformatf("%s: epoch %0d checked (%0d words)", what, bank_epoch, words));
  endtask

  // Check the steering registers against the model of the last predicted epoch
  task automatic check_steering_registers(input string what);
    reg_expect(STEER_PHASE, 32'h1FFFF, loop_model.phase_field(), {what, ": STEER_PHASE"});
    reg_expect(STEER_FREQ, 32'hFFFFFFFF, loop_model.freq[31:0], {what, ": STEER_FREQ"});
    reg_expect(STEER_CODE, 32'hFFFFFFFF, loop_model.code[31:0], {what, ": STEER_CODE"});
  endtask

  // Common start: reset, epoch length, constant input and two channels
  task automatic basic_setup(input int length, input logic [15:0] sample);
    chip_reset();
    reg_expect(ID, 32'hFFFFFFFF, 32'h544C5401, "ID after reset");
    run_sample = sample;
    u_adc.constant_sample = sample;
    reg_write(EPOCH_LEN, 32'(length));
  endtask

  // Constant input values used by several runs
  localparam logic [15:0] SAMPLE_A = {8'd100, 8'hEC};
  localparam logic [15:0] SAMPLE_B = {8'h80, 8'd30};

  // Read EPOCH_COUNT
  task automatic epoch_now(output int number);
    logic [31:0] data;
    reg_read(EPOCH_COUNT, data);
    number = int'(data);
  endtask

  // Clear a channel's accumulators and reload its carrier phase while CTRL.run is 0
  task automatic channel_restart(input int number, input logic [31:0] phase);
    logic [11:0] control;
    control = channels[number].control;
    reg_write(15'h100 + 15'(16 * number), 32'h0);
    reg_write(15'h104 + 15'(16 * number), phase);
    reg_write(15'h100 + 15'(16 * number), {20'h0, control});
  endtask

  // Check the sticky FIFO bits, the slot and irq after a fault
  task automatic check_fault(input int bit_index, input string what);
    logic [31:0] data;
    read_status(data);
    if (!data[bit_index]) fail($sformatf("%s: STATUS %h lacks bit %0d", what, data, bit_index));
    if (data[1 - bit_index] && bit_index < 2) note($sformatf("%s: STATUS %h also has bit %0d", what, data, 1 - bit_index));
    if (!data[SLOT_RUNNING]) fail($sformatf("%s: slot not running again, STATUS %h", what, data));
    if (irq !== 1'b1) fail($sformatf("%s: irq is %b with the bit enabled", what, irq));
    clear_status(32'h3);
    wait_cycles(8);
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b after the bits were cleared", what, irq));
    reg_expect(STATUS, 32'h3, 32'h0, {what, ": sticky bits after clearing"});
  endtask

  // Compare a burst of all core registers with expected values
  task automatic check_register_burst(input logic [31:0] expected [0:31], input string what);
    u_spi.read_burst(15'h0, 32);
    for (int a = 0; a < 32; a++) begin
      if (a != STATUS && u_spi.burst[a] !== expected[a]) begin
        fail($sformatf("%s: register %0h reads %h, expected %h", what, a, u_spi.burst[a], expected[a]));
      end
    end
  endtask

  // Spi run: register map, frame ends, fast frames, pps and the interrupt
  task automatic run_spi();
    logic [31:0] data;
    logic [31:0] reset_value [0:31];
    logic [31:0] rw_mask [0:31];
    logic [31:0] expected [0:31];
    logic [14:0] unused [12];
    realtime     halves [3];
    bit          seen;
    watchdog_ns = 3.0e6;
    chip_reset();

    // Reset values
    for (int a = 0; a < 32; a++) begin
      reset_value[a] = 32'h0;
      rw_mask[a] = 32'h0;
    end
    reset_value[ID] = 32'h544C5401;
    reset_value[EPOCH_LEN] = 32'h88B8;
    reset_value[CANC_DELAY] = 32'h040;
    reset_value[CANC_STEP] = 32'h4;
    reset_value[STEER_SELECT] = 32'h10;
    reset_value[STEER_GAIN] = 32'h4D9;
    reset_value[STEER_MIN_MAG] = 32'h0100;
    reset_value[LOCK_CONFIG] = 32'h0408;
    reset_value[TX_CODE_FCW] = 32'h0EF70C1D;
    reset_value[TX_PRN] = 32'h062;
    reset_value[TX_AMPLITUDE] = 32'h100;
    reset_value[PPS_WIDTH] = 32'h064;
    rw_mask[IRQ_MASK] = 32'h3F;
    rw_mask[EPOCH_LEN] = 32'hFFFF;
    rw_mask[FE_GAIN] = 32'h7;
    rw_mask[CANC_DELAY] = 32'hFFF;
    rw_mask[CANC_STEP] = 32'h7;
    rw_mask[STEER_SELECT] = 32'hFF;
    rw_mask[STEER_GAIN] = 32'hFFF;
    rw_mask[STEER_MIN_MAG] = 32'hFFFF;
    rw_mask[LOCK_CONFIG] = 32'hFFF;
    rw_mask[TX_CARR_FCW] = 32'hFFFFFFFF;
    rw_mask[TX_CODE_FCW] = 32'hFFFFFFFF;
    rw_mask[TX_PRN] = 32'hFF;
    rw_mask[TX_AMPLITUDE] = 32'h1FF;
    rw_mask[PPS_WIDTH] = 32'h3FF;
    rw_mask[SCRATCH] = 32'hFFFFFFFF;
    note("reset values");
    reg_expect(STATUS, 32'h1F3F, 32'h0200, "STATUS after reset");
    check_register_burst(reset_value, "after reset");
    u_spi.read_burst(RESULTS, 16);
    for (int w = 0; w < 16; w++) begin
      if (u_spi.burst[w] !== 32'h0) fail($sformatf("result word half %0d reads %h before any epoch", w, u_spi.burst[w]));
    end

    // Writable bits: ones, then zeros, then the reset values, each followed by one burst
    note("register masks");
    for (int a = 0; a < 32; a++) if (a != CTRL && a != STATUS) reg_write(15'(a), 32'hFFFFFFFF);
    if (fe_gain !== 3'b111) fail($sformatf("fe_gain pins %b after FE_GAIN 7", fe_gain));
    for (int a = 0; a < 32; a++) expected[a] = rw_mask[a] == 0 ? reset_value[a] : rw_mask[a];
    check_register_burst(expected, "after writing ones");
    for (int a = 0; a < 32; a++) if (a != CTRL && a != STATUS) reg_write(15'(a), 32'h0);
    if (fe_gain !== 3'b000) fail($sformatf("fe_gain pins %b after FE_GAIN 0", fe_gain));
    for (int a = 0; a < 32; a++) expected[a] = rw_mask[a] == 0 ? reset_value[a] : 32'h0;
    check_register_burst(expected, "after writing zeros");
    for (int a = 0; a < 32; a++) if (rw_mask[a] != 0) reg_write(15'(a), reset_value[a]);
    reg_write(SCRATCH, 32'hA5C3_5A3C);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'hA5C3_5A3C, "SCRATCH pattern");
    reg_write(STATUS, 32'hFFFFFFFF);
    reg_expect(STATUS, 32'h003F, 32'h0, "STATUS after writing ones");
    reg_write(CTRL, 32'h1D);
    reg_expect(CTRL, 32'hFFFFFFFF, 32'h0D, "CTRL after writing canc_clear");
    reg_write(CTRL, 32'h0);
    reg_expect(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after writing zeros");

    // Unused addresses read 0 and take no write
    note("unused addresses");
    reg_write(SCRATCH, 32'h0);
    reg_write(15'h003F, 32'hFFFFFFFF);
    reg_write(15'h0041, 32'hFFFFFFFF);
    reg_write(15'h401B, 32'hFFFFFFFF);
    reg_write(15'h101B, 32'hFFFFFFFF);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h0, "SCRATCH after writes to unused addresses");
    reg_expect(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after writes to unused addresses");
    unused = '{15'h001C, 15'h003F, 15'h0040, 15'h0041, 15'h00FF, 15'h0100, 15'h0112, 15'h01FF, 15'h0FFF, 15'h1200,
               15'h4001, 15'h7FFF};
    for (int i = 0; i < 12; i++) reg_expect(unused[i], 32'hFFFFFFFF, 32'h0, $sformatf("unused address %h", unused[i]));
    u_spi.read_burst(15'h7FFF, 2);
    if (u_spi.burst[0] !== 32'h0 || u_spi.burst[1] !== 32'h544C5401) begin
      fail($sformatf("burst from 7FFF reads %h %h, expected the wrap to ID", u_spi.burst[0], u_spi.burst[1]));
    end

    // Write frames and the end of the trailer
    note("chip select raised 5 ns after the trailer");
    u_spi.write_frame(SCRATCH, 32'hC0FF_EE05, 56, 5.0);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'hC0FF_EE05, "write with spi_cs_n 5 ns after the trailer");
    u_spi.write_frame(FE_GAIN, 32'h5, 56, 5.0);
    wait_cycles(10);
    if (fe_gain !== 3'b101) fail($sformatf("fe_gain pins %b after a write ended 5 ns after the trailer", fe_gain));
    note("frames that end before or just after edge 49");
    u_spi.write_frame(SCRATCH, 32'h1111_1111, 48, 40.0);
    u_spi.write_frame(SCRATCH, 32'h2222_2222, 30, 40.0);
    u_spi.write_frame(SCRATCH, 32'h3333_3333, 49, 5.0);
    u_spi.write_frame(FE_GAIN, 32'h2, 49, 10.0);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'hC0FF_EE05, "SCRATCH after frames that end by 20 ns after edge 49");
    reg_expect(FE_GAIN, 32'hFFFFFFFF, 32'h5, "FE_GAIN after a frame that ends 10 ns after edge 49");
    if (fe_gain !== 3'b101) fail($sformatf("fe_gain pins %b after a frame cut at edge 49", fe_gain));
    note("frames that end 60 ns or more after edge 49");
    u_spi.write_frame(SCRATCH, 32'h4444_4444, 49, 100.0);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h4444_4444, "SCRATCH after a frame that ends 100 ns after edge 49");
    u_spi.write_frame(FE_GAIN, 32'h3, 52, 5.0);
    reg_expect(FE_GAIN, 32'hFFFFFFFF, 32'h3, "FE_GAIN after a frame cut inside the trailer");
    u_spi.write_frame(SCRATCH, 32'h5555_AAAA, 80, 40.0);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5555_AAAA, "SCRATCH after an 80-bit write frame");

    // Fast read frames outrun the core
    note("read frames faster than the turnaround allows");
    halves = '{2.5, 5.0, 12.5};
    for (int i = 0; i < 3; i++) begin
      logic [31:0] first_word;
      logic [31:0] second_word;
      logic [31:0] status_word;
      u_spi.half_period_ns = halves[i];
      u_spi.mosi_delay_ns = halves[i] * 0.4;
      u_spi.cs_delay_ns = halves[i] * 0.8;
      u_spi.read_burst(ID, 2);
      u_spi.half_period_ns = 50.0;
      u_spi.mosi_delay_ns = 30.0;
      u_spi.cs_delay_ns = 40.0;
      first_word = u_spi.burst[0];
      second_word = u_spi.burst[1];
      reg_read(STATUS, status_word);
      note($sformatf("burst at a %0.1f ns half period reads %h %h, STATUS %h", halves[i], first_word, second_word,
                     status_word));
      if (first_word == 32'hDEADDEAD) begin
        if (!status_word[SPI_LATE]) fail("a late read did not set STATUS.spi_late");
        if (second_word != 32'hDEADDEAD) fail("the word after a late word is not DEADDEAD");
      end else if (first_word == 32'h544C5401) begin
        if (status_word[SPI_LATE] != (second_word == 32'hDEADDEAD)) fail("STATUS.spi_late and the data disagree");
        if (second_word != 32'hDEADDEAD && second_word != 32'h0) fail($sformatf("fast read of CTRL gives %h", second_word));
      end else begin
        fail($sformatf("fast read of ID gives %h", first_word));
      end
      if (i == 0 && first_word != 32'hDEADDEAD) fail("a read with a 40 ns turnaround was not late");
      if (status_word[SPI_LATE]) begin
        reg_write(IRQ_MASK, 32'h1 << SPI_LATE);
        wait_cycles(4);
        if (irq !== 1'b1) fail("irq low with spi_late set and enabled");
        clear_status(32'h1 << SPI_LATE);
        wait_cycles(4);
        if (irq !== 1'b0) fail("irq high after spi_late was cleared");
        reg_write(IRQ_MASK, 32'h0);
      end
    end

    // Pulse per second over one fast code period
    note("pps with PPS_WIDTH 0 and 1");
    reg_write(PPS_WIDTH, 32'd0);
    wait_cycles(8);
    if (pps !== 1'b0) fail("pps high with PPS_WIDTH 0");
    reg_write(PPS_WIDTH, 32'd1);
    wait_cycles(8);
    if (pps !== 1'b1) fail("pps low in the first code period with PPS_WIDTH 1");
    tx_setup(32'h0, 32'hFFFF_FFFF, 8'h62, 256, 1'b1);
    reg_write(CTRL, TX_ENABLE);
    #(2000.0 * 4.0 * period_ns);
    if (pps !== 1'b1) fail("pps fell before the first code period ended");
    #(100.0 * 4.0 * period_ns);
    if (pps !== 1'b0) fail("pps still high after the first code period");
    reg_expect(LAT_TX, 32'hFFFFFFFF, 32'(PLAN_TX_LATENCY), "LAT_TX");

    // Result strobes and the interrupt mask, with the shortest epochs that the dump chain keeps up with
    note("result_ready and irq with 32-sample epochs");
    run_sample = {8'd3, 8'hFB};
    u_adc.constant_sample = run_sample;
    reg_write(EPOCH_LEN, 32'd32);
    reg_write(CTRL, TX_ENABLE | RUN);
    wait_status(RESULT_READY, 20000.0, seen);
    if (!seen) fail("no result_ready with 32-sample epochs");
    if (irq !== 1'b0) fail("irq high with IRQ_MASK 0");
    reg_write(IRQ_MASK, 32'h1 << RESULT_READY);
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with result_ready set and enabled");
    reg_expect(STATUS, 32'h1 << SLOT_RUNNING, 32'h1 << SLOT_RUNNING, "slot with 32-sample epochs");
    reg_expect(GAIN_MAG, 32'hFFFFFFFF, 32'd32 * 8, "GAIN_MAG of 32 samples of (3, -5)");
    reg_expect(GAIN_CLIP, 32'hFFFFFFFF, 32'd0, "GAIN_CLIP of 32 samples of (3, -5)");
    reg_expect(EPOCH_CYCLES, 32'hFFFFFFFF, 32'd128, "EPOCH_CYCLES of 32-sample epochs");
    reg_expect(LAT_RX, 32'hFFFFFFFF, 32'(PLAN_RX_LATENCY), "LAT_RX");
    reg_read(EPOCH_COUNT, data);
    begin
      logic [31:0] later;
      u_spi.read(EPOCH_COUNT, later);
      if (later - data < 32'd6 || later - data > 32'd7) begin
        fail($sformatf("EPOCH_COUNT moved from %0d to %0d in one frame", data, later));
      end
    end
    reg_write(CTRL, TX_ENABLE);
    wait_cycles(100);
    reg_read(EPOCH_COUNT, data);
    begin
      logic [31:0] later;
      u_spi.read(EPOCH_COUNT, later);
      if (later != data) fail($sformatf("EPOCH_COUNT moved from %0d to %0d with CTRL.run 0", data, later));
    end
    clear_status(32'h3F);
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high after STATUS was cleared");

    // A read frame that starts in reset returns DEADDEAD without spi_late
    note("read frame during a chip reset");
    fork
      u_spi.read(ID, data);
      begin
        #(500.0);
        rst_n = 1'b0;
        u_dac.armed = 1'b0;
        u_dac.tracking = 1'b0;
        #(1000.0);
        rst_n = 1'b1;
      end
    join
    if (data !== 32'hDEADDEAD) fail($sformatf("read frame spanning a chip reset gives %h", data));
    u_dac.rearm();
    reg_expect(STATUS, 32'h1 << SPI_LATE, 32'h0, "spi_late after a read in reset");
    reg_expect(IRQ_MASK, 32'hFFFFFFFF, 32'h0, "IRQ_MASK after the chip reset");
  endtask

  // Set up traffic for the reset run: two channels with frozen code NCOs
  // Both carriers start on the angle of a table entry. Channel 0 stands still there and channel 1 turns by a
  // quarter turn a sample, so every sample meets an entry at its own angle and the wipe-off error stays 0. A phase
  // reload leaves that error, and the run reloads the phases after a stop whose sample count the bench can't see.
  task automatic resets_traffic();
    channel_setup(0, 32'h621, 32'h0, 32'h0, 32'h280B_0000);
    channel_setup(1, 32'h731, 32'h0, 32'hC000_0000, 32'h05C8_0000);
    tx_setup(32'h00C0_0000, 32'h0EF7_0C1D, 8'h62, 256, 1'b1);
  endtask

  // Resets run: chip reset, ADC-domain reset and SPI frame reset, each in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    int          count_b;
    int          count_a;
    int          last_epoch;
    int          relative;
    watchdog_ns = 3.0e6;

    // Traffic before the chip reset
    basic_setup(1000, SAMPLE_A);
    resets_traffic();
    start_run(TX_ENABLE);
    check_next_epoch(16, 0, "traffic before the chip reset");

    // Chip reset in the middle of a write frame, then a frame that starts in reset
    note("rst_n asserted in the middle of a write frame");
    fork
      u_spi.write(SCRATCH, 32'h1111_0000);
      begin
        #(3000.0);
        rst_n = 1'b0;
        u_dac.armed = 1'b0;
        u_dac.tracking = 1'b0;
      end
    join
    note("a write frame that starts during reset and ends after it");
    fork
      u_spi.write(FE_GAIN, 32'h6);
      begin
        #(2000.0);
        rst_n = 1'b1;
      end
    join
    wait_cycles(4);
    u_dac.rearm();
    u_spi.write(SCRATCH, 32'h5CA1_AB1E);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h5CA1_AB1E, "first write after the chip reset");
    reg_expect(FE_GAIN, 32'hFFFFFFFF, 32'h0, "FE_GAIN after a write frame that began in reset");
    if (fe_gain !== 3'b000) fail($sformatf("fe_gain pins %b after a write frame that began in reset", fe_gain));
    reg_expect(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after the chip reset");
    reg_expect(EPOCH_COUNT, 32'hFFFFFFFF, 32'h0, "EPOCH_COUNT after the chip reset");
    reg_expect(EPOCH_LEN, 32'hFFFFFFFF, 32'h88B8, "EPOCH_LEN after the chip reset");
    reg_expect(STATUS, 32'h073F, 32'h0200, "STATUS after the chip reset");

    // Chip reset, then a write frame 50 ns after rst_n rises
    note("write frame 50 ns after rst_n rises");
    rst_n = 1'b0;
    u_dac.armed = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    #(50.0);
    u_spi.write(SCRATCH, 32'h0000_600D);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h0000_600D, "write frame 50 ns after the chip reset");
    u_dac.rearm();
    ctrl = 32'h0;
    run_stopped = 1'b0;
    for (int k = 0; k < CHANNELS; k++) channels[k] = new(k);
    loop_model = new();

    // Traffic after the chip reset
    run_sample = SAMPLE_A;
    reg_write(EPOCH_LEN, 32'd1000);
    resets_traffic();
    start_run(TX_ENABLE);
    check_next_epoch(16, 0, "traffic after the chip reset");

    // ADC-domain reset with the clock running and CTRL.run set
    note("ADC-domain reset with adc_clk running");
    wait_fresh_result("before the ADC-domain reset");
    epoch_now(last_epoch);
    reg_write(CTRL, ctrl | ADC_RESET);
    u_adc.constant_sample = SAMPLE_B;
    read_status(data);
    if (data[ADC_RESET_BUSY] || !data[SLOT_RUNNING] || data[1:0] != 2'b00) begin
      fail($sformatf("STATUS %h after the ADC-domain reset, expected the slot running and no FIFO fault", data));
    end
    reg_expect(CTRL, 32'hFFFFFFFF, ctrl, "CTRL after the ADC-domain reset");
    wait_result("after the ADC-domain reset");
    read_bank(16);
    relative = bank_epoch - epoch_base;
    if (bank_epoch != last_epoch + 1) fail($sformatf("read epoch %0d, expected %0d", bank_epoch, last_epoch + 1));
    predict_to(relative - 1);
    count_b = int'(bank[1][15:0]);
    count_a = epoch_len - count_b;
    note($sformatf("epoch %0d: %0d samples before the reset, %0d after", bank_epoch, count_a, count_b));
    incomplete_epoch[relative] = 1'b1;
    predict_epoch(count_a, SAMPLE_A, count_b, SAMPLE_B);
    check_bank(16, 1, -1, "epoch with the ADC-domain reset");
    run_sample = SAMPLE_B;
    check_next_epoch(16, 0, "after the ADC-domain reset");
    reg_expect(EPOCH_CYCLES, 32'hFFFFFFFF, 32'(4 * epoch_len), "EPOCH_CYCLES after the ADC-domain reset");

    // ADC-domain reset with the clock stopped and CTRL.run clear, then a run from the first new sample
    note("ADC-domain reset with adc_clk stopped at the first trailer bit");
    u_adc.constant_sample = SAMPLE_A;
    run_sample = SAMPLE_A;
    wait_fresh_result("before the second ADC-domain reset");
    fork
      reg_write(CTRL, TX_ENABLE | ADC_RESET);
      begin
        #(4900.0);
        u_adc.running = 1'b0;
      end
    join
    #(2000.0);
    read_status(data);
    if (data[ADC_RESET_BUSY] || data[SLOT_RUNNING]) begin
      fail($sformatf("STATUS %h with adc_clk stopped after the ADC-domain reset", data));
    end
    channel_restart(0, 32'h97F5_0000);
    channel_restart(1, 32'h05C8_0000);
    start_run(TX_ENABLE);
    u_adc.constant_sample = SAMPLE_B;
    run_sample = SAMPLE_B;
    #(1000.0);
    u_adc.running = 1'b1;
    wait_result("first epoch after the stopped reset");
    read_bank(16);
    note($sformatf("first epoch after the stopped reset has incomplete flag %0d", bank[0][32]));
    check_bank(16, -1, -1, "first epoch after the stopped reset");
    check_next_epoch(16, 0, "second epoch after the stopped reset");

    // SPI frame reset: a cut frame and a new one after the least gap of 100 ns
    note("spi_cs_n raised in the middle of frames");
    u_spi.gap_ns = 100.0;
    u_spi.write_frame(SCRATCH, 32'h0BAD_F00D, 30, 40.0);
    u_spi.write(SCRATCH, 32'h600D_F00D);
    u_spi.read_cut(EPOCH_LEN, 40);
    reg_expect(EPOCH_LEN, 32'hFFFFFFFF, 32'd1000, "read right after a cut read frame");
    u_spi.read_cut(SCRATCH, 60);
    reg_expect(SCRATCH, 32'hFFFFFFFF, 32'h600D_F00D, "write right after a cut write frame");
    u_spi.write_frame(FE_GAIN, 32'h5, 40, 40.0);
    reg_expect(FE_GAIN, 32'hFFFFFFFF, 32'h0, "FE_GAIN after a frame cut in its data");
    u_spi.gap_ns = 200.0;
    if (fe_gain !== 3'b000) fail($sformatf("fe_gain pins %b after a cut frame", fe_gain));
    check_next_epoch(16, 0, "after the SPI frame resets");
  endtask

  // FIFO run: underflow, overflow and a short stop of adc_clk, each with recovery
  task automatic fifo_fault(input string what, input int bit_index, input realtime period, input bit stop);
    int last_epoch;
    int relative;
    wait_fresh_result({"before ", what});
    epoch_now(last_epoch);
    note(what);
    if (stop) begin
      u_adc.running = 1'b0;
      #(3000.0);
      reg_expect(STATUS, 32'h1 << SLOT_RUNNING, 32'h0, {what, ": slot while adc_clk is stopped"});
      u_adc.running = 1'b1;
    end else begin
      u_adc.period_ns = period;
      #(40.0 * period);
      u_adc.period_ns = 4.0 * period_ns;
    end
    #(1000.0);
    check_fault(bit_index, what);
    wait_result({"after ", what});
    read_bank(24);
    relative = bank_epoch - epoch_base;
    if (bank_epoch != last_epoch + 1) fail($sformatf("%s: read epoch %0d, expected %0d", what, bank_epoch, last_epoch + 1));
    incomplete_epoch[relative] = 1'b1;
    check_bank(24, 1, -1, {"epoch with ", what});
    check_next_epoch(24, 0, {"after ", what});
    reg_expect(EPOCH_CYCLES, 32'hFFFFFFFF, 32'(4 * epoch_len), {"EPOCH_CYCLES after ", what});
  endtask

  task automatic run_fifo();
    watchdog_ns = 3.0e6;
    basic_setup(1000, {8'd37, 8'hD3});
    channel_setup(0, 32'h621, 32'h0EF7_0C1D, 32'h00A3_D70A, 32'h0);
    channel_setup(1, 32'h733, 32'h2000_0000, 32'hF123_4567, 32'h8000_0000);
    tx_setup(32'h0100_0000, 32'h0EF7_0C1D, 8'h62, 256, 1'b1);
    reg_write(15'h160, 32'h0);
    reg_write(15'h162, 32'h1234_5678);
    reg_write(15'h174, 32'h0BAD_0BAD);
    reg_write(15'h1F0, 32'h0);
    reg_write(15'h1F4, 32'h8765_4321);
    reg_write(IRQ_MASK, 32'h3);
    start_run(TX_ENABLE);
    check_next_epoch(24, 0, "steady traffic");
    reg_expect(STATUS, 32'h0203, 32'h0200, "STATUS in steady traffic");
    reg_expect(EPOCH_CYCLES, 32'hFFFFFFFF, 32'(4 * epoch_len), "EPOCH_CYCLES in steady traffic");
    if (irq !== 1'b0) fail("irq high in steady traffic");
    fifo_fault("adc_clk stretched by a quarter", FIFO_UNDERFLOW, 5.0 * period_ns, 1'b0);
    fifo_fault("adc_clk shortened by a quarter", FIFO_OVERFLOW, 3.0 * period_ns, 1'b0);
    fifo_fault("adc_clk stopped for 3 us", FIFO_UNDERFLOW, 0.0, 1'b1);
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h0203, 32'h0200, "STATUS at the end");
  endtask

  // Wait for epochs and check the steering registers and the lock pin after each
  task automatic steer_epochs(input int count, input string what);
    int          number;
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      wait_result(what);
      epoch_now(number);
      predict_to(number - epoch_base);
      check_steering_registers($sformatf("%s, epoch %0d", what, number));
      read_status(data);
      if (data[LOCK] !== loop_model.lock) fail($sformatf("%s: STATUS.lock %b, expected %b", what, data[LOCK], loop_model.lock));
      if (lock !== loop_model.lock) fail($sformatf("%s: lock pin %b, expected %b", what, lock, loop_model.lock));
      note($sformatf("%s: epoch %0d theta_e %0d held %0d freq %0d code %0d lock %0d", what, number,
                     loop_model.theta_e, loop_model.held, loop_model.freq, loop_model.code, loop_model.lock));
    end
  endtask

  // Steering traffic: one input seen by a master and an own channel whose NCOs started apart
  task automatic steering_setup(input int master, input int own, input logic [31:0] phase_m,
                                input logic [31:0] phase_o, input int slew);
    channel_setup(master, 32'h621, 32'h0, 32'h0008_0000, phase_m);
    channel_setup(own, 32'h621, 32'h0, 32'h0008_0000, phase_o);
    if (slew > 0) reg_write(15'h103 + 15'(16 * own), 32'(slew));
    reg_write(STEER_SELECT, 32'(16 * own + master));
    reg_write(STEER_MIN_MAG, 32'd16);
    tx_setup(32'h0, 32'h0EF7_0C1D, 8'h62, 256, 1'b0);
  endtask

  // Write a channel register while no sample flows, for the model to apply between an epoch's two segments
  task automatic split_write(input logic [14:0] address, input logic [31:0] data);
    reg_write(address, data);
    split_address.push_back(address);
    split_data.push_back(data);
  endtask

  // Channels run: every tile with its own code, NCO words, slews and phase loads, checked bit for bit
  task automatic run_channels();
    logic [11:0] controls [CHANNELS];
    int          last_epoch;
    int          relative;
    int          count_a;
    int          count_b;
    watchdog_ns = 4.0e6;
    basic_setup(2000, SAMPLE_A);

    // PRN 1 to 6, raw and clean, with code words from slow to one half-chip a sample
    controls = '{12'h621, 12'h733, 12'h841, 12'h953, 12'h911, 12'hA23};
    channel_setup(0, 32'(controls[0]), 32'h0EF7_0C1D, 32'h00A3_D70A, 32'h1000_0000);
    channel_setup(1, 32'(controls[1]), 32'h7FFF_FFFF, 32'hF123_4567, 32'h8000_0000);
    channel_setup(2, 32'(controls[2]), 32'hFFFF_FFFF, 32'h0800_0000, 32'h0);
    channel_setup(3, 32'(controls[3]), 32'h1DEE_1839, 32'h8000_0001, 32'hC000_0000);
    channel_setup(4, 32'(controls[4]), 32'h0123_4567, 32'h0000_1000, 32'h7FFF_FFFF);
    channel_setup(5, 32'(controls[5]), 32'hC000_0001, 32'h3333_3333, 32'h5555_5555);
    reg_write(15'h113, 32'd100);
    reg_write(15'h133, 32'd2045);
    reg_write(15'h153, 32'd7);

    // Channel numbers without a tile
    reg_write(15'h160, 32'h0000_0621);
    reg_write(15'h164, 32'h0BAD_0BAD);
    reg_write(15'h172, 32'h1234_5678);
    reg_write(15'h1F4, 32'h8765_4321);
    start_run(32'h0);
    check_next_epoch(BANK_WORDS, 0, "every channel");

    // Stop adc_clk inside an epoch, then restart every channel's accumulators and move its NCOs
    wait_fresh_result("before the stop");
    epoch_now(last_epoch);
    #(0.3 * 4.0 * epoch_len * period_ns);
    u_adc.running = 1'b0;
    #(3000.0);
    note("adc_clk stopped inside an epoch: every channel disabled and enabled again");
    for (int k = 0; k < CHANNELS; k++) begin
      split_write(15'h100 + 15'(16 * k), 32'h0);
      split_write(15'h100 + 15'(16 * k), 32'(controls[k]));
    end
    split_write(15'h103, 32'd33);
    split_write(15'h124, 32'hFEDC_BA98);
    split_write(15'h141, 32'hFFFF_FFFF);
    split_write(15'h152, 32'h0100_0000);
    u_adc.constant_sample = SAMPLE_B;
    u_adc.drive_now(SAMPLE_B);
    u_adc.running = 1'b1;
    wait_result("after the stop");
    read_bank(BANK_WORDS);
    relative = bank_epoch - epoch_base;
    if (bank_epoch != last_epoch + 1) fail($sformatf("read epoch %0d, expected %0d", bank_epoch, last_epoch + 1));
    predict_to(relative - 1);
    count_b = int'(bank[1][15:0]);
    count_a = epoch_len - count_b;
    note($sformatf("epoch %0d: %0d samples before the stop, %0d after", bank_epoch, count_a, count_b));
    incomplete_epoch[relative] = 1'b1;

    // The capture register still held the last sample of the first value, and the FIFO takes it after the restart
    predict_epoch(count_a, SAMPLE_A, count_b, SAMPLE_B, count_a - 1);
    check_bank(BANK_WORDS, 1, -1, "epoch with the restarts");
    run_sample = SAMPLE_B;
    check_next_epoch(BANK_WORDS, 0, "after the restarts");
  endtask

  // Release rst_n away from a clk edge
  task automatic release_reset();
    rst_n = 1'b0;
    wait_cycles(4);
    #(0.37 * period_ns);
    rst_n = 1'b1;
  endtask

  // Count the clk edges from the reset release until the dac_clk register first rises
  task automatic first_dac_clk_edge(output int first_rise);
    first_rise = 0;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      #(0.5 * period_ns);
      if (first_rise == 0 && dac_clk === 1'b1) first_rise = edge_number;
    end
  endtask

  // Test mode run: clk at 40 ns clocks every domain with scan_en low, and each SPI frame starts at a reset
  task automatic run_test_mode();
    logic [31:0] expected [8];
    int          first_rise;
    bit          gain_glitch;
    watchdog_ns = 1.0e5;
    u_dac.armed = 1'b0;
    u_adc.running = 1'b0;
    u_adc.drive_now(SAMPLE_A);
    test_mode = 1'b1;
    scan_en = 1'b0;
    period_ns = 40.0;
    wait_cycles(8);

    // A write of FE_GAIN, whose pins must step straight to the written value
    note("write frame to FE_GAIN");
    release_reset();
    gain_glitch = 1'b0;
    fork
      u_spi.test_frame(1'b0, FE_GAIN, 32'hFFFF_FFFD, 60, 1);
      first_dac_clk_edge(first_rise);
      repeat (80) begin
        @(posedge clk);
        #(0.5 * period_ns);
        if (fe_gain !== 3'b000 && fe_gain !== 3'b101) gain_glitch = 1'b1;
      end
    join
    if (first_rise != 1) fail($sformatf("dac_clk rose first at clk edge %0d after rst_n in test mode, expected 1", first_rise));
    if (gain_glitch) fail("fe_gain showed a value other than 0 and 5 during the test-mode write");
    if (fe_gain !== 3'b101) fail($sformatf("fe_gain pins %b after the test-mode write of FE_GAIN", fe_gain));

    // ADC samples on clk overflow the FIFO, which raises irq once IRQ_MASK lets it through
    note("IRQ_MASK write, then irq from FIFO overflows");
    release_reset();
    fork
      u_spi.test_frame(1'b0, IRQ_MASK, 32'h1 << FIFO_OVERFLOW, 60, 1);
      begin
        repeat (48) @(posedge clk);
        #(0.5 * period_ns);
        if (irq !== 1'b0) fail("irq high before IRQ_MASK was written in test mode");
        if (fe_gain !== 3'b000) fail($sformatf("fe_gain pins %b after a reset in test mode", fe_gain));
      end
    join
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low after IRQ_MASK enabled fifo_overflow in test mode");

    // Register reset values and the sticky overflow in one burst
    note("read burst from ID");
    release_reset();
    u_spi.test_frame(1'b1, ID, 32'h0, 24 + 32 * 8, 1);
    expected = '{32'h544C5401, 32'h0, 32'h0, 32'h0, 32'h88B8, 32'h0, 32'h0, 32'h0};
    for (int a = 0; a < 8; a++) begin
      if (a == STATUS) begin
        if (u_spi.burst[a][FIFO_OVERFLOW] !== 1'b1 || u_spi.burst[a][ADC_RESET_BUSY] !== 1'b0) begin
          fail($sformatf("STATUS reads %h in test mode, expected fifo_overflow set", u_spi.burst[a]));
        end
      end else if (u_spi.burst[a] !== expected[a]) begin
        fail($sformatf("register %0h reads %h in test mode, expected %h", a, u_spi.burst[a], expected[a]));
      end
    end
    note($sformatf("burst read ID %h STATUS %h EPOCH_LEN %h", u_spi.burst[0], u_spi.burst[STATUS], u_spi.burst[4]));
  endtask

  // Steer run: loop closing with NCOs half a turn apart, lock, holds and the code loop
  task automatic run_steer();
    logic [31:0] data;
    logic [31:0] phases [2];
    bit          q_bit_moves;
    watchdog_ns = 4.0e6;
    basic_setup(3000, {8'd45, 8'hE2});
    steering_setup(2, 5, 32'h1000_0000, 32'h9000_0000, 3);
    reg_write(STEER_GAIN, 32'h0253);
    reg_write(LOCK_CONFIG, 32'h0310);
    reg_write(IRQ_MASK, 32'h1 << LOCK_CHANGE);
    start_run(TX_ENABLE | STEER_ENABLE);
    steer_epochs(5, "loop closing");
    if ((loop_model.theta_e < 0 ? -loop_model.theta_e : loop_model.theta_e) > 2048) begin
      fail($sformatf("measured phase %0d: the NCO phase difference was not removed", loop_model.theta_e));
    end
    if (lock !== 1'b1) fail("lock pin low after five epochs in the window");
    if (irq !== 1'b1) fail("irq low after lock_change with the bit enabled");
    reg_expect(STATUS, 32'h1 << LOCK_CHANGE, 32'h1 << LOCK_CHANGE, "lock_change after lock rose");
    clear_status(32'h1 << LOCK_CHANGE);
    reg_expect(LAT_RX, 32'hFFFFFFFF, 32'(PLAN_RX_LATENCY), "LAT_RX");
    reg_expect(LAT_STEER, 32'hFFFFFFFF, 32'(PLAN_STEER_LATENCY), "LAT_STEER");

    // Weak prompts hold the loop and drop lock
    note("prompts below STEER_MIN_MAG");
    reg_write(STEER_MIN_MAG, 32'hFFFF);
    steer_epochs(2, "held by magnitude");
    if (lock !== 1'b0) fail("lock pin high in held epochs");
    reg_expect(STATUS, 32'h1 << LOCK_CHANGE, 32'h1 << LOCK_CHANGE, "lock_change after lock fell");

    // A disabled loop holds too, and resumes
    reg_write(STEER_MIN_MAG, 32'd16);
    reg_write(CTRL, TX_ENABLE | RUN);
    steer_epochs(2, "steer_enable clear");
    reg_write(STEER_SELECT, 32'h25);
    reg_write(CTRL, TX_ENABLE | RUN | STEER_ENABLE);
    steer_epochs(3, "master and own swapped");
    reg_write(STEER_SELECT, 32'h52);
    reg_write(STEER_GAIN, 32'h0B0C);
    steer_epochs(2, "other gains");
    wait_result("bank after steering");
    read_bank(8);
    check_bank(8, 0, -1, "bank after steering");

    // A master number without a tile sends no code word, so STEER_CODE holds while the carrier loop runs on
    // The code loop shift changes too, so a code update from the own word alone would show.
    note("master channel without a tile");
    if (loop_model.code == 0) fail("STEER_CODE is 0 before the master without a tile, so its hold shows nothing");
    reg_write(STEER_MIN_MAG, 32'd0);
    reg_write(STEER_GAIN, 32'h04B9);
    reg_write(STEER_SELECT, 32'(16 * 5 + CHANNELS + 1));
    steer_epochs(2, "master channel without a tile");

    // Measure with own channel 4 from a fresh reset, at the reset gains and with fixed carrier phases
    // Prompts of about 550 put the real part of Pm conj(Po) near 2^18, above that of any epoch before, and the
    // own prompt's Q is odd. With the first own phase, bits 3:0 of the real part's carry-save form carry into
    // bits 4 to 19, which stop that carry, and bit 0 of the own Q moves the angle. The second own phase puts the
    // product in the left half plane.
    phases = '{32'h8040_0000, 32'h0300_0000};
    q_bit_moves = 1'b0;
    foreach (phases[i]) begin
      note($sformatf("master channel 1 and own channel 4 with large prompts, own phase %h", phases[i]));
      basic_setup(3000, {8'd83, 8'hBD});
      channel_setup(1, 32'h621, 32'h0, 32'h0, 32'h7340_0000);
      channel_setup(4, 32'h731, 32'h0, 32'h0, phases[i]);
      reg_write(STEER_SELECT, 32'h41);
      start_run(TX_ENABLE | STEER_ENABLE);
      steer_epochs(1, "own channel 4");
      note($sformatf("master prompt (%0d, %0d), own prompt (%0d, %0d)", prompt_field(1, 0), prompt_field(1, 1),
                     prompt_field(4, 0), prompt_field(4, 1)));
      if (prompt_field(4, 1) % 2 == 0) fail("own channel 4 has an even Q prompt, so its lowest bit is not used");
      if (steer_angle(prompt_field(1, 0), prompt_field(1, 1), prompt_field(4, 0), prompt_field(4, 1) & ~1,
                      prompt_field(1, 2), prompt_field(4, 2)) != loop_model.theta_e) begin
        q_bit_moves = 1'b1;
      end
    end
    if (!q_bit_moves) fail("no own phase gives a measured phase that bit 0 of the own Q prompt moves");
  endtask

  // ADC stop run: adc_clk stopped for more than an epoch with the loop locked
  task automatic run_adc_stop();
    logic [31:0] data;
    int          number;
    int          stopped_epoch;
    longint      frequency;
    watchdog_ns = 4.0e6;
    basic_setup(2000, {8'd60, 8'hE7});
    steering_setup(0, 1, 32'h3000_0000, 32'hB000_0000, 0);
    reg_write(STEER_GAIN, 32'h0431);
    reg_write(LOCK_CONFIG, 32'h0240);
    start_run(TX_ENABLE | STEER_ENABLE);
    steer_epochs(4, "before the stop");
    if (lock !== 1'b1) fail("lock pin low before the stop");

    // Stop the clock right after an epoch end
    wait_fresh_result("last epoch before the stop");
    u_adc.running = 1'b0;
    epoch_now(stopped_epoch);
    predict_to(stopped_epoch - epoch_base);
    frequency = loop_model.freq;
    note($sformatf("adc_clk stopped after epoch %0d, STEER_FREQ %0d", stopped_epoch, frequency));
    u_dac.arc_begin(32'(frequency), 256);
    for (int i = 0; i < 8; i++) begin
      #(15000.0);
      read_status(data);
      if (data[RESULT_READY]) fail("result_ready while adc_clk is stopped");
      if (data[SLOT_RUNNING]) fail("slot running while adc_clk is stopped");
      if (!data[FIFO_UNDERFLOW]) fail("no fifo_underflow while adc_clk is stopped");
      if (data[FIFO_OVERFLOW]) fail("fifo_overflow while adc_clk is stopped");
      reg_expect(STEER_FREQ, 32'hFFFFFFFF, 32'(frequency), "STEER_FREQ while adc_clk is stopped");
      reg_expect(EPOCH_COUNT, 32'hFFFFFFFF, 32'(stopped_epoch), "EPOCH_COUNT while adc_clk is stopped");
      if (lock !== 1'b1) fail("lock pin fell with no epoch end");
    end
    u_dac.arc_tracking = 1'b0;
    note($sformatf("transmit carrier held its frequency over %0d DAC samples", u_dac.arc_checked));
    if (u_dac.arc_checked < 3000) fail("too few DAC samples checked while adc_clk was stopped");

    // The first epoch after the clock returns is incomplete and held, and lock falls
    incomplete_epoch[stopped_epoch - epoch_base + 1] = 1'b1;
    clear_status(32'h3F);
    u_adc.running = 1'b1;
    wait_result("first epoch after the stop");
    epoch_now(number);
    if (number != stopped_epoch + 1) fail($sformatf("EPOCH_COUNT %0d after the first epoch after the stop, expected %0d",
                                                    number, stopped_epoch + 1));
    predict_to(number - epoch_base);
    check_steering_registers("first epoch after the stop");
    if (!loop_model.held || loop_model.freq != frequency) fail("model did not hold the incomplete epoch");
    if (lock !== 1'b0) fail("lock pin still high after the held epoch");
    read_bank(3);
    check_bank(3, 1, -1, "first epoch after the stop");
    reg_expect(STATUS, 32'h1 << LOCK_CHANGE, 32'h1 << LOCK_CHANGE, "lock_change after the held epoch");
    steer_epochs(3, "after the stop");
  endtask

  // Loopback of the DAC pins into the ADC pins, scaled by 0.4, delayed and with one LSB of noise
  bit          loopback = 1'b0;
  int          loopback_delay = 40;
  logic [15:0] loopback_sample [0:65535];
  longint      loopback_index [0:65535];

  // Scale one transmitted component and add -1, 0 or +1
  function automatic logic [7:0] loopback_value(input logic [9:0] value);
    int result;
    result = int'(0.4 * real'($signed(value))) + int'($urandom_range(2)) - 1;
    if (result > 127) result = 127;
    if (result < -128) result = -128;
    return 8'(result);
  endfunction

  // Launch each ADC sample from the DAC sample loopback_delay before the newest, and note its transmit number
  always @(posedge adc_clk) begin : loopback_edge
    longint      number;
    logic [19:0] sample;
    if (loopback) begin
      number = u_dac.samples - 1 - loopback_delay;
      sample = number >= 0 ? u_dac.history[number % 4096] : 20'h0;
      u_adc.constant_sample = {loopback_value(sample[19:10]), loopback_value(sample[9:0])};
      loopback_sample[u_adc.edges % 65536] = u_adc.constant_sample;
      loopback_index[u_adc.edges % 65536] = u_dac.first_sample_seen ? u_dac.since_first - 1 - loopback_delay : -1;
    end
  end

  // Carrier phase word of an angle in degrees
  function automatic logic [31:0] phase_word(input real degrees);
    return 32'(longint'(degrees / 360.0 * 4294967296.0));
  endfunction

  // Carrier phase on the angle of sector 0's table entry, where the wipe-off stays in that sector with an error of 0
  localparam logic [31:0] ENTRY_PHASE = 32'h05C8_0000;

  // Dump words of one channel, read for the searches below
  logic [39:0] channel_words [8];

  // Find the ADC edge of the first valid sample: the one whose epoch, from channel 0's start state, explains the
  // words of channel_words chosen by compare
  // The run takes effect before the end of the write frame that sets it, about 40 edges before near.
  function automatic longint first_loopback_edge(input longint near, input int length, input channel_model start,
                                                 input logic [7:0] compare, output int explained);
    channel_model trial;
    logic [15:0]  sample;
    logic [47:0]  word;
    longint       found;
    bit           agree;
    found = -1;
    explained = 0;
    for (longint first = near - 96; first <= near + 32; first++) begin
      trial = new start;
      for (int n = 0; n < length; n++) begin
        sample = loopback_sample[(first + n) % 65536];
        trial.step(sample_i(sample), sample_q(sample), sample_i(sample), sample_q(sample), 1'b0);
      end
      agree = 1'b1;
      for (int k = 0; k < 8; k++) begin
        word = trial.word(k);
        if (compare[k] && word[39:0] != channel_words[k]) agree = 1'b0;
      end
      if (agree) begin
        explained++;
        found = first;
      end
    end
    return found;
  endfunction

  // CORDIC error of the Steering loop section for two prompts of at least this magnitude, in degrees
  // The section gives no figure below a magnitude of 350, so the bench returns -1 there and the run fails.
  function automatic real cordic_error_bound(input real magnitude);
    if (magnitude >= 1500.0) return 0.4;
    if (magnitude >= 800.0) return 1.5;
    if (magnitude >= 450.0) return 3.0;
    if (magnitude >= 350.0) return 4.5;
    return -1.0;
  endfunction

  // Steer_still run: two channels on the chip's own looped-back transmission with still NCOs at other phases.
  // Each pair is checked three ways: the angle of Pm conj(Po) from the full sums plus phi_m - phi_o, which is the
  // wipe-offs' share, STEER_PHASE against the Datapath page's CORDIC on the epoch's prompts, and STEER_PHASE against
  // 1 degree plus that page's CORDIC error for the prompts' magnitude.
  task automatic run_steer_still();
    real         pairs [4][2];
    real         share;
    real         share_degrees;
    real         degrees;
    real         bound;
    real         worst;
    real         worst_share;
    real         worst_margin;
    real         size [2];
    real         magnitude [2];
    real         full;
    real         product_re;
    real         product_im;
    longint      near;
    longint      first;
    longint      transmit;
    longint      prompt [2][2];
    logic [31:0] phase [2];
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          short_prompt [2][2];
    int          explained;
    int          slew;
    int          angle;
    int          limit;
    int          expected;
    watchdog_ns = 2.0e6;
    basic_setup(2048, 16'h0000);
    loopback_delay = 40;
    loopback = 1'b1;
    reg_write(CANC_DELAY, 32'(loopback_delay));
    reg_write(STEER_SELECT, 32'h10);
    reg_write(STEER_MIN_MAG, 32'h0);
    tx_setup(32'h0, 32'h0EF7_0C1D, 8'h62, 300, 1'b1);
    channel_setup(0, 32'h621, 32'h0EF7_0C1D, 32'h0, ENTRY_PHASE);
    channel_setup(1, 32'h621, 32'h0EF7_0C1D, 32'h0, ENTRY_PHASE);
    reg_write(CTRL, TX_ENABLE);
    reg_write(CTRL, TX_ENABLE | RUN);
    near = u_adc.edges;

    // Find the first sample from channel 0's first epoch, then slew both channels onto the received code
    // The entry phase keeps the wipe-off in one sector for the whole epoch, so the search needs no rounding error.
    wait_result("first epoch of the loopback");
    u_spi.read_burst(RESULTS + 15'd16, 12);
    for (int w = 0; w < 6; w++) channel_words[w] = {u_spi.burst[2 * w + 1][7:0], u_spi.burst[2 * w]};
    first = first_loopback_edge(near, 2048, channels[0], 8'h3F, explained);
    if (explained != 1) begin
      fail($sformatf("%0d first samples explain channel 0's first epoch", explained));
      loopback = 1'b0;
      return;
    end
    transmit = loopback_index[first % 65536];
    if (transmit < 0) fail($sformatf("the first valid sample carries no transmit sample (number %0d)", transmit));
    slew = int'(((transmit * 64'h0EF7_0C1D + 64'h8000_0000) >>> 32) % 2046);
    note($sformatf("first valid sample at ADC edge %0d carries transmit sample %0d, so both channels slew by %0d",
                   first, transmit, slew));
    reg_write(15'h103, 32'(slew));
    reg_write(15'h113, 32'(slew));

    // Phase pairs: apart in one sector, across sectors, inside one sector, and more than a quarter turn apart
    pairs = '{'{20.0, 0.0}, '{47.0, 18.5}, '{3.0, 17.0}, '{300.0, 123.4}};
    full = 2048.0 * 0.4 * 298.0 * 7.0;
    worst = 0.0;
    worst_share = 0.0;
    worst_margin = 1.0e9;
    foreach (pairs[i]) begin
      phase[0] = phase_word(pairs[i][0]);
      phase[1] = phase_word(pairs[i][1]);
      reg_write(15'h104, phase[0]);
      reg_write(15'h114, phase[1]);
      wait_fresh_result($sformatf("epoch with the phases %0.1f and %0.1f degrees", pairs[i][0], pairs[i][1]));
      wait_result($sformatf("epoch after the phases %0.1f and %0.1f degrees", pairs[i][0], pairs[i][1]));

      // Read STEER_PHASE between two equal epoch counts, then the bank of that epoch: words 0 to 19
      reg_read(EPOCH_COUNT, count_before);
      reg_read(STEER_PHASE, data);
      reg_read(EPOCH_COUNT, count_after);
      u_spi.read_burst(RESULTS, 40);
      if (count_before != count_after || u_spi.burst[0] != count_before) begin
        fail($sformatf("EPOCH_COUNT %0d and %0d around STEER_PHASE, bank epoch %0d", count_before, count_after,
                       u_spi.burst[0]));
      end

      // Prompt sums of channels 0 and 1 from their dump words 2 and 3 (words 10 and 11, 18 and 19)
      for (int c = 0; c < 2; c++) begin
        for (int part = 0; part < 2; part++) begin
          prompt[c][part] = wrap(longint'({u_spi.burst[20 + 16 * c + 2 * part + 1][7:0],
                                           u_spi.burst[20 + 16 * c + 2 * part]}), 40);
          short_prompt[c][part] = int'(wrap(prompt[c][part] >>> 12, 16));
        end
        size[c] = $sqrt(real'(prompt[c][0]) * real'(prompt[c][0]) + real'(prompt[c][1]) * real'(prompt[c][1]));
        magnitude[c] = $sqrt(real'(short_prompt[c][0]) * real'(short_prompt[c][0]) +
                             real'(short_prompt[c][1]) * real'(short_prompt[c][1]));
      end

      // Angle of Pm conj(Po) from the full sums, started at phi_m - phi_o, in units of pi/32768
      product_re = real'(prompt[0][0]) * real'(prompt[1][0]) + real'(prompt[0][1]) * real'(prompt[1][1]);
      product_im = real'(prompt[0][1]) * real'(prompt[1][0]) - real'(prompt[0][0]) * real'(prompt[1][1]);
      share = $atan2(product_im, product_re) * 32768.0 / 3.141592653589793
              + real'(int'($signed(16'(phase[0][31:16] - phase[1][31:16]))));
      while (share >= 32768.0) share -= 65536.0;
      while (share < -32768.0) share += 65536.0;
      share_degrees = share * 180.0 / 32768.0;

      // Model of the steering arithmetic, and the bound of 1 degree plus the CORDIC's error
      expected = steer_angle(short_prompt[0][0], short_prompt[0][1], short_prompt[1][0], short_prompt[1][1],
                             int'(phase[0][31:16]), int'(phase[1][31:16]));
      angle = int'($signed(data[15:0]));
      degrees = real'(angle) * 180.0 / 32768.0;
      bound = cordic_error_bound(magnitude[0] < magnitude[1] ? magnitude[0] : magnitude[1]);
      limit = int'($floor((1.0 + bound) * 32768.0 / 180.0));
      note($sformatf("phases %0.1f and %0.1f degrees: prompts (%0d, %0d) and (%0d, %0d), |P| %0.0f and %0.0f",
                     pairs[i][0], pairs[i][1], prompt[0][0], prompt[0][1], prompt[1][0], prompt[1][1], magnitude[0],
                     magnitude[1]));
      note({$sformatf("phases %0.1f and %0.1f degrees: wipe-off share %0.2f degrees, ", pairs[i][0], pairs[i][1],
                      share_degrees),
            $sformatf("STEER_PHASE %h against the model's %h, angle %0.2f degrees against %0.2f", data,
                      {15'h0, 1'b1, 16'(expected)}, degrees, real'(limit) * 180.0 / 32768.0)});
      if (share_degrees * share_degrees > worst_share * worst_share) worst_share = share_degrees;
      if (degrees * degrees > worst * worst) worst = degrees;
      if (real'(limit - (angle < 0 ? -angle : angle)) * 180.0 / 32768.0 < worst_margin) begin
        worst_margin = real'(limit - (angle < 0 ? -angle : angle)) * 180.0 / 32768.0;
      end

      // Check the wipe-offs' share, the arithmetic and the reading
      if (share > 182.0 || share < -182.0) begin
        fail($sformatf("wipe-off share %0.2f degrees with phases %0.1f and %0.1f degrees, more than 1 degree",
                       share_degrees, pairs[i][0], pairs[i][1]));
      end
      expect_equal($sformatf("STEER_PHASE with phases %0.1f and %0.1f degrees", pairs[i][0], pairs[i][1]), data,
                   {15'h0, 1'b1, 16'(expected)});
      expect_equal($sformatf("bank phase with phases %0.1f and %0.1f degrees", pairs[i][0], pairs[i][1]),
                   u_spi.burst[4], {15'h0, 1'b1, 16'(expected)});
      if (bound < 0.0) begin
        fail($sformatf("prompt magnitudes %0.0f and %0.0f, below the least one with a CORDIC bound (350)",
                       magnitude[0], magnitude[1]));
      end else if (angle > limit || angle < -limit) begin
        fail($sformatf("STEER_PHASE angle %0.2f degrees with phases %0.1f and %0.1f degrees, more than %0.2f", degrees,
                       pairs[i][0], pairs[i][1], real'(limit) * 180.0 / 32768.0));
      end
      if (size[0] < full / 2.0 || size[1] < full / 2.0) begin
        fail($sformatf("prompt sizes %0.0f and %0.0f, below half of an aligned %0.0f", size[0], size[1], full));
      end
      if ((size[0] > size[1] ? size[0] - size[1] : size[1] - size[0]) > (size[0] + size[1]) / 32.0) begin
        fail($sformatf("prompt sizes %0.0f and %0.0f differ by more than 1/16 of their mean", size[0], size[1]));
      end
    end
    note($sformatf("largest wipe-off share %0.2f degrees, largest STEER_PHASE angle %0.2f degrees, least margin %0.2f",
                   worst_share, worst, worst_margin));
    loopback = 1'b0;
  endtask

  // Steer_disturb run: channel NCOs moved inside an epoch, and the run stopped inside one, on the looped-back
  // transmission. The model takes the ADC samples that the loopback drove, so every reading is compared exactly. A
  // write's landing sample is found from the dump words that it moves, inside a window of 240 samples around the
  // write frame's end. A carrier phase word fixes it modulo 512 samples at this frequency word.
  localparam logic [31:0] DISTURB_FCW = 32'h0080_0000;
  localparam logic [31:0] FCW_STEP = 32'h0000_4000;
  longint      write_edges = 0;
  int          write_lead = 0;
  logic [31:0] last_freq = 32'h0;

  // Wait for a position inside a loopback epoch, counted in ADC edges from its first valid sample
  task automatic wait_position(input int relative, input int position);
    while (u_adc.edges < loopback_first + longint'(relative - 1) * epoch_len + position) @(posedge clk);
  endtask

  function automatic int position_in(input int relative);
    return int'(u_adc.edges - loopback_first - longint'(relative - 1) * epoch_len);
  endfunction

  // Check a quiet epoch's reading: not held, and within 1 degree plus the Steering loop section's CORDIC error for
  // the smaller predicted prompt, plus a margin in units of pi/32768. Return the exact angle and the limit.
  function automatic string check_quiet(input int relative, input logic [31:0] phase, input int margin = 0);
    real magnitude [2];
    real product_re;
    real product_im;
    real exact;
    real bound;
    int  angle;
    int  limit;
    int  number [2];
    number = '{steer_master, steer_own};
    foreach (number[c]) begin
      magnitude[c] = $sqrt(real'(prompt_field(number[c], 0)) * real'(prompt_field(number[c], 0))
                           + real'(prompt_field(number[c], 1)) * real'(prompt_field(number[c], 1)));
    end
    product_re = real'(prompt_field(number[0], 0)) * real'(prompt_field(number[1], 0))
                 + real'(prompt_field(number[0], 1)) * real'(prompt_field(number[1], 1));
    product_im = real'(prompt_field(number[0], 1)) * real'(prompt_field(number[1], 0))
                 - real'(prompt_field(number[0], 0)) * real'(prompt_field(number[1], 1));
    exact = $atan2(product_im, product_re) * 32768.0 / 3.141592653589793
            + real'(int'($signed(16'(prompt_field(number[0], 2) - prompt_field(number[1], 2)))));
    while (exact >= 32768.0) exact -= 65536.0;
    while (exact < -32768.0) exact += 65536.0;
    bound = cordic_error_bound(magnitude[0] < magnitude[1] ? magnitude[0] : magnitude[1]);
    limit = int'($floor((1.0 + bound) * 32768.0 / 180.0)) + margin;
    angle = int'($signed(phase[15:0]));
    if (phase[16]) fail($sformatf("quiet epoch %0d held, STEER_PHASE %h", relative, phase));
    if (bound < 0.0) begin
      fail($sformatf("quiet epoch %0d: prompt magnitudes %0.0f and %0.0f, below the least one with a CORDIC bound (350)",
                     relative, magnitude[0], magnitude[1]));
    end else if (angle > limit || angle < -limit) begin
      fail($sformatf("quiet epoch %0d reads %0.2f degrees, more than %0.2f", relative, real'(angle) * 180.0 / 32768.0,
                     real'(limit) * 180.0 / 32768.0));
    end
    return $sformatf("|P| %0.0f and %0.0f, exact %0.2f degrees, limit %0.2f", magnitude[0], magnitude[1],
                     exact * 180.0 / 32768.0, real'(limit) * 180.0 / 32768.0);
  endfunction

  // Compare STEER_PHASE, STEER_FREQ and the lock pin with the model of an epoch
  function automatic void check_loop_state(input int relative, input logic [31:0] phase, input string what);
    expect_equal($sformatf("%s: STEER_PHASE of epoch %0d", what, relative), phase[16:0], loop_model.phase_field());
    if (lock !== loop_model.lock) fail($sformatf("%s: lock pin %b, expected %b", what, lock, loop_model.lock));
  endfunction

  // Read STEER_PHASE and STEER_FREQ of the last epoch, early in the next one
  task automatic light_observe(input int relative, input string what);
    logic [31:0] phase;
    wait_position(relative + 1, 64);
    reg_read(STEER_PHASE, phase);
    reg_read(STEER_FREQ, last_freq);
    if (position_in(relative + 1) >= epoch_len) fail($sformatf("%s: registers of epoch %0d read too late", what, relative));
    predict_to(relative);
    check_loop_state(relative, phase, what);
    expect_equal($sformatf("%s: STEER_FREQ of epoch %0d", what, relative), last_freq, loop_model.freq[31:0]);
    note($sformatf("%s: epoch %0d STEER_PHASE %h (%0.2f degrees) STEER_FREQ %0d, %s", what, relative, phase,
                   real'(int'($signed(phase[15:0]))) * 180.0 / 32768.0, $signed(last_freq), check_quiet(relative, phase)));
  endtask

  // Read the header words 0 to 2 of the last epoch's bank
  task automatic read_header(input int relative, input string what);
    u_spi.read_burst(RESULTS, 6);
    for (int w = 0; w < 3; w++) bank[w] = {u_spi.burst[2 * w + 1], u_spi.burst[2 * w]};
    bank_epoch = int'(bank[0][31:0]);
    expect_equal({what, ": bank epoch"}, bank_epoch, epoch_base + relative);
    expect_equal({what, ": incomplete flag"}, bank[0][32], 0);
  endtask

  // Compare the header words with the model of an epoch
  function automatic void check_header(input int relative, input string what);
    expect_equal($sformatf("%s: GAIN_CLIP of epoch %0d", what, relative), bank[1][31:0], expect_clip);
    expect_equal($sformatf("%s: GAIN_MAG of epoch %0d", what, relative), bank[1][63:32], expect_mag);
    expect_equal($sformatf("%s: bank word 2 of epoch %0d", what, relative), bank[2],
                 {loop_model.freq[31:0], loop_model.phase_field()});
  endfunction

  // Read and check a quiet epoch's bank header and STEER_PHASE
  task automatic full_observe(input int relative, input string what);
    logic [31:0] phase;
    wait_position(relative + 1, 64);
    read_header(relative, what);
    reg_read(STEER_PHASE, phase);
    if (position_in(relative + 1) >= epoch_len) fail($sformatf("%s: STEER_PHASE of epoch %0d read too late", what, relative));
    predict_to(relative);
    check_header(relative, what);
    check_loop_state(relative, phase, what);
    last_freq = bank[2][63:32];
    note($sformatf("%s: epoch %0d STEER_PHASE %h (%0.2f degrees), bank word 2 %h, %s", what, relative, phase,
                   real'(int'($signed(phase[15:0]))) * 180.0 / 32768.0, bank[2], check_quiet(relative, phase)));
  endtask

  // Write a register so that the write lands near a position of an epoch, and return where the frame ended
  // The lead of a landing before its frame's end is taken from the first write whose landing was found.
  task automatic disturb_write(input int relative, input int position, input logic [14:0] address,
                               input logic [31:0] data, output int ended);
    longint start;
    wait_position(relative, position + write_lead - int'(write_edges));
    start = u_adc.edges;
    reg_write(address, data);
    write_edges = u_adc.edges - start;
    ended = position_in(relative);
    note($sformatf("epoch %0d: register %h written with %h, frame ended at sample %0d", relative, address, data,
                   ended));
  endtask

  // Read dump words of a channel from the newest bank, and check their headers
  task automatic read_channel_words(input int number, input int first, input int count, input string what);
    u_spi.read_burst(RESULTS + 15'(16 + 16 * number + 2 * first), 2 * count);
    for (int w = 0; w < count; w++) begin
      channel_words[first + w] = {u_spi.burst[2 * w + 1][7:0], u_spi.burst[2 * w]};
      expect_equal($sformatf("%s: channel %0d word %0d bits 63:40", what, number, first + w),
                   u_spi.burst[2 * w + 1][31:8], {16'h0, 4'(number), 3'(first + w), 1'b0});
    end
  endtask

  // Read a channel's carrier phase word of the last epoch
  task automatic read_theta(input int relative, input int number, input string what, output logic [31:0] theta);
    if (position_in(relative + 1) >= epoch_len - 32) fail($sformatf("%s: word 7 of epoch %0d read too late", what, relative));
    read_channel_words(number, 7, 1, what);
    theta = channel_words[7][31:0];
  endtask

  // Find the sample count after which a write landed, from the chosen dump words of a channel at the epoch end
  function automatic int landing_sample(input int relative, input int number, input logic [14:0] address,
                                        input logic [31:0] data, input int ended, input logic [7:0] compare,
                                        output int found);
    channel_model trial;
    logic [15:0]  sample;
    logic [47:0]  word;
    int           landing;
    bit           agree;
    predict_to(relative - 1);
    found = 0;
    landing = -1;
    for (int after = ended - 120; after <= ended + 120; after++) begin
      if (after < 1 || after >= epoch_len) continue;
      trial = new predicted[number];
      for (int n = 1; n <= epoch_len; n++) begin
        if (n == after + 1) trial.write(int'(address[3:0]), data);
        sample = loopback_sample[(loopback_first + longint'(relative - 1) * epoch_len + n - 1) % 65536];
        trial.step(sample_i(sample), sample_q(sample), sample_i(sample), sample_q(sample), n == epoch_len / 2);
      end
      agree = 1'b1;
      for (int w = 0; w < 8; w++) begin
        word = trial.word(w);
        if (compare[w] && word[39:0] != channel_words[w]) agree = 1'b0;
      end
      if (agree) begin
        found++;
        landing = after;
      end
    end
    return landing;
  endfunction

  // Sum of a predicted prompt's magnitudes, as the loop compares it with STEER_MIN_MAG
  function automatic int prompt_size(input int number);
    return (prompt_field(number, 0) < 0 ? -prompt_field(number, 0) : prompt_field(number, 0))
           + (prompt_field(number, 1) < 0 ? -prompt_field(number, 1) : prompt_field(number, 1));
  endfunction

  // Predict an epoch with a channel write at the landing sample, and check its bank header and STEER_PHASE
  // A held epoch must be held for a disturbed selected channel. With expect_large, a hold for a faint prompt or
  // an angle within 10 degrees fails, because the reading would then show nothing of the rule.
  function automatic void check_written(input int relative, input int number, input logic [14:0] address,
                                        input logic [31:0] data, input int ended, input logic [7:0] compare,
                                        input logic [31:0] phase, input logic [31:0] freq_before,
                                        input bit expect_held, input bit expect_large, input string what,
                                        output int landing);
    int found;
    int angle;
    bit faint;
    bit disturbed;
    landing = landing_sample(relative, number, address, data, ended, compare, found);
    if (found != 1) begin
      fail($sformatf("%s: %0d landing samples explain channel %0d's dump words", what, found, number));
      return;
    end
    split_address.push_back(address);
    split_data.push_back(data);
    predict_epoch(epoch_len, 16'h0, 0, 16'h0, landing);
    if (predicted_epoch != relative) fail($sformatf("%s: model at epoch %0d, expected %0d", what, predicted_epoch, relative));
    check_header(relative, what);
    check_loop_state(relative, phase, what);
    angle = int'($signed(phase[15:0]));
    disturbed = selected_disturbed(steer_master) || selected_disturbed(steer_own);
    note($sformatf("%s: write landed after sample %0d, STEER_PHASE %h, angle %0.2f degrees, bank word 2 %h", what,
                   landing, phase, real'(angle) * 180.0 / 32768.0, bank[2]));
    note($sformatf("%s: master prompt (%0d, %0d), own prompt (%0d, %0d), STEER_MIN_MAG %0d, disturbed flags %0d%0d%0d",
                   what, prompt_field(0, 0), prompt_field(0, 1), prompt_field(1, 0), prompt_field(1, 1),
                   loop_model.min_mag, predicted[0].prompt_disturbed, predicted[1].prompt_disturbed,
                   predicted[2].prompt_disturbed));
    faint = prompt_size(steer_master) < loop_model.min_mag || prompt_size(steer_own) < loop_model.min_mag;
    if (expect_held) begin
      if (!loop_model.held || !disturbed) fail($sformatf("%s: the model did not hold epoch %0d", what, relative));
      if (!phase[16]) fail($sformatf("%s: STEER_PHASE %h of epoch %0d is not held", what, phase, relative));
      expect_equal({what, ": STEER_FREQ across the held epoch"}, bank[2][63:32], freq_before);
    end else begin
      if (loop_model.held || disturbed) fail($sformatf("%s: the model held epoch %0d", what, relative));
      if (phase[16]) fail($sformatf("%s: STEER_PHASE %h of epoch %0d is held", what, phase, relative));
    end
    if (faint) note($sformatf("%s: a prompt is below STEER_MIN_MAG, so the epoch is held by its magnitude too", what));
    if (expect_large && faint) fail($sformatf("%s: epoch %0d is held by its magnitude, which hides the rule", what, relative));
    if (expect_large && angle <= 10 * 182 && angle >= -10 * 182) begin
      fail($sformatf("%s: the unmended loop would act on %0.2f degrees only, so the run shows no hold", what,
                     real'(angle) * 180.0 / 32768.0));
    end
    last_freq = bank[2][63:32];
  endfunction

  // Advance the expected state by the samples of an epoch before a run stop, whose sums the tiles keep
  function automatic void predict_stop(input int count);
    logic [15:0] sample;
    for (int n = 1; n <= count; n++) begin
      sample = loopback_sample[(loopback_first + longint'(predicted_epoch) * epoch_len + n - 1) % 65536];
      for (int k = 0; k < CHANNELS; k++) begin
        predicted[k].step(sample_i(sample), sample_q(sample), sample_i(sample), sample_q(sample), n == epoch_len / 2);
      end
    end
    for (int k = 0; k < CHANNELS; k++) predicted[k].stop();
  endfunction

  // Stop the run near a position of an epoch and restart it at once, then check the epoch that ends next
  // The count of samples before the stop comes from the master's carrier phase word, since the NCO holds while the
  // run is stopped, and the first sample after the restart from the master's prompt sums.
  task automatic stop_and_restart(input int relative, input int position, input string what);
    logic [31:0] theta;
    logic [31:0] start_theta;
    logic [31:0] fcw;
    longint      near;
    longint      stop_edge;
    longint      restart_first;
    int          ended;
    int          count;
    int          found;
    int          explained;
    int          angle;
    predict_to(relative - 1);
    start_theta = predicted[0].theta;
    fcw = predicted[0].carr_fcw;
    disturb_write(relative, position, CTRL, TX_ENABLE | STEER_ENABLE, ended);
    reg_write(CTRL, TX_ENABLE | RUN | STEER_ENABLE);
    near = u_adc.edges;
    note($sformatf("%s: CTRL %h written, frame ended at sample %0d", what, ctrl, position_in(relative)));

    // Read the epoch that ends next: header, master prompt sums and carrier phase
    while (u_adc.edges < near + epoch_len + 64) @(posedge clk);
    read_header(relative, what);
    read_channel_words(0, 2, 2, what);
    read_channel_words(0, 7, 1, what);
    theta = channel_words[7][31:0];

    // Count the samples before the stop, each of which turned the master's NCO once
    found = 0;
    count = -1;
    for (int k = ended - 120; k <= ended + 120; k++) begin
      if (k < 1 || k >= epoch_len) continue;
      if (start_theta + 32'(k + epoch_len) * fcw == theta) begin
        found++;
        count = k;
      end
    end
    if (found != 1) begin
      fail($sformatf("%s: %0d sample counts before the stop explain the master's carrier phase %h", what, found, theta));
      return;
    end
    stop_edge = loopback_first + longint'(relative - 1) * epoch_len + count;
    predict_stop(count);

    // Find the first sample after the restart from the master's prompt sums, then number the epoch from it
    restart_first = first_loopback_edge(near, epoch_len, predicted[0], 8'h0C, explained);
    if (explained != 1) begin
      fail($sformatf("%s: %0d first samples after the restart explain the master's prompt", what, explained));
      return;
    end
    loopback_first = restart_first - longint'(relative - 1) * epoch_len;
    if (position_in(relative + 1) >= epoch_len - 32) fail($sformatf("%s: words of epoch %0d read too late", what, relative));
    note($sformatf("%s: %0d samples before the stop, first sample after the restart %0d edges after the last one",
                   what, count, restart_first - stop_edge));

    // Predict the epoch from the kept sums and check it held
    predict_epoch(epoch_len, 16'h0, 0, 16'h0);
    check_header(relative, what);
    check_loop_state(relative, bank[2][31:0], what);
    angle = int'($signed(bank[2][15:0]));
    note($sformatf("%s: epoch %0d of %0d + %0d samples, bank word 2 %h, angle %0.2f degrees", what, relative, count,
                   epoch_len, bank[2], real'(angle) * 180.0 / 32768.0));
    note($sformatf("%s: master prompt (%0d, %0d), own prompt (%0d, %0d), disturbed flags %0d%0d%0d", what,
                   prompt_field(0, 0), prompt_field(0, 1), prompt_field(1, 0), prompt_field(1, 1),
                   predicted[0].prompt_disturbed, predicted[1].prompt_disturbed, predicted[2].prompt_disturbed));
    if (!loop_model.held || !predicted[0].prompt_disturbed || !predicted[1].prompt_disturbed) begin
      fail($sformatf("%s: the model did not hold epoch %0d for the stop", what, relative));
    end
    if (!bank[2][16]) fail($sformatf("%s: bank word 2 %h of epoch %0d is not held", what, bank[2], relative));
    expect_equal({what, ": STEER_FREQ across the held epoch"}, bank[2][63:32], last_freq);
    if (prompt_size(0) < loop_model.min_mag || prompt_size(1) < loop_model.min_mag) begin
      fail($sformatf("%s: epoch %0d is held by its magnitude, which hides the rule", what, relative));
    end
  endtask

  task automatic run_steer_disturb();
    logic [31:0] data;
    logic [31:0] phase;
    logic [31:0] theta;
    logic [31:0] step_data;
    longint      near;
    longint      start;
    int          explained;
    int          ended;
    int          enable_ended;
    int          enabled_at;
    int          landed;
    int          nearest;
    int          bound;
    watchdog_ns = 2.0e6;
    basic_setup(2048, 16'h0000);
    loopback_delay = 75;
    loopback = 1'b1;

    // Transmit, loop and channel settings, with channel 2 on the same signal but not selected
    tx_setup(DISTURB_FCW, 32'h0, 8'h62, 300, 1'b1);
    reg_write(CANC_DELAY, 32'(loopback_delay));
    reg_write(IRQ_MASK, 32'h1 << RESULT_READY);
    reg_write(STEER_SELECT, 32'h10);
    reg_write(STEER_MIN_MAG, 32'd128);
    for (int k = 0; k < 3; k++) begin
      reg_write(15'h100 + 15'(16 * k), 32'h621);
      reg_write(15'h101 + 15'(16 * k), 32'h0);
      reg_write(15'h102 + 15'(16 * k), DISTURB_FCW);
    end
    reg_write(CTRL, TX_ENABLE);
    reg_write(CTRL, TX_ENABLE | RUN);
    near = u_adc.edges;
    for (int k = 0; k < CHANNELS; k++) predicted[k] = new channels[k];
    predicted_epoch = 0;
    reg_read(EPOCH_COUNT, data);
    epoch_base = int'(data);

    // Run the loop from epoch 2, and stop the transmit checker before its frequency moves
    wait_result("first epoch of the loopback");
    start = u_adc.edges;
    reg_write(CTRL, TX_ENABLE | RUN | STEER_ENABLE);
    write_edges = u_adc.edges - start;
    u_dac.tracking = 1'b0;

    // Find the first valid sample from the master's first epoch
    read_channel_words(0, 0, 6, "first epoch of the loopback");
    loopback_first = first_loopback_edge(near, 2048, predicted[0], 8'h3F, explained);
    if (explained != 1) begin
      fail($sformatf("%0d first samples explain channel 0's first epoch", explained));
      loopback = 1'b0;
      loopback_first = -1;
      return;
    end
    enabled_at = int'(start + write_edges - loopback_first - epoch_len);
    note($sformatf("first valid sample at ADC edge %0d, loop enabled at sample %0d of epoch 2", loopback_first,
                   enabled_at));
    note($sformatf("write frames last %0d samples, %0d DAC samples checked before the loop ran", write_edges,
                   u_dac.checked));
    if (enabled_at < 0 || enabled_at >= epoch_len - 64) fail("loop not enabled inside epoch 2");

    // Predict epoch 1 with the loop still disabled, because the enable landed in epoch 2
    ctrl = ctrl & ~STEER_ENABLE;
    predict_to(1);
    ctrl = ctrl | STEER_ENABLE;
    full_observe(2, "first loop epoch");
    light_observe(3, "before the phase step");

    // Case A: master phase stepped by about 103 degrees before the middle sample
    step_data = predicted[0].theta + 32'(816) * DISTURB_FCW + phase_word(103.0);
    disturb_write(4, 816, 15'h104, step_data, ended);
    wait_position(5, 64);
    read_header(4, "phase step");
    read_theta(4, 0, "phase step", theta);
    reg_read(STEER_PHASE, phase);
    check_written(4, 0, 15'h104, step_data, ended, 8'h80, phase, last_freq, 1'b1, 1'b1, "phase step", landed);
    write_lead = ended - landed;
    full_observe(5, "after the phase step");
    light_observe(6, "before the disable");

    // Case B: master disabled after the middle sample of one epoch and enabled near the same place in the next
    // STEER_MIN_MAG is 0 for the disabling epoch, whose master prompt is 0, so that only the disturbed flag holds it.
    // The model keeps 0 until that epoch is predicted, although the chip takes 128 before the enable.
    reg_write(STEER_MIN_MAG, 32'd0);
    disturb_write(7, 1175, 15'h100, 32'h620, ended);
    wait_position(8, 64);
    read_header(7, "disabled master");
    u_spi.write(STEER_MIN_MAG, 32'd128);
    disturb_write(8, 1175, 15'h100, 32'h621, enable_ended);
    read_theta(7, 0, "disabled master", theta);
    reg_read(STEER_PHASE, phase);
    check_written(7, 0, 15'h100, 32'h620, ended, 8'h80, phase, last_freq, 1'b1, 1'b1, "disabled master", landed);
    loop_model.min_mag = 128;
    wait_position(9, 64);
    read_header(8, "enabled master");
    read_theta(8, 0, "enabled master", theta);
    reg_read(STEER_PHASE, phase);
    check_written(8, 0, 15'h100, 32'h621, enable_ended, 8'h80, phase, last_freq, 1'b1, 1'b1, "enabled master",
                  landed);
    full_observe(9, "after the enable");
    full_observe(10, "second epoch after the enable");
    light_observe(11, "before the frequency step");

    // Frequency step of the master at the middle sample, which bends its phase ramp by at most 0.35 degrees
    disturb_write(12, 1024, 15'h102, DISTURB_FCW + FCW_STEP, ended);
    wait_position(13, 64);
    read_header(12, "frequency step");
    read_theta(12, 0, "frequency step", theta);
    reg_read(STEER_PHASE, phase);
    check_written(12, 0, 15'h102, DISTURB_FCW + FCW_STEP, ended, 8'h80, phase, last_freq, 1'b0, 1'b0,
                  "frequency step", landed);
    if (landed > 0) begin
      nearest = landed < epoch_len - landed ? landed : epoch_len - landed;
      bound = int'((longint'(FCW_STEP) * nearest * nearest / (2 * epoch_len) + 65535) / 65536);
      note($sformatf("frequency step: bound %0.2f degrees after sample %0d, %s", real'(bound) * 180.0 / 32768.0, landed,
                     check_quiet(12, phase, bound)));
    end
    light_observe(13, "after the frequency step");

    // Carrier phase of channel 2, which is not selected, stepped by about 137 degrees
    step_data = predicted[2].theta + 32'(1024) * DISTURB_FCW + phase_word(137.0);
    disturb_write(14, 1024, 15'h124, step_data, ended);
    wait_position(15, 64);
    read_header(14, "unselected phase step");
    read_theta(14, 2, "unselected phase step", theta);
    reg_read(STEER_PHASE, phase);
    check_written(14, 2, 15'h124, step_data, ended, 8'h80, phase, last_freq, 1'b0, 1'b0, "unselected phase step",
                  landed);
    if (!predicted[2].prompt_disturbed) fail("unselected phase step: channel 2 is not disturbed in the model");
    note({"unselected phase step: ", check_quiet(14, phase)});
    light_observe(15, "after the unselected phase step");

    // Code slew of the master by one chip, onto a chip equal to the prompt's, found from its late sums
    if (predicted[0].chips[predicted[0].half_chip / 2] != predicted[0].chips[(predicted[0].half_chip + 2) % 2046 / 2]) begin
      fail("code slew: the master's prompt chip changes with a slew of one chip");
    end
    disturb_write(16, 1024, 15'h103, 32'd2, ended);
    wait_position(17, 64);
    read_header(16, "code slew");
    read_channel_words(0, 4, 2, "code slew");
    reg_read(STEER_PHASE, phase);
    if (position_in(17) >= epoch_len) fail("code slew: STEER_PHASE of epoch 16 read too late");
    check_written(16, 0, 15'h103, 32'd2, ended, 8'h30, phase, last_freq, 1'b0, 1'b0, "code slew", landed);
    note({"code slew: ", check_quiet(16, phase)});
    light_observe(17, "after the code slew");

    // Run stopped near the middle sample and set again at once
    stop_and_restart(18, 1024, "run stop");
    full_observe(19, "after the run stop");
    full_observe(20, "second epoch after the run stop");
    loopback = 1'b0;
    loopback_first = -1;
  endtask

  // Transmit tone for the delay run: 65/4096 turn a sample, so every replica index holds its own phase
  localparam logic [31:0] TONE_FCW = 32'h0410_0000;
  localparam int          TONE_AMPLITUDE = 511;
  localparam logic [31:0] CLEAN_CARR_FCW = 32'h0400_0000;
  int tone_re [4096];
  int tone_im [4096];

  // Replica of tone sample j after the first enabled one, the same at every index j modulo 4096
  function automatic void make_tone_replica();
    logic [19:0]   sample;
    logic [1022:0] chips;
    chips = gold_code(2, 6);
    for (int j = 0; j < 4096; j++) begin
      sample = tx_sample(32'(j) * TONE_FCW, chips[0], TONE_AMPLITUDE);
      tone_re[j] = int'($signed(sample[19:16]));
      tone_im[j] = int'($signed(sample[9:6]));
    end
  endfunction

  // Wipe-off of the clean channel for each sample of the run, and the signs of its fixed chips
  int wipe_re_cos [0:7999];
  int wipe_re_sin [0:7999];
  int early_sign;
  int late_sign;

  // Prepare the clean channel's wipe-off and chips for the samples of a pass
  // The clean channel has a code word of 0, so its chips stay those of half-chip 0, and its carrier advances
  // by CLEAN_CARR_FCW a sample. Its wipe-off error starts at 0 after the chip reset and runs on from the first
  // sample, so the sector of a sample depends on every sample before it.
  function automatic void clean_channel_tables(input int samples);
    logic [1022:0] chips;
    logic [31:0]   theta;
    int            error;
    int            p;
    chips = gold_code(2, 6);
    early_sign = chips[0] ? -1 : 1;
    late_sign = chips[1022] ? -1 : 1;
    error = 0;
    for (int index = 0; index < samples && index < 8000; index++) begin
      theta = 32'(index) * CLEAN_CARR_FCW;
      p = wipe_sector(theta, error);
      error = wipe_error_next(theta, error);
      wipe_re_cos[index] = wipe_cos(p);
      wipe_re_sin[index] = wipe_sin(p);
    end
  endfunction

  // Count the words 0 to 5 of the clean channel that a replica offset explains
  // Sample n of the run reads the tone from offset + n - k for tap k. This is the Datapath page's canceller,
  // written out in int for speed, because a pass may try every offset.
  function automatic int canceller_words(input int offset, input int relative, input int step, input int x_re,
                                         input int x_im);
    int     w_re [8];
    int     w_im [8];
    int     r_re [8];
    int     r_im [8];
    int     last_r_re [8];
    int     last_r_im [8];
    int     last_e_re;
    int     last_e_im;
    int     e_re;
    int     e_im;
    int     y_re;
    int     y_im;
    int     g_re;
    int     g_im;
    int     weight;
    int     count;
    int     first;
    longint sum_re;
    longint sum_im;
    longint value [6];
    for (int k = 0; k < 8; k++) begin
      w_re[k] = 0;
      w_im[k] = 0;
      last_r_re[k] = 0;
      last_r_im[k] = 0;
      r_re[k] = tone_re[(offset - k - 1) & 4095];
      r_im[k] = tone_im[(offset - k - 1) & 4095];
    end
    last_e_re = 0;
    last_e_im = 0;
    sum_re = 0;
    sum_im = 0;
    first = (relative - 1) * epoch_len;
    for (int index = 0; index < relative * epoch_len; index++) begin
      for (int k = 7; k > 0; k--) begin
        r_re[k] = r_re[k - 1];
        r_im[k] = r_im[k - 1];
      end
      r_re[0] = tone_re[(offset + index) & 4095];
      r_im[0] = tone_im[(offset + index) & 4095];

      // Error with the present weights, then the update with the previous error
      y_re = 0;
      y_im = 0;
      for (int k = 0; k < 8; k++) begin
        y_re += w_re[k] * r_re[k] - w_im[k] * r_im[k];
        y_im += w_re[k] * r_im[k] + w_im[k] * r_re[k];
      end
      e_re = x_re - (y_re >>> 8);
      e_im = x_im - (y_im >>> 8);
      e_re = e_re > 127 ? 127 : (e_re < -128 ? -128 : e_re);
      e_im = e_im > 127 ? 127 : (e_im < -128 ? -128 : e_im);
      for (int k = 0; k < 8; k++) begin
        g_re = (last_r_re[k] >= 0 ? last_e_re : -last_e_re) + (last_r_im[k] >= 0 ? last_e_im : -last_e_im);
        g_im = (last_r_re[k] >= 0 ? last_e_im : -last_e_im) - (last_r_im[k] >= 0 ? last_e_re : -last_e_re);
        weight = w_re[k] + ((g_re <<< 3) >>> step);
        w_re[k] = weight > 32767 ? 32767 : (weight < -32768 ? -32768 : weight);
        weight = w_im[k] + ((g_im <<< 3) >>> step);
        w_im[k] = weight > 32767 ? 32767 : (weight < -32768 ? -32768 : weight);
        last_r_re[k] = r_re[k];
        last_r_im[k] = r_im[k];
      end
      last_e_re = e_re;
      last_e_im = e_im;

      // Wipe off the last epoch's errors
      if (index >= first) begin
        sum_re += e_re * wipe_re_cos[index] + e_im * wipe_re_sin[index];
        sum_im += e_im * wipe_re_cos[index] - e_re * wipe_re_sin[index];
      end
    end
    value = '{early_sign * sum_re, early_sign * sum_im, early_sign * sum_re, early_sign * sum_im,
              late_sign * sum_re, late_sign * sum_im};
    count = 0;
    for (int w = 0; w < 6; w++) if (wrap(value[w], 28) == wrap(longint'(bank[8 + w][39:0]), 40)) count++;
    return count;
  endfunction

  // Delay run: the canceller bit for bit at four delays whose reads cover all four replica banks
  // Every pass repeats the same cycles from reset, so the replica offset of the first sample plus D is the same
  // in each. The first pass finds it among all 4,096, and the others must match at exactly that offset less D.
  task automatic run_delay();
    int delays [4];
    int found [$];
    int offset;
    int words;
    int best;
    int best_words;
    int relative;
    watchdog_ns = 3.0e6;
    delays = '{4, 1370, 2735, 4095};
    make_tone_replica();
    for (int i = 0; i < 4; i++) begin
      basic_setup(1000, {8'd40, 8'hF6});
      channel_setup(0, 32'h623, 32'h0, CLEAN_CARR_FCW, 32'h0);
      channel_setup(1, 32'h621, 32'h0, 32'h0, 32'h0);
      reg_write(CANC_STEP, 32'd5);
      reg_write(STEER_SELECT, 32'h11);
      reg_write(CANC_DELAY, 32'(delays[i]));
      reg_expect(CANC_DELAY, 32'hFFF, 32'(delays[i]), "CANC_DELAY");
      tx_setup(TONE_FCW, 32'h0, 8'h62, TONE_AMPLITUDE, 1'b1);
      reg_write(CTRL, TX_ENABLE);

      // Let the transmitter write every replica word before the canceller reads
      note($sformatf("D %0d: filling the replica banks with the transmit tone", delays[i]));
      #(4200.0 * 4.0 * period_ns);
      start_run(TX_ENABLE | CANC_ENABLE);
      wait_result($sformatf("with D %0d", delays[i]));
      read_bank(16);
      check_bank(16, 0, -1, $sformatf("header with D %0d", delays[i]), 8'h01);
      for (int w = 6; w < 8; w++) begin
        expect_equal($sformatf("D %0d: clean channel word %0d", delays[i], w), bank[8 + w], {16'h0, expect_dump[0][w]});
      end
      relative = bank_epoch - epoch_base;
      if (relative * epoch_len > 8000) begin
        fail($sformatf("D %0d: the bank read holds epoch %0d, too late for the model", delays[i], relative));
        return;
      end
      clean_channel_tables(relative * epoch_len);

      // Search every offset once, then expect the one that D predicts
      if (i == 0) begin
        best_words = -1;
        for (int candidate = 0; candidate < 4096; candidate++) begin
          words = canceller_words(candidate, relative, 5, 40, -10);
          if (words == 6) found.push_back(candidate);
          if (words > best_words) begin
            best_words = words;
            best = candidate;
          end
        end
        if (found.size() == 0) begin
          fail($sformatf("D %0d: no replica offset explains the clean channel (best %0d of 6 words at %0d)", delays[i],
                         best_words, best));
          return;
        end
        if (found.size() > 1) note($sformatf("D %0d: %0d offsets explain the clean channel", delays[i], found.size()));
        offset = found[0];
      end else begin
        best_words = -1;
        foreach (found[f]) begin
          offset = ((found[f] + delays[0] - delays[i]) % 4096 + 4096) % 4096;
          words = canceller_words(offset, relative, 5, 40, -10);
          if (words > best_words) begin
            best_words = words;
            best = offset;
          end
        end
        offset = best;
        if (best_words != 6) begin
          fail($sformatf("D %0d: the clean channel differs from the canceller model at replica offset %0d (%0d of 6 words)",
                         delays[i], offset, best_words));
        end
      end
      note($sformatf("D %0d: clean channel matches the canceller at replica offset %0d, reads tone samples %0d to %0d",
                     delays[i], offset, offset - 7, offset + relative * epoch_len - 1));
    end
  endtask

  // Wait for the result_ready interrupt and note its time
  task automatic wait_epoch_irq(output realtime at);
    bit seen;
    wait_irq(20.0 * epoch_len * period_ns, seen);
    if (!seen) fail("no result_ready interrupt");
    at = $realtime;
    clear_status(32'h1 << RESULT_READY);
  endtask

  // Claim run: reads across an epoch end and a claim over several epochs
  task automatic run_claim();
    logic [31:0] data;
    logic [31:0] first_status;
    realtime     at;
    realtime     epoch_ns;
    int          number;
    watchdog_ns = 5.0e6;
    basic_setup(4000, {8'd20, 8'd90});
    epoch_ns = 4.0 * 4000.0 * period_ns;
    channel_setup(0, 32'h621, 32'h0EF7_0C1D, 32'h0ABC_DEF0, 32'h0);
    channel_setup(1, 32'h731, 32'h2000_0000, 32'hF0F0_F0F0, 32'h0);
    tx_setup(32'h0040_0000, 32'h0EF7_0C1D, 8'h62, 256, 1'b1);
    reg_write(IRQ_MASK, 32'h1 << RESULT_READY);
    start_run(TX_ENABLE);

    // The first epoch goes to bank 1, then the newest bank alternates
    wait_epoch_irq(at);
    read_status(first_status);
    if (!first_status[NEWEST_BANK]) fail("first epoch after reset not in bank 1");
    u_spi.read_burst(RESULTS + 15'(2 * BANK_WORDS - 2), 6);
    if ({u_spi.burst[1], u_spi.burst[0]} == 64'h0) fail("the last channel's last result word reads 0");
    for (int w = 2; w < 6; w++) begin
      if (u_spi.burst[w] !== 32'h0) fail($sformatf("result word %0d is not 0", BANK_WORDS - 1 + w / 2));
    end
    reg_expect(RESULTS + 15'h1FF, 32'hFFFFFFFF, 32'h0, "result word 255");
    wait_epoch_irq(at);
    read_status(data);
    if (data[NEWEST_BANK] == first_status[NEWEST_BANK]) fail("STATUS.newest_bank did not change between epochs");
    if (data[11] || first_status[11]) fail("STATUS.claimed set outside a result read");

    // A read that spans one epoch end keeps the claimed epoch
    wait_epoch_irq(at);
    epoch_now(number);
    note($sformatf("epoch %0d ended; a 16-word read starts 50 us before the next end", number));
    #(at + epoch_ns - 50000.0 - $realtime);
    read_bank(16);
    if (bank_epoch != number) fail($sformatf("read across an epoch end gave epoch %0d, expected %0d", bank_epoch, number));
    check_bank(16, 0, 0, "read across one epoch end");
    reg_expect(STATUS, 32'h1 << CLAIM_OVERRUN, 32'h0, "claim_overrun after a read across one epoch end");
    clear_status(32'h1 << RESULT_READY);

    // A claim held over three epoch ends
    wait_epoch_irq(at);
    epoch_now(number);
    note($sformatf("epoch %0d ended; a read frame pauses 2.5 epochs after word 2", number));
    u_spi.read_frame(RESULTS, 32, 6, 2.5 * epoch_ns);
    for (int w = 0; w < 16; w++) bank[w] = {u_spi.burst[2 * w + 1], u_spi.burst[2 * w]};
    bank_epoch = int'(bank[0][31:0]);
    if (bank_epoch != number) fail($sformatf("long claim gave epoch %0d, expected %0d", bank_epoch, number));
    check_bank(16, 0, 0, "long claim");
    reg_write(IRQ_MASK, 32'h1 << CLAIM_OVERRUN);
    reg_expect(STATUS, 32'h1 << CLAIM_OVERRUN, 32'h1 << CLAIM_OVERRUN, "claim_overrun after a claim over three epochs");
    if (irq !== 1'b1) fail("irq low with claim_overrun set and enabled");
    read_bank(16);
    if (bank_epoch != number + 3) fail($sformatf("newest bank after the long claim holds epoch %0d, expected %0d",
                                                  bank_epoch, number + 3));
    check_bank(16, 0, 1, "bank written again during the long claim");
    clear_status(32'h1 << CLAIM_OVERRUN);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after claim_overrun was cleared");

    // Banks alternate again without a claim
    reg_write(IRQ_MASK, 32'h1 << RESULT_READY);
    clear_status(32'h1 << RESULT_READY);
    wait_epoch_irq(at);
    wait_epoch_irq(at);
    read_bank(16);
    check_bank(16, 0, 0, "bank after the claims");
    reg_expect(STATUS, 32'h1 << CLAIM_OVERRUN, 32'h0, "claim_overrun at the end");
  endtask

  // Start the ADC stream in the adc_clk period in which dac_data first carries a transmit sample
  bit anchor_armed = 1'b0;
  bit anchor_done = 1'b0;

  initial begin
    wait (clock_ready);
    forever begin
      @(dac_data);
      if (anchor_armed && rst_n === 1'b1 && dac_data !== 10'h000) begin
        u_adc.drive_now(u_adc.table_samples[0]);
        u_adc.table_index = 1;
        u_adc.mode = 2;
        anchor_armed = 1'b0;
        anchor_done = 1'b1;
      end
    end
  end

  // Workload vectors
  logic [63:0] load_params [0:15];
  logic [63:0] load_script [0:299];
  logic [63:0] load_raw [0:9999];
  logic [63:0] load_nco [0:199];
  logic [63:0] load_transmit [0:4095];

  // Workload run: the model's loopback scenario, its results and the latency figures
  task automatic run_workload();
    string       directory;
    int          epoch_count;
    int          first_start;
    int          start_count;
    int          stream_length;
    int          soft_first;
    longint      master_limit;
    int          own_shift;
    int          operations;
    int          operation;
    int          matched_start;
    int          match_count;
    int          relative;
    longint      master_error;
    longint      own_clean;
    longint      own_raw;
    logic [31:0] data;
    logic [31:0] lat_rx;
    logic [31:0] lat_steer;
    logic [31:0] lat_tx;
    logic [31:0] epoch_cycles;
    logic [63:0] header [0:15][0:2];
    realtime     at;
    longint      start_cycle;
    bit          seen;
    int          row;
    watchdog_ns = 5.0e6;
    directory = {cases_dir, "chip_loopback/"};
    start_cycle = cycle;

    // Load the scenario
    for (int i = 0; i < 16; i++) load_params[i] = 64'h0;
    $readmemh({directory, "params.hex"}, load_params);
    epoch_count = int'(load_params[4]);
    first_start = int'(load_params[1]);
    start_count = int'(load_params[2]);
    stream_length = int'(load_params[5]);
    soft_first = int'(load_params[8]);
    master_limit = longint'(load_params[9]);
    own_shift = int'(load_params[10]);
    if (epoch_count == 0 || stream_length == 0 || epoch_count > 16) begin
      fail({"no usable scenario in ", directory});
      return;
    end
    for (int i = 0; i < 300; i++) load_script[i] = 64'h0;
    $readmemh({directory, "script.hex"}, load_script);
    $readmemh({directory, "stream.hex"}, u_adc.table_samples, 0, stream_length - 1);
    $readmemh({directory, "expect_raw.hex"}, load_raw, 0, 19 * start_count * epoch_count - 1);
    $readmemh({directory, "expect_nco.hex"}, load_nco, 0, (1 + 2 * CHANNELS) * epoch_count - 1);
    $readmemh({directory, "transmit.hex"}, load_transmit, 0, 2 * 2048 - 1);
    u_adc.table_length = stream_length;
    note($sformatf("scenario: %0d epochs of %0d samples, stream of %0d samples, first sample %0d to %0d",
                   epoch_count, int'(load_params[0]), stream_length, first_start, first_start + start_count - 1));

    // Reset and run the script
    chip_reset();
    anchor_armed = 1'b1;
    u_adc.constant_sample = 16'h0000;
    for (int i = 0; i < 2048; i++) begin
      u_dac.expected[i] = {load_transmit[2 * i][9:0], load_transmit[2 * i + 1][9:0]};
    end
    u_dac.expected_count = 2048;
    operations = 0;
    while (operations < 100 && load_script[3 * operations] != 0) begin
      operation = int'(load_script[3 * operations]);
      case (operation)
        1: reg_write(15'(load_script[3 * operations + 1]), 32'(load_script[3 * operations + 2]));
        2: begin
          wait (anchor_done);
          note("anchor: ADC stream started with the first transmit sample at the DAC");
        end
        3: wait (u_adc.table_index > int'(load_script[3 * operations + 2]));
        4: ;
        default: fail($sformatf("unknown script operation %0d", operation));
      endcase
      operations++;
      if (operation == 4) break;
    end
    note($sformatf("script done after %0d operations", operations));

    // Read the header of every epoch one after another
    reg_write(IRQ_MASK, 32'h1 << RESULT_READY);
    wait_irq(200000.0, seen);
    if (!seen) fail("no first epoch");
    at = $realtime;
    for (int e = 1; e <= epoch_count; e++) begin
      if (e > 1) #(at + real'(e - 1) * 4.0 * real'(epoch_len) * period_ns + 1000.0 - $realtime);
      if (e < epoch_count) begin
        u_spi.read_burst(RESULTS, 6);
        for (int w = 0; w < 3; w++) header[e][w] = {u_spi.burst[2 * w + 1], u_spi.burst[2 * w]};
      end else begin
        u_spi.read_burst(RESULTS, 2 * BANK_WORDS);
        for (int w = 0; w < BANK_WORDS; w++) bank[w] = {u_spi.burst[2 * w + 1], u_spi.burst[2 * w]};
        for (int w = 0; w < 3; w++) header[e][w] = bank[w];
      end
      if (int'(header[e][0][31:0]) != e) begin
        fail($sformatf("header read %0d holds epoch %0d", e, header[e][0][31:0]));
      end
      if (header[e][0][32] !== 1'b0) fail($sformatf("epoch %0d marked incomplete", e));
      note($sformatf("epoch %0d: GAIN_CLIP %0d GAIN_MAG %0d phase %h", e, header[e][1][15:0], header[e][1][63:32],
                     header[e][2][16:0]));
    end

    // Find the first sample: every header, then channel 1 of the last epoch
    match_count = 0;
    matched_start = -1;
    for (int pass = 0; pass < 2 && match_count == 0; pass++) begin
      for (int s = 0; s < start_count; s++) begin
        bit agree;
        agree = 1'b1;
        for (int e = 1; e <= epoch_count; e++) begin
          row = 19 * (s * epoch_count + e - 1);
          if (header[e][1][15:0] != load_raw[row + 2][15:0]) agree = 1'b0;
          if (header[e][1][63:32] != load_raw[row + 3][31:0]) agree = 1'b0;
          if (header[e][2][15:0] != load_raw[row + 4][15:0]) agree = 1'b0;
        end
        row = 19 * (s * epoch_count + epoch_count - 1);
        for (int k = 0; k < 6 && pass == 0; k++) begin
          if (bank[8 + 8 + k][27:0] != load_raw[row + 5 + k][27:0]) agree = 1'b0;
        end
        if (agree) begin
          match_count++;
          matched_start = int'(load_raw[19 * s * epoch_count]);
        end
      end
      if (pass == 1 && match_count > 0) fail("the epoch headers match the model, channel 1 of the last epoch does not");
    end
    if (match_count != 1) begin
      fail($sformatf("%0d start samples explain the results", match_count));
    end else begin
      note($sformatf("first valid sample is stream sample %0d", matched_start));
    end

    // Compare the last epoch's bank with the model
    if (match_count == 1 && int'(bank[0][31:0]) == epoch_count) begin
      int s;
      note("comparing the last epoch's bank with the model");
      s = matched_start - first_start;
      row = 19 * (s * epoch_count + epoch_count - 1);
      for (int k = 0; k < 6; k++) begin
        expect_equal($sformatf("channel 1 word %0d", k), bank[8 + 8 + k][39:0], {{12{load_raw[row + 5 + k][27]}}, load_raw[row + 5 + k][27:0]});
        expect_equal($sformatf("channel 2 word %0d", k), bank[8 + 16 + k][39:0], {{12{load_raw[row + 11 + k][27]}}, load_raw[row + 11 + k][27:0]});
      end
      for (int c = 0; c < CHANNELS; c++) begin
        expect_equal($sformatf("channel %0d code phase", c), bank[8 + 8 * c + 6][39:0],
                     load_nco[(1 + 2 * CHANNELS) * (epoch_count - 1) + 1 + 2 * c][39:0]);
        expect_equal($sformatf("channel %0d carrier phase", c), bank[8 + 8 * c + 7][39:0],
                     load_nco[(1 + 2 * CHANNELS) * (epoch_count - 1) + 2 + 2 * c][31:0]);
        for (int k = 0; k < 8; k++) begin
          expect_equal($sformatf("channel %0d word %0d header", c, k), bank[8 + 8 * c + k][63:40], {16'h0, 4'(c), 3'(k), 1'b0});
        end
        if (c >= 4) begin
          for (int k = 0; k < 6; k++) expect_equal($sformatf("disabled channel %0d word %0d", c, k), bank[8 + 8 * c + k][39:0], 0);
        end
      end

      // Clean channels against the limits of the scenario
      master_error = 0;
      for (int k = 0; k < 2; k++) begin
        longint clean_value;
        longint ideal_value;
        clean_value = wrap(longint'(bank[8 + 2 + k][39:0]), 40);
        ideal_value = wrap(longint'(load_raw[row + 17 + k][27:0]), 28);
        master_error += clean_value > ideal_value ? clean_value - ideal_value : ideal_value - clean_value;
      end
      own_clean = 0;
      own_raw = 0;
      for (int k = 0; k < 2; k++) begin
        longint value;
        value = wrap(longint'(bank[8 + 24 + 2 + k][39:0]), 40);
        own_clean += value < 0 ? -value : value;
        value = wrap(longint'(bank[8 + 8 + 2 + k][39:0]), 40);
        own_raw += value < 0 ? -value : value;
      end
      note($sformatf("last epoch: master clean error %0d (limit %0d), own prompt clean %0d raw %0d", master_error,
                     master_limit, own_clean, own_raw));
      if (master_error >= master_limit) fail("cancelled master prompt too far from the echo-free one");
      if ((own_clean <<< own_shift) >= own_raw) fail("own prompt not suppressed in the cancelled stream");
    end

    // Latency and throughput figures
    reg_read(EPOCH_CYCLES, epoch_cycles);
    reg_read(LAT_RX, lat_rx);
    reg_write(TX_CODE_FCW, 32'hFFFF_FFFF);
    #(2100.0 * 4.0 * period_ns);
    reg_read(LAT_TX, lat_tx);
    reg_write(STEER_MIN_MAG, 32'd1);
    reg_write(CTRL, ctrl | STEER_ENABLE);
    clear_status(32'h1 << RESULT_READY);
    wait_result("with the loop enabled");
    wait_result("with the loop enabled");
    reg_read(LAT_STEER, lat_steer);
    $display("FIGURE cycles_per_sample %0.3f", real'(epoch_cycles) / real'(epoch_len));
    $display("FIGURE rx_latency_cycles %0d", lat_rx);
    $display("FIGURE steer_latency_cycles %0d", lat_steer);
    $display("FIGURE tx_latency_cycles %0d", lat_tx);
    $display("FIGURE cycles %0d", cycle - start_cycle);
    expect_equal("EPOCH_CYCLES", epoch_cycles, 4 * epoch_len);
    expect_equal("LAT_RX", lat_rx, PLAN_RX_LATENCY);
    expect_equal("LAT_STEER", lat_steer, PLAN_STEER_LATENCY);
    expect_equal("LAT_TX", lat_tx, PLAN_TX_LATENCY);
    if (u_dac.expected_checked < 2048) fail($sformatf("only %0d DAC samples compared with the model", u_dac.expected_checked));
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      channels[k] = new(k);
      predicted[k] = new(k);
    end
    loop_model = new();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    u_dac.period_ns = period_ns;
    u_adc.period_ns = 4.0 * period_ns;
    u_adc.phase_ns = 2.37 * period_ns;
    u_adc.running = 1'b1;
    clock_ready = 1'b1;
    $display("tlt_chip_tb: test %s, clk period %0.3f ns, adc_clk period %0.3f ns", test_name, period_ns,
             4.0 * period_ns);

    case (test_name)
      "workload", "resets", "fifo", "adc_stop", "delay", "claim", "spi", "steer", "steer_still", "steer_disturb",
      "channels", "test_mode": ;
      default: fail({"unknown test ", test_name});
    endcase
    if (errors != 0) run_done = 1'b1;
  end

  // One process per run keeps each generated function small
  initial begin
    wait (clock_ready);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "fifo") begin
      run_fifo();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "adc_stop") begin
      run_adc_stop();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "delay") begin
      run_delay();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "claim") begin
      run_claim();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "spi") begin
      run_spi();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "steer") begin
      run_steer();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "steer_still") begin
      run_steer_still();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "steer_disturb") begin
      run_steer_disturb();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "channels") begin
      run_channels();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (clock_ready);
    if (test_name == "test_mode") begin
      run_test_mode();
      run_done = 1'b1;
    end
  end

  // Verdict
  initial begin
    wait (run_done);
    wait_cycles(8);
    errors = errors + u_spi.errors + u_dac.errors;
    note($sformatf("%0d DAC samples, %0d checked against the transmit model, %0d against the vectors, %0d by carrier phase",
                   u_dac.samples, u_dac.checked, u_dac.expected_checked, u_dac.arc_checked));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
