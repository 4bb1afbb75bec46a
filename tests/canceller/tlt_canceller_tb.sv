// Canceller unit testbench

module tlt_canceller_tb;

  localparam int  MaxReplica = 8192;
  localparam int  MaxSamples = 4096;
  localparam real HalfPeriod = 3.57;

  logic        clk;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        enable;
  logic        clear;
  logic [2:0]  step;
  logic [11:0] delay;
  logic        rx_valid;
  logic        rx_epoch;
  logic        rx_mid;
  logic        rx_incomplete;
  logic [7:0]  rx_i;
  logic [7:0]  rx_q;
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

  logic [15:0] parameters [5];
  logic [7:0]  replica [MaxReplica];
  logic [7:0]  sample_words [4 * MaxSamples];
  string       case_dir;
  int          phase;
  int          base;
  int          samples;
  int          replica_count;
  int          first_cycle;
  int          last_cycle;
  int          written;
  int          sent;
  int          compared;
  int          errors;
  logic        valid_due;
  logic [2:0]  flags_due;

  tlt_canceller dut (.*);

  initial begin
    clk = 1'b0;
    forever #(HalfPeriod) clk = ~clk;
  end

  // Mark some samples as epoch ends, middles and incomplete, to check that the flags travel with them
  function automatic logic [2:0] flags_of(input int n);
    return {n % 37 == 36, n % 37 == 18, n % 5 == 0};
  endfunction

  // Compare the sample bus with the sample applied one cycle earlier
  task automatic check_output();
    logic [7:0] expected [4];
    if (smp_valid !== valid_due) begin
      errors++;
      $display("canceller_tb: smp_valid is %b one cycle after rx_valid %b", smp_valid, valid_due);
    end
    if (smp_valid === 1'b1 && compared < samples) begin
      for (int k = 0; k < 4; k++) begin
        expected[k] = sample_words[4 * compared + k];
      end
      if ({smp_epoch, smp_mid, smp_incomplete} !== flags_due
          || smp_raw_i !== expected[0] || smp_raw_q !== expected[1]
          || smp_clean_i !== expected[2] || smp_clean_q !== expected[3]) begin
        errors++;
        if (errors <= 10) begin
          $display("canceller_tb: sample %0d gives raw %h %h clean %h %h flags %b, expected %h %h %h %h flags %b",
                   compared, smp_raw_i, smp_raw_q, smp_clean_i, smp_clean_q, {smp_epoch, smp_mid, smp_incomplete},
                   expected[0], expected[1], expected[2], expected[3], flags_due);
        end
      end
      compared++;
      if (compared % 500 == 0) begin
        $display("canceller_tb: %0d of %0d samples compared, %0d errors", compared, samples, errors);
      end
    end
  endtask

  initial begin
    errors   = 0;
    compared = 0;
    sent     = 0;
    written  = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("canceller_tb: no +case=DIRECTORY given");
      $display("FAIL");
      $finish;
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    parameters[3] = '0;
    $readmemh({case_dir, "/params.hex"}, parameters);
    $readmemh({case_dir, "/replica.hex"}, replica);
    $readmemh({case_dir, "/samples.hex"}, sample_words);
    base          = int'(parameters[2]);
    samples       = int'(parameters[3]);
    replica_count = int'(parameters[4]);
    $display("canceller_tb: case %s, delay %0d, step %0d, base %0d, %0d samples, %0d replica samples, phase %0d",
             case_dir, parameters[0], parameters[1], base, samples, replica_count, phase);
    if (samples <= 0 || samples > MaxSamples || replica_count <= 0 || replica_count > MaxReplica
        || replica_count < samples + base + int'(parameters[0])) begin
      $display("canceller_tb: case files missing or inconsistent");
      $display("FAIL");
      $finish;
    end

    // Hold reset, then write the replica one sample every four cycles from index 0
    rst_n         = 1'b0;
    enable        = 1'b1;
    clear         = 1'b0;
    step          = parameters[1][2:0];
    delay         = parameters[0][11:0];
    rx_valid      = 1'b0;
    rx_epoch      = 1'b0;
    rx_mid        = 1'b0;
    rx_incomplete = 1'b0;
    rx_i          = '0;
    rx_q          = '0;
    rep_wr_valid  = 1'b0;
    rep_wr_index  = '0;
    rep_wr_data   = '0;
    valid_due     = 1'b0;
    flags_due     = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Send sample n in the slot whose last replica write has index n + base + D, so that b(n) = n + base
    first_cycle = 4 * (base + int'(parameters[0])) + phase;
    last_cycle  = first_cycle + 4 * samples + 8;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      rep_wr_valid = cycle % 4 == 0 && written < replica_count;
      rep_wr_index = 12'(written);
      rep_wr_data  = rep_wr_valid ? replica[written] : 8'($urandom);
      if (rep_wr_valid) begin
        written++;
      end
      rx_valid = cycle >= first_cycle && (cycle - first_cycle) % 4 == 0 && sent < samples;
      {rx_epoch, rx_mid, rx_incomplete} = rx_valid ? flags_of(sent) : 3'($urandom);
      rx_i = rx_valid ? sample_words[4 * sent] : 8'($urandom);
      rx_q = rx_valid ? sample_words[4 * sent + 1] : 8'($urandom);
      if (rx_valid) begin
        sent++;
      end
      valid_due = rx_valid;
      flags_due = {rx_epoch, rx_mid, rx_incomplete};
      @(negedge clk);
      check_output();
    end

    if (compared != samples) begin
      errors++;
      $display("canceller_tb: %0d samples compared, %0d expected", compared, samples);
    end
    $display("canceller_tb: %0d samples compared, %0d errors", compared, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * HalfPeriod * 4 * (MaxReplica + MaxSamples + 64));
    $display("canceller_tb: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
