// Correlator tile testbench

`timescale 1ns/1ps

module tlt_channel_tb;

  import tlt_bench_pkg::*;

  // Tile ports
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_in;
  logic        scan_out;
  logic [3:0]  chan_id;
  logic        smp_valid;
  logic        smp_epoch;
  logic        smp_mid;
  logic [7:0]  smp_raw_i;
  logic [7:0]  smp_raw_q;
  logic [7:0]  smp_clean_i;
  logic [7:0]  smp_clean_q;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        prm_valid;
  logic [15:0] prm_i;
  logic [15:0] prm_q;
  logic [15:0] prm_phase;
  logic [47:0] dump_in;
  logic        dump_in_valid;
  logic [47:0] dump_out;
  logic        dump_out_valid;

  tlt_channel dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .chan_id        (chan_id),
    .smp_valid      (smp_valid),
    .smp_epoch      (smp_epoch),
    .smp_mid        (smp_mid),
    .smp_raw_i      (smp_raw_i),
    .smp_raw_q      (smp_raw_q),
    .smp_clean_i    (smp_clean_i),
    .smp_clean_q    (smp_clean_q),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .prm_valid      (prm_valid),
    .prm_i          (prm_i),
    .prm_q          (prm_q),
    .prm_phase      (prm_phase),
    .dump_in        (dump_in),
    .dump_in_valid  (dump_in_valid),
    .dump_out       (dump_out),
    .dump_out_valid (dump_out_valid)
  );

  // Run settings
  realtime period_ns = 7.14;
  string   test_name = "workload";
  string   case_name = "tile_track";
  string   cases_dir = "tests/cases/";
  int      tile_id = 2;
  int      vector_id = 2;
  int      gap_cycles = 0;
  int      errors = 0;
  bit      clock_ready = 1'b0;
  bit      clock_running = 1'b1;
  logic    stop_level = 1'b0;

  // Vectors, one hex token an entry
  logic [63:0] params [0:7];
  logic [63:0] samples [0:24999];
  logic [63:0] writes [0:599];
  logic [63:0] dumps [0:799];
  logic [63:0] prompts [0:299];
  int          sample_count;
  int          write_count;
  int          epoch_count;

  // Observed outputs
  longint      cycle = 0;
  longint      epoch_cycle [$];
  int          prompts_seen = 0;
  int          dumps_seen = 0;
  logic [47:0] expected_out [$];
  logic [47:0] expected_prompt [$];
  longint      last_epoch_cycle = 0;
  int          words_in_epoch = 0;
  longint      last_own_cycle = 0;

  // Report a mismatch
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("%0.1f ns ERROR: %s", $realtime, text);
  endfunction

  // Swap the vector's channel number for the tied one in an address or dump word
  function automatic logic [3:0] map_channel(input logic [3:0] number);
    if (number == 4'(vector_id)) return 4'(tile_id);
    if (number == 4'(tile_id)) return 4'(vector_id);
    return number;
  endfunction

  // Upstream dump word of channel c, word k, in epoch e
  function automatic logic [47:0] upstream_word(input int c, input int k, input int e);
    logic [39:0] payload;
    payload = {8'(e), 8'(c), 8'(k), 16'hA5C3};
    return {4'(c), 3'(k), 1'b0, payload};
  endfunction

  // Clock, which stands at stop_level while clock_running is low
  initial begin
    clk = 1'b0;
    wait (clock_ready);
    forever begin
      #(period_ns / 2.0);
      if (clock_running || clk !== stop_level) clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    wait (clock_ready);
    #(2.0e6);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // Count cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Check the prompt port and the dump chain after every edge
  always @(posedge clk) begin
    #1.0;
    if (rst_n === 1'b1 && clock_ready) begin
      if (prm_valid === 1'b1) begin
        if (epoch_cycle.size() == 0) begin
          fail("prm_valid without an epoch end");
        end else begin
          longint latency;
          latency = cycle - epoch_cycle.pop_front();
          if (latency != 4) fail($sformatf("prm_valid %0d cycles after the epoch's last sample, expected 4", latency));
        end
        if (expected_prompt.size() == 0) begin
          fail("prm_valid without an expected prompt");
        end else begin
          logic [47:0] want;
          want = expected_prompt.pop_front();
          if ({prm_i, prm_q, prm_phase} !== want) begin
            fail($sformatf("epoch %0d prompt i %h q %h phase %h, expected %h %h %h", prompts_seen + 1, prm_i, prm_q,
                           prm_phase, want[47:32], want[31:16], want[15:0]));
          end
        end
        prompts_seen = prompts_seen + 1;
      end else if (prm_valid !== 1'b0) begin
        fail("prm_valid is unknown");
      end
      if (dump_out_valid === 1'b1) begin
        if (expected_out.size() == 0) begin
          fail($sformatf("unexpected dump word %h", dump_out));
        end else begin
          logic [47:0] want;
          want = expected_out.pop_front();
          if (dump_out !== want) fail($sformatf("dump word %0d is %h, expected %h", dumps_seen, dump_out, want));

          // Check tile 0's cycles 5 to 12, and that every tile's own words are back to back
          if (tile_id == 0 && cycle - last_epoch_cycle != 5 + words_in_epoch) begin
            fail($sformatf("own dump word %0d in cycle %0d after the epoch end, expected %0d", words_in_epoch,
                           cycle - last_epoch_cycle, 5 + words_in_epoch));
          end
          if (words_in_epoch > 8 * tile_id && cycle != last_own_cycle + 1) begin
            fail($sformatf("own dump word %0d not in the cycle after the previous one", words_in_epoch - 8 * tile_id));
          end
          last_own_cycle = cycle;
          words_in_epoch = words_in_epoch + 1;
        end
        dumps_seen = dumps_seen + 1;
      end else if (dump_out_valid !== 1'b0) begin
        fail("dump_out_valid is unknown");
      end
    end
  end

  // Drive one cycle of the tile inputs after the next edge
  task automatic next_cycle();
    @(posedge clk);
    #1.0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_mid = 1'b0;
    cfg_valid = 1'b0;
    dump_in_valid = 1'b0;
  endtask

  // Run the vectors of one case
  task automatic run_case();
    int          write_index;
    int          epoch;
    int          upstream;
    logic [47:0] word;
    logic [7:0]  address;

    // Load the case
    for (int index = 0; index < 8; index++) params[index] = 64'h0;
    $readmemh({cases_dir, case_name, "/params.hex"}, params);
    vector_id = int'(params[0]);
    sample_count = int'(params[2]);
    write_count = int'(params[3]);
    epoch_count = int'(params[4]);
    $readmemh({cases_dir, case_name, "/samples.hex"}, samples, 0, 5 * sample_count - 1);
    $readmemh({cases_dir, case_name, "/writes.hex"}, writes, 0, 3 * write_count - 1);
    $readmemh({cases_dir, case_name, "/dump.hex"}, dumps, 0, 8 * epoch_count - 1);
    $readmemh({cases_dir, case_name, "/prompt.hex"}, prompts, 0, 3 * epoch_count - 1);
    if (sample_count == 0 || epoch_count == 0) begin
      fail({"no vectors in tests/cases/", case_name});
      return;
    end
    $display("%0.1f ns tlt_channel_tb: case %s, %0d samples, %0d writes, %0d epochs, vector channel %0d, tied to %0d",
             $realtime, case_name, sample_count, write_count, epoch_count, vector_id, tile_id);

    // Reset with idle inputs
    rst_n = 1'b0;
    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    write_index = 0;
    epoch = 0;
    for (int n = 0; n < sample_count; n++) begin

      // Register writes for this sample, clear of the previous sample's pipeline
      if (write_index < write_count && int'(writes[3 * write_index]) == n) begin
        repeat (8) next_cycle();
        while (write_index < write_count && int'(writes[3 * write_index]) == n) begin
          address = 8'(writes[3 * write_index + 1]);
          cfg_valid = 1'b1;
          cfg_addr = {map_channel(address[7:4]), address[3:0]};
          cfg_wdata = 32'(writes[3 * write_index + 2]);
          write_index = write_index + 1;
          next_cycle();
        end
        repeat (8) next_cycle();
      end

      // Sample
      smp_valid = 1'b1;
      smp_epoch = samples[5 * n][0];
      smp_mid = samples[5 * n][1];
      smp_raw_i = 8'(samples[5 * n + 1]);
      smp_raw_q = 8'(samples[5 * n + 2]);
      smp_clean_i = 8'(samples[5 * n + 3]);
      smp_clean_q = 8'(samples[5 * n + 4]);
      if (smp_epoch) begin
        epoch_cycle.push_back(cycle);
        last_epoch_cycle = cycle;
        words_in_epoch = 0;
      end

      // Upstream words, then the tile's own, after an epoch end
      if (smp_epoch) begin
        for (int k = 0; k < 8 * tile_id; k++) expected_out.push_back(upstream_word(k / 8, k % 8, epoch));
        for (int k = 0; k < 8; k++) begin
          word = 48'(dumps[8 * epoch + k]);
          expected_out.push_back({map_channel(word[47:44]), word[43:0]});
        end
        expected_prompt.push_back({16'(prompts[3 * epoch]), 16'(prompts[3 * epoch + 1]), 16'(prompts[3 * epoch + 2])});
        next_cycle();
        next_cycle();
        for (upstream = 0; upstream < 8 * tile_id; upstream++) begin
          dump_in_valid = 1'b1;
          dump_in = upstream_word(upstream / 8, upstream % 8, epoch);
          next_cycle();
          if (gap_cycles > 0 && upstream % 5 == 4) repeat (gap_cycles) next_cycle();
        end
        epoch = epoch + 1;
      end else begin
        next_cycle();
      end

      // Fill the slot to four cycles
      repeat (3) next_cycle();
      if (n % 400 == 399) $display("%0.1f ns tlt_channel_tb: %0d samples", $realtime, n + 1);
    end
    repeat (200) next_cycle();

    if (prompts_seen != epoch_count) fail($sformatf("%0d prompt strobes, expected %0d", prompts_seen, epoch_count));
    if (expected_out.size() != 0) fail($sformatf("%0d dump words never came out", expected_out.size()));
    if (dumps_seen != epoch_count * 8 * (tile_id + 1)) begin
      fail($sformatf("%0d dump words, expected %0d", dumps_seen, epoch_count * 8 * (tile_id + 1)));
    end
    $display("%0.1f ns tlt_channel_tb: %0d epochs, %0d prompt strobes, %0d dump words checked", $realtime, epoch,
             prompts_seen, dumps_seen);
  endtask

  // Directed runs, checked against the bench's model of the datapath page
  channel_model model;
  int           directed_epoch = 0;

  // Reset the tile with idle inputs, and the model with it
  task automatic tile_reset();
    rst_n = 1'b0;
    repeat (5) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    model = new(tile_id);
  endtask

  // Write one channel register between samples
  task automatic send_write(input int channel, input int register, input logic [31:0] data);
    repeat (8) next_cycle();
    cfg_valid = 1'b1;
    cfg_addr = {4'(channel), 4'(register)};
    cfg_wdata = data;
    if (channel == tile_id) model.write(register, data);
    next_cycle();
    repeat (8) next_cycle();
  endtask

  // Drive one sample at the ports for one cycle, and expect the dump and prompt after an epoch end
  task automatic drive_sample(input logic [7:0] raw_i, input logic [7:0] raw_q, input logic [7:0] clean_i,
                              input logic [7:0] clean_q, input bit epoch, input bit mid);
    smp_valid = 1'b1;
    smp_epoch = epoch;
    smp_mid = mid;
    smp_raw_i = raw_i;
    smp_raw_q = raw_q;
    smp_clean_i = clean_i;
    smp_clean_q = clean_q;
    model.step(int'($signed(raw_i)), int'($signed(raw_q)), int'($signed(clean_i)), int'($signed(clean_q)), mid);
    if (epoch) begin
      epoch_cycle.push_back(cycle);
      last_epoch_cycle = cycle;
      words_in_epoch = 0;
      for (int k = 0; k < 8 * tile_id; k++) expected_out.push_back(upstream_word(k / 8, k % 8, directed_epoch));
      for (int k = 0; k < 8; k++) expected_out.push_back(model.word(k));
      model.epoch_end();
      expected_prompt.push_back({16'(model.prompt_i), 16'(model.prompt_q), 16'(model.prompt_phase)});
    end
  endtask

  // Send one sample in its four-cycle slot, with the upstream words after an epoch end
  task automatic send_sample(input logic [7:0] raw_i, input logic [7:0] raw_q, input logic [7:0] clean_i,
                             input logic [7:0] clean_q, input bit epoch, input bit mid);
    drive_sample(raw_i, raw_q, clean_i, clean_q, epoch, mid);
    next_cycle();
    if (epoch) begin
      next_cycle();
      for (int upstream = 0; upstream < 8 * tile_id; upstream++) begin
        dump_in_valid = 1'b1;
        dump_in = upstream_word(upstream / 8, upstream % 8, directed_epoch);
        next_cycle();
      end
      directed_epoch = directed_epoch + 1;
    end
    repeat (3) next_cycle();
  endtask

  // Send an epoch of samples from a small pseudo-random sequence
  task automatic send_epoch(input int length, inout int seed);
    logic [31:0] value;
    for (int n = 1; n <= length; n++) begin
      seed = seed * 1103515245 + 12345;
      value = 32'(seed);
      send_sample(value[31:24], value[23:16], value[15:8], value[7:0], n == length, n == length / 2);
    end
  endtask

  // Swing run: every accumulator climbs past 2^25 and comes back through it, in both directions
  // Sample (96, -128) wipes off to (800, -800) in carrier sector 15, and a load of sector 7 negates it, so an
  // accumulator crosses +2^25 or -2^25 downwards whatever its chip, with the low half borrowing from the high.
  // Both phases sit on their sector's entry angle (start plus 2,616), where the wipe-off error stays 0 and the
  // sector never changes.
  task automatic run_swing();
    int length;
    int seed;
    length = 45000;
    seed = 7;
    tile_reset();
    send_write(tile_id, 1, 32'h0);
    send_write(tile_id, 2, 32'h0);
    send_write(tile_id, 4, 32'hFA38_0000);
    send_write(tile_id, 0, 32'h731);
    for (int n = 1; n <= length; n++) begin
      if (n == 43001) send_write(tile_id, 4, 32'h7A38_0000);
      send_sample(8'd96, 8'h80, 8'h00, 8'h00, n == length, n == length / 2);
      if (n % 15000 == 0) $display("%0.1f ns tlt_channel_tb: %0d samples", $realtime, n);
    end
    send_epoch(20, seed);
    repeat (200) next_cycle();
  endtask

  // Configure the tile so that every sample carries out of the code fraction and slews
  task automatic carry_setup();
    send_write(tile_id, 1, 32'hFFFF_FFFF);
    send_write(tile_id, 2, 32'h1234_5678);
    send_write(tile_id, 4, 32'h9000_0000);
    send_write(tile_id, 3, 32'd2045);
    send_write(tile_id, 0, 32'h841);
  endtask

  // Pulse rst_n between two clk edges, and check that every output took its reset value at once
  task automatic reset_pulse(input string what);
    #1.0;
    rst_n = 1'b0;
    #1.0;
    if (prm_valid !== 1'b0 || prm_i !== 16'h0 || prm_q !== 16'h0 || prm_phase !== 16'h0 || dump_out_valid !== 1'b0
        || dump_out !== 48'h0 || scan_out !== 1'b0) begin
      fail($sformatf("%s: outputs not at their reset values while rst_n is low (prm_valid %b dump_out_valid %b dump_out %h)",
                     what, prm_valid, dump_out_valid, dump_out));
    end
    rst_n = 1'b1;
    model = new(tile_id);
    expected_out.delete();
    expected_prompt.delete();
    epoch_cycle.delete();
    $display("%0.1f ns tlt_channel_tb: %s", $realtime, what);
  endtask

  // Resets run: rst_n in mid-traffic without a clk edge, then checks without reconfiguration
  // The accumulators hold 0 whenever a pulse comes, because the tile's assertions compare them across edges
  // and can't tell a reset between two edges from a lost sample.
  task automatic run_resets();
    int seed;
    seed = 11;
    tile_reset();
    carry_setup();
    send_epoch(40, seed);

    // Reset while the tile sends its own dump words, after an epoch of zero samples
    for (int n = 1; n < 40; n++) send_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b0, n == 20);
    drive_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b1, 1'b0);
    repeat (8) next_cycle();
    if (dump_out_valid !== 1'b1) fail("no dump word when the reset pulse came");
    reset_pulse("reset pulse in the middle of the dump words");
    directed_epoch = directed_epoch + 1;
    repeat (20) next_cycle();
    send_epoch(24, seed);

    // Reset in the cycle after a zero sample that carried out of the code fraction and slewed
    for (int n = 1; n <= 4; n++) send_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b0, 1'b0);
    carry_setup();
    for (int n = 1; n <= 9; n++) send_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b0, 1'b0);
    drive_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b0, 1'b0);
    next_cycle();
    next_cycle();
    reset_pulse("reset pulse in the cycle after a carrying and slewing sample");
    repeat (10) next_cycle();
    send_epoch(24, seed);

    // A register write in the first cycle after a reset pulse
    carry_setup();
    send_epoch(30, seed);
    send_sample(8'd0, 8'd0, 8'd0, 8'd0, 1'b0, 1'b0);
    repeat (20) next_cycle();
    reset_pulse("reset pulse, then a write in the first cycle after it");
    cfg_valid = 1'b1;
    cfg_addr = {4'(tile_id), 4'd0};
    cfg_wdata = 32'h951;
    model.write(0, 32'h951);
    next_cycle();
    repeat (8) next_cycle();
    send_epoch(24, seed);
    repeat (200) next_cycle();
  endtask

  // Check that every output holds its reset value
  function automatic void expect_reset_outputs(input string what);
    if (prm_valid !== 1'b0 || prm_i !== 16'h0 || prm_q !== 16'h0 || prm_phase !== 16'h0 || dump_out_valid !== 1'b0
        || dump_out !== 48'h0 || scan_out !== 1'b0) begin
      fail($sformatf("%s: outputs not at their reset values (prm_valid %b prm_i %h prm_q %h dump_out_valid %b dump_out %h)",
                     what, prm_valid, prm_i, prm_q, dump_out_valid, dump_out));
    end
  endfunction

  // Stop clk at a level, pulse rst_n while it stands, and start clk again
  task automatic stopped_clock_reset(input logic level, input string what);
    stop_level = level;
    clock_running = 1'b0;
    #(2.0 * period_ns);
    if (clk !== level) fail($sformatf("%s: clk stands at %b, expected %b", what, clk, level));
    rst_n = 1'b0;
    #(period_ns);
    expect_reset_outputs({what, ", rst_n low"});
    rst_n = 1'b1;
    model = new(tile_id);
    expected_out.delete();
    expected_prompt.delete();
    epoch_cycle.delete();
    #(2.0 * period_ns);
    expect_reset_outputs({what, ", rst_n released, clk still stopped"});
    $display("%0.1f ns tlt_channel_tb: %s", $realtime, what);
    clock_running = 1'b1;
  endtask

  // Send an epoch of zero samples, which leaves every accumulator at 0, and let its dump words leave
  task automatic zero_epoch(input int length);
    for (int n = 1; n <= length; n++) send_sample(8'd0, 8'd0, 8'd0, 8'd0, n == length, n == length / 2);
    repeat (8 * tile_id + 20) next_cycle();
  endtask

  // Stopped-clock run: rst_n pulsed while clk stands low, and again while it stands high, each time with the
  // channel enabled on two nonzero taps. After the first the channel must read as reset (disabled, sums 0,
  // NCOs at their reset values), and a write in the first cycle after the second must take effect.
  task automatic run_stopped_reset();
    int seed;
    seed = 23;
    tile_reset();
    send_write(tile_id, 1, 32'h2000_0000);
    send_write(tile_id, 2, 32'h0123_4567);
    send_write(tile_id, 0, 32'h623);
    send_epoch(30, seed);

    // Load a carrier phase, which must leave the wipe-off error as it is
    send_write(tile_id, 4, 32'h5555_0000);
    send_epoch(30, seed);
    zero_epoch(30);

    // Reset with clk stopped low, then samples without reconfiguration
    stopped_clock_reset(1'b0, "reset pulse with clk stopped low");
    repeat (10) next_cycle();
    send_epoch(30, seed);
    zero_epoch(30);

    // Enable on other taps, reset with clk stopped high
    send_write(tile_id, 0, 32'hA93);
    send_epoch(30, seed);
    zero_epoch(30);
    stopped_clock_reset(1'b1, "reset pulse with clk stopped high, then a write in the first cycle after it");
    cfg_valid = 1'b1;
    cfg_addr = {4'(tile_id), 4'd0};
    cfg_wdata = 32'h5A1;
    model.write(0, 32'h5A1);
    next_cycle();
    repeat (8) next_cycle();
    send_epoch(30, seed);
    repeat (200) next_cycle();
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    chan_id = 4'h0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_mid = 1'b0;
    smp_raw_i = 8'h00;
    smp_raw_q = 8'h00;
    smp_clean_i = 8'h00;
    smp_clean_q = 8'h00;
    cfg_valid = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    dump_in = 48'h0;
    dump_in_valid = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));

    // Pick the case and the tied channel number
    case (test_name)
      "workload": begin
        case_name = "tile_track";
        tile_id = 2;
      end
      "track_id7": begin
        case_name = "tile_track";
        tile_id = 7;
        gap_cycles = 3;
      end
      "wrap": begin
        case_name = "tile_wrap";
        tile_id = 0;
      end
      "wrap_id13": begin
        case_name = "tile_wrap";
        tile_id = 13;
      end
      "swing": begin
        case_name = "";
        tile_id = 5;
      end
      "resets": begin
        case_name = "";
        tile_id = 0;
      end
      "stopped_reset": begin
        case_name = "";
        tile_id = 1;
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    chan_id = 4'(tile_id);
    clock_ready = 1'b1;
    $display("tlt_channel_tb: test %s, clock period %0.3f ns", test_name, period_ns);

    if (errors == 0 && test_name == "swing") run_swing();
    else if (errors == 0 && test_name == "resets") run_resets();
    else if (errors == 0 && test_name == "stopped_reset") run_stopped_reset();
    else if (errors == 0) run_case();
    if (test_name == "swing" || test_name == "resets" || test_name == "stopped_reset") begin
      if (expected_out.size() != 0) fail($sformatf("%0d dump words never came out", expected_out.size()));
      if (expected_prompt.size() != 0) fail($sformatf("%0d prompts never came out", expected_prompt.size()));
      $display("%0.1f ns tlt_channel_tb: %0d epochs, %0d prompt strobes, %0d dump words checked", $realtime,
               directed_epoch, prompts_seen, dumps_seen);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
