// Ten-channel core testbench

`timescale 1ns/1ps

module tlt_core_tb;

  // Core registers and bits
  localparam logic [14:0] CTRL = 15'h01;
  localparam logic [14:0] STATUS = 15'h02;
  localparam logic [14:0] IRQ_MASK = 15'h03;
  localparam logic [14:0] EPOCH_LEN = 15'h04;
  localparam logic [14:0] EPOCH_CYCLES = 15'h1A;
  localparam logic [14:0] RESULTS = 15'h1000;
  localparam int RESULT_READY = 2;

  // Channel tiles, and the shortest epoch that their dump chain keeps up with
  localparam int CHANNELS = 10;
  localparam int LEAST_LENGTH = 25;
  localparam int LAST_WORD = 8 + 8 * CHANNELS - 1;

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

  tlt_core #(
    .CHANNELS (CHANNELS)
  ) dut (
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

  realtime period_ns = 7.14;
  string   test_name = "ten_channels";
  bit      clock_ready = 1'b0;
  int      errors = 0;

  // Report a failed check
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("%0.1f ns ERROR: %s", $realtime, text);
  endfunction

  // Print progress
  function automatic void note(input string text);
    $display("%0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  initial begin
    clk = 1'b0;
    wait (clock_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    wait (clock_ready);
    #(1.0e6);
    fail("watchdog: the run passed 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Read word 0 of the claimed bank, and the header of the last channel's last word
  task automatic read_bank_ends(output logic [63:0] first_word, output logic [31:0] last_high);
    u_spi.read_burst(RESULTS, 2);
    first_word = {u_spi.burst[1], u_spi.burst[0]};
    u_spi.read(RESULTS + 15'(2 * LAST_WORD + 1), last_high);
  endtask

  // Check that the bank was filled by all ten tiles
  function automatic void check_last_word(input logic [31:0] last_high, input string what);
    if (last_high[15:8] !== {4'(CHANNELS - 1), 3'd7, 1'b0}) begin
      fail($sformatf("%s: word %0d has header %h, expected channel %0d word 7", what, LAST_WORD, last_high[15:8],
                     CHANNELS - 1));
    end
  endfunction

  // Ten_channels run: epochs shorter than the dump chain's 25 samples must be taken as 25 samples
  task automatic run_ten_channels();
    logic [31:0] data;
    logic [63:0] first_word;
    logic [31:0] last_high;
    int          previous;
    int          epoch;
    int          waited;

    // Reset, then every channel with its own taps and carrier
    rst_n = 1'b0;
    wait_cycles(20);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      u_spi.write(15'h101 + 15'(16 * c), 32'h0EF7_0C1D);
      u_spi.write(15'h102 + 15'(16 * c), 32'(c) << 24);
      u_spi.write(15'h100 + 15'(16 * c), {20'h0, 4'((c + 3) % 10 + 1), 4'(c + 1), 4'h1});
    end
    u_spi.write(IRQ_MASK, 32'h1 << RESULT_READY);
    u_spi.write(EPOCH_LEN, 32'd64);
    u_spi.write(CTRL, 32'h03);

    // First result with 64-sample epochs
    waited = 0;
    while (irq !== 1'b1 && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    u_spi.read(STATUS, data);
    if (!data[RESULT_READY] || irq !== 1'b1) fail($sformatf("no first result: STATUS %h, irq %b", data, irq));
    read_bank_ends(first_word, last_high);
    previous = int'(first_word[31:0]);
    note($sformatf("first result: STATUS %h, bank of epoch %0d", data, previous));
    check_last_word(last_high, "64-sample epochs");

    // Epochs of 20 samples, taken as 25
    u_spi.write(EPOCH_LEN, 32'd20);
    wait_cycles(4 * 4 * LEAST_LENGTH + 4 * 64);
    u_spi.write(STATUS, 32'h3F);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after STATUS was cleared");
    for (int round = 1; round <= 4; round++) begin
      wait_cycles(2000);
      u_spi.read(STATUS, data);
      if (!data[RESULT_READY]) fail($sformatf("round %0d: STATUS %h lacks result_ready with EPOCH_LEN 20", round, data));
      if (irq !== 1'b1) fail($sformatf("round %0d: irq is %b with result_ready enabled", round, irq));
      read_bank_ends(first_word, last_high);
      epoch = int'(first_word[31:0]);
      note($sformatf("round %0d: STATUS %h, irq %b, bank of epoch %0d", round, data, irq, epoch));
      if (epoch <= previous) fail($sformatf("round %0d: bank of epoch %0d, not later than %0d", round, epoch, previous));
      if (first_word[32] !== 1'b0) fail($sformatf("round %0d: epoch %0d marked incomplete", round, epoch));
      check_last_word(last_high, $sformatf("round %0d", round));
      previous = epoch;
      u_spi.write(STATUS, 32'h3F);
    end
    u_spi.read(EPOCH_CYCLES, data);
    if (data !== 32'(4 * LEAST_LENGTH)) fail($sformatf("EPOCH_CYCLES %0d with EPOCH_LEN 20, expected %0d", data, 4 * LEAST_LENGTH));
    note($sformatf("EPOCH_CYCLES %0d with EPOCH_LEN 20", data));
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    u_adc.period_ns = 4.0 * period_ns;
    u_adc.phase_ns = 2.37 * period_ns;
    u_adc.constant_sample = {8'd100, 8'hEC};
    u_adc.running = 1'b1;
    clock_ready = 1'b1;
    $display("tlt_core_tb: test %s, %0d channels, clk period %0.3f ns", test_name, CHANNELS, period_ns);
    if (test_name == "ten_channels") run_ten_channels();
    else fail({"unknown test ", test_name});
    wait_cycles(8);
    errors = errors + u_spi.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
