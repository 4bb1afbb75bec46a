// Register bank load enable duty

`define CORE tlt_chip_tb.dut.u_core
`define REPLICA tlt_chip_tb.dut.u_core.u_canceller.u_replica

module tlt_bank_duty;

  localparam int BANKS = 180;
  localparam int ADC_BASE = 120;
  localparam int SPI_BASE = 140;
  localparam int PLAN_BASE = 160;
  localparam int VALUE_BITS = 256;

  string  bank_name [BANKS];
  int     bank_bits [BANKS];
  string  bank_clock [BANKS];
  bit     bank_used [BANKS];
  longint enabled_cycles [BANKS];
  bit     bank_checked [BANKS];
  bit     bank_watched [BANKS];
  bit     bank_gated [BANKS];
  longint changed_cycles [BANKS];
  longint hold_misses [BANKS];
  longint release_edges [BANKS];
  longint release_misses [BANKS];
  bit     last_live [BANKS];
  bit     last_enable [BANKS];
  bit     last_release [BANKS];
  logic [VALUE_BITS-1:0] last_value [BANKS];
  logic [VALUE_BITS-1:0] gated_value [BANKS];
  longint use_cycles [BANKS];
  longint use_differences [BANKS];

  longint clk_cycles = 0;
  longint adc_cycles = 0;
  longint spi_cycles = 0;
  longint core_releases = 0;
  int     clk_index;
  int     adc_index;
  int     spi_index;
  int     plan_index;
  bit     counting;
  bit     replica_read_q [4];
  string  test_name = "workload";

  initial begin
    for (int index = 0; index < BANKS; index++) begin
      bank_used[index] = 1'b0;
      bank_gated[index] = 1'b0;
      enabled_cycles[index] = 0;
      hold_misses[index] = 0;
      release_edges[index] = 0;
      release_misses[index] = 0;
      use_cycles[index] = 0;
      use_differences[index] = 0;
      changed_cycles[index] = 0;
      last_live[index] = 1'b0;
      last_release[index] = 1'b0;
    end
    for (int bank = 0; bank < 4; bank++) replica_read_q[bank] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    $display("bank_duty: monitoring test %s", test_name);
  end

  // Count from the release of the core reset to the end of the run
  assign counting = `CORE.core_rst_n === 1'b1 && !tlt_chip_tb.run_done;

  // Record one bank's enable at one edge of its clock, and check that a bank with a hold multiplexer kept its value
  // over the last edge at which its enable was false
  // A gated bank's enable is also checked at the first edge after each core reset release, where the planned gate
  // enable (load or core reset) is the load alone.
  task automatic tally(input int index, input string name, input int bits, input string clock, input logic enable,
                       input bit live, input bit watched, input bit check, input bit gated,
                       input logic [VALUE_BITS-1:0] value);
    bit changed;
    bank_name[index] = name;
    bank_bits[index] = bits;
    bank_clock[index] = clock;
    bank_used[index] = 1'b1;
    bank_checked[index] = check;
    bank_watched[index] = watched;
    bank_gated[index] = gated;
    changed = live && last_live[index] && value !== last_value[index];
    if (live && enable === 1'b1) enabled_cycles[index]++;
    if (watched && changed) changed_cycles[index]++;
    if (check && changed && !last_enable[index]) begin
      hold_misses[index]++;
      if (hold_misses[index] <= 3)
        $display("bank_duty: %s changed at the edge before clk cycle %0d (%0t) while its enable was false, bits %h",
                 name, clk_cycles, $time, value ^ last_value[index]);
    end
    if (gated && live && last_live[index] && last_release[index]) begin
      release_edges[index]++;
      if (changed && !last_enable[index]) begin
        release_misses[index]++;
        $display("bank_duty: %s changed at the first edge after a core reset release, before clk cycle %0d (%0t), while its enable was false, bits %h",
                 name, clk_cycles, $time, value ^ last_value[index]);
      end
    end
    last_release[index] = live && !last_live[index];
    last_live[index] = live;
    last_enable[index] = enable === 1'b1;
    last_value[index] = value;
  endtask

  task automatic tally_clk(input string name, input int bits, input logic enable);
    tally(clk_index, name, bits, "clk", enable, counting, 1'b0, 1'b0, 1'b0, '0);
    clk_index++;
  endtask

  task automatic watch_clk(input string name, input int bits, input logic [VALUE_BITS-1:0] value);
    tally(clk_index, name, bits, "clk", 1'b1, counting, 1'b1, 1'b0, 1'b0, value);
    clk_index++;
  endtask

  task automatic hold_clk(input string name, input int bits, input logic enable, input logic [VALUE_BITS-1:0] value);
    tally(clk_index, name, bits, "clk", enable, counting, 1'b1, 1'b1, 1'b0, value);
    clk_index++;
  endtask

  task automatic gate_clk(input string name, input int bits, input logic enable, input logic [VALUE_BITS-1:0] value);
    tally(clk_index, name, bits, "clk", enable, counting, 1'b1, 1'b1, 1'b1, value);
    clk_index++;
  endtask

  // Check the data bits of a bank that loads in every cycle against the load enable that the gating plan adds
  // A copy of the bank as the gate would clock it is also compared with the bank in each cycle in which the bank's
  // value is used, to tell whether a change under a false enable would reach the bank's readers.
  task automatic plan_clk(input string name, input int bits, input logic enable, input logic used,
                          input logic [VALUE_BITS-1:0] value);
    if (counting && (!last_live[plan_index] || last_enable[plan_index])) gated_value[plan_index] = value;
    if (counting && used === 1'b1) begin
      use_cycles[plan_index]++;
      if (gated_value[plan_index] !== value) begin
        use_differences[plan_index]++;
        if (use_differences[plan_index] <= 3)
          $display("bank_duty: %s differs from its gated copy where it is used, in clk cycle %0d (%0t), bits %h",
                   name, clk_cycles, $time, value ^ gated_value[plan_index]);
      end
    end
    tally(plan_index, name, bits, "clk", enable, counting, 1'b1, 1'b1, 1'b1, value);
    plan_index++;
  endtask

  task automatic tally_adc(input string name, input int bits, input logic enable, input bit live);
    tally(adc_index, name, bits, "adc_clk", enable, live, 1'b0, 1'b0, 1'b0, '0);
    adc_index++;
  endtask

  task automatic hold_adc(input string name, input int bits, input logic enable, input logic [VALUE_BITS-1:0] value,
                          input bit live);
    tally(adc_index, name, bits, "adc_clk", enable, live, 1'b1, 1'b1, 1'b0, value);
    adc_index++;
  endtask

  task automatic tally_spi(input string name, input int bits, input logic enable, input bit live);
    tally(spi_index, name, bits, "spi_sclk", enable, live, 1'b0, 1'b0, 1'b0, '0);
    spi_index++;
  endtask

  task automatic hold_spi(input string name, input int bits, input logic enable, input logic [VALUE_BITS-1:0] value,
                          input bit live);
    tally(spi_index, name, bits, "spi_sclk", enable, live, 1'b1, 1'b1, 1'b0, value);
    spi_index++;
  endtask

  // Tell whether a replica bank's read word is picked for a fresh sample in this cycle, three cycles after the read
  function automatic logic replica_used(input int side, input int bank);
    logic pick;
    pick = side == 0 ? `REPLICA.g_side[0].pick_5[2] : `REPLICA.g_side[1].pick_5[2];
    return `REPLICA.track_valid[5] && `REPLICA.track_fresh[5] && `REPLICA.track_east[5] == 1'(side) && pick == 1'(bank);
  endfunction

  // Restart the hold check after each reset of a domain, because the reset clears its banks between edges
  always @(negedge `CORE.core_rst_n) begin
    for (int index = 0; index < ADC_BASE; index++) last_live[index] = 1'b0;
    for (int index = PLAN_BASE; index < BANKS; index++) last_live[index] = 1'b0;
    for (int bank = 0; bank < 4; bank++) replica_read_q[bank] = 1'b0;
  end

  always @(posedge `CORE.core_rst_n) begin
    core_releases++;
  end

  always @(negedge `CORE.u_rx.adc_rst_n) begin
    for (int index = ADC_BASE; index < SPI_BASE; index++) last_live[index] = 1'b0;
  end

  always @(negedge `CORE.u_spi.frame_rst_n) begin
    for (int index = SPI_BASE; index < PLAN_BASE; index++) last_live[index] = 1'b0;
  end

  // Tally the clk banks
  always @(posedge `CORE.clk) begin
    if (counting) clk_cycles++;
    clk_index = 0;

    // Receive interface
    tally_clk("rx.fifo_sync", 8, 1'b1);
    hold_clk("rx.read_pointer", 4, `CORE.u_rx.u_fifo.clear || `CORE.u_rx.u_fifo.flush || `CORE.u_rx.u_fifo.read,
             `CORE.u_rx.u_fifo.read_bin);
    hold_clk("rx.slot", 3, `CORE.u_rx.u_slot.slot_stop || `CORE.u_rx.u_slot.start || `CORE.u_rx.u_slot.slot_running,
             {`CORE.u_rx.u_slot.slot_running, `CORE.u_rx.u_slot.phase});
    tally_clk("rx.stop_flags", 2, 1'b1);
    hold_clk("rx.adc_reset_sequence", 3,
              `CORE.u_rx.u_slot.reset_begin || `CORE.u_rx.u_slot.clear || `CORE.u_rx.u_slot.adc_reset_busy,
             {`CORE.u_rx.u_slot.adc_reset_busy, `CORE.u_rx.u_slot.settle});
    gate_clk("rx.output", 16, `CORE.u_rx.read,
             {`CORE.u_rx.rx_i, `CORE.u_rx.rx_q});
    gate_clk("epoch.length", 16, !`CORE.u_rx.u_epoch.run || (`CORE.u_rx.u_epoch.take && `CORE.u_rx.u_epoch.last),
             `CORE.u_rx.u_epoch.length);
    gate_clk("epoch.count", 16, !`CORE.u_rx.u_epoch.run || `CORE.u_rx.u_epoch.take,
             `CORE.u_rx.u_epoch.count);
    hold_clk("epoch.restarted", 1, !`CORE.u_rx.u_epoch.run || `CORE.u_rx.u_epoch.slot_stop
                                    || (`CORE.u_rx.u_epoch.take && `CORE.u_rx.u_epoch.last),
             `CORE.u_rx.u_epoch.restarted);
    tally_clk("epoch.marks", 4, 1'b1);
    gate_clk("epoch.totals", 52, `CORE.u_rx.u_epoch.rx_epoch,
             {`CORE.u_rx.u_epoch.epoch_count, `CORE.u_rx.u_epoch.epoch_cycles});
    watch_clk("epoch.cycles", 20,
              `CORE.u_rx.u_epoch.cycles);
    gate_clk("gain.accumulators", 40, `CORE.u_rx.u_gain.sample_valid || !`CORE.u_rx.u_gain.run,
             {`CORE.u_rx.u_gain.clip_count, `CORE.u_rx.u_gain.mag_total});
    gate_clk("gain.latched", 40, `CORE.u_rx.u_gain.sample_valid && `CORE.u_rx.u_gain.epoch_end,
             {`CORE.u_rx.u_gain.gain_clip, `CORE.u_rx.u_gain.mag_latched});

    // Core and reset
    hold_clk("core.epoch_incomplete", 1, `CORE.smp_valid && `CORE.smp_epoch,
             `CORE.epoch_incomplete);
    tally_clk("reset.sync", 2, 1'b1);

    // Canceller
    tally_clk("canc.sample_flags", 4, 1'b1);
    gate_clk("canc.sample_data", 32, `CORE.u_canceller.rx_valid,
             {`CORE.u_canceller.smp_raw_i, `CORE.u_canceller.smp_raw_q, `CORE.u_canceller.smp_clean_i, `CORE.u_canceller.smp_clean_q});
    watch_clk("canc.slot_stage", 5,
              `CORE.u_canceller.slot_stage);
    gate_clk("canc.deltas", 27, `CORE.u_canceller.rx_valid || `CORE.u_canceller.slot_stage[3],
             {`CORE.u_canceller.delta_sum, `CORE.u_canceller.delta_difference, `CORE.u_canceller.exact_sum, `CORE.u_canceller.exact_difference, `CORE.u_canceller.zero_weights});
    tally_clk("canc.clear_pending", 1, 1'b1);
    gate_clk("canc.signs", 33, `CORE.u_canceller.rx_valid,
             {`CORE.u_canceller.sign_next, `CORE.u_canceller.sign_update, `CORE.u_canceller.started});
    gate_clk("canc.window", 68, `CORE.u_canceller.ref_valid,
             {`CORE.u_canceller.window[7], `CORE.u_canceller.window[6], `CORE.u_canceller.window[5], `CORE.u_canceller.window[4], `CORE.u_canceller.window[3], `CORE.u_canceller.window[2], `CORE.u_canceller.window[1], `CORE.u_canceller.window[0], `CORE.u_canceller.window_sign_8, `CORE.u_canceller.window_sign_9});
    gate_clk("canc.reference", 64, `CORE.u_canceller.slot_stage[0],
             {`CORE.u_canceller.reference[7], `CORE.u_canceller.reference[6], `CORE.u_canceller.reference[5], `CORE.u_canceller.reference[4], `CORE.u_canceller.reference[3], `CORE.u_canceller.reference[2], `CORE.u_canceller.reference[1], `CORE.u_canceller.reference[0]});
    watch_clk("canc.head", 22,
              {`CORE.u_canceller.head_swap, `CORE.u_canceller.head_negate_i, `CORE.u_canceller.head_negate_q, `CORE.u_canceller.tail_reference});
    watch_clk("canc.weights", 256,
              {`CORE.u_canceller.weight_i[7], `CORE.u_canceller.weight_i[6], `CORE.u_canceller.weight_i[5], `CORE.u_canceller.weight_i[4], `CORE.u_canceller.weight_i[3], `CORE.u_canceller.weight_i[2], `CORE.u_canceller.weight_i[1], `CORE.u_canceller.weight_i[0], `CORE.u_canceller.weight_q[7], `CORE.u_canceller.weight_q[6], `CORE.u_canceller.weight_q[5], `CORE.u_canceller.weight_q[4], `CORE.u_canceller.weight_q[3], `CORE.u_canceller.weight_q[2], `CORE.u_canceller.weight_q[1], `CORE.u_canceller.weight_q[0]});
    tally_clk("canc.ring_phase", 2, 1'b1);
    watch_clk("canc.pair", 86,
              {`CORE.u_canceller.pair_sum_i, `CORE.u_canceller.pair_carry_i, `CORE.u_canceller.pair_sum_q, `CORE.u_canceller.pair_carry_q});
    hold_clk("canc.accumulator", 70, |`CORE.u_canceller.slot_stage[5:2],
             {`CORE.u_canceller.low_i, `CORE.u_canceller.low_q, `CORE.u_canceller.high_sum_i, `CORE.u_canceller.high_carry_i, `CORE.u_canceller.high_sum_q, `CORE.u_canceller.high_carry_q});
    hold_clk("canc.sum_ready", 1, `CORE.u_canceller.slot_stage[5] || `CORE.u_canceller.hand_on,
             `CORE.u_canceller.sum_ready);
    gate_clk("canc.estimate", 18, `CORE.u_canceller.hand_on,
             {`CORE.u_canceller.estimate_i, `CORE.u_canceller.estimate_q});
    tally_clk("canc.estimate_used", 1, 1'b1);

    // Replica banks
    gate_clk("rep.written", 12, `CORE.u_canceller.u_replica.rep_wr_valid
                                 && `CORE.u_canceller.u_replica.written != 12'hFFF,
             `CORE.u_canceller.u_replica.written);
    gate_clk("rep.request", 13, `CORE.u_canceller.u_replica.rep_wr_valid,
             {`CORE.u_canceller.u_replica.request_index, `CORE.u_canceller.u_replica.request_fresh});
    watch_clk("rep.tracking", 19,
              {`CORE.u_canceller.u_replica.request_valid, `CORE.u_canceller.u_replica.track_valid, `CORE.u_canceller.u_replica.track_east, `CORE.u_canceller.u_replica.track_fresh});
    gate_clk("rep.write_station", 38, `CORE.u_canceller.u_replica.rep_wr_valid,
             {`CORE.u_canceller.u_replica.g_side[0].write_index, `CORE.u_canceller.u_replica.g_side[0].write_data, `CORE.u_canceller.u_replica.g_side[1].write_index, `CORE.u_canceller.u_replica.g_side[1].write_data});
    gate_clk("rep.read_station", 22, `CORE.u_canceller.u_replica.request_valid,
             {`CORE.u_canceller.u_replica.g_side[0].read_index, `CORE.u_canceller.u_replica.g_side[1].read_index});
    watch_clk("rep.side_pipeline", 54,
              {`CORE.u_canceller.u_replica.g_side[0].write_valid, `CORE.u_canceller.u_replica.g_side[0].read_valid, `CORE.u_canceller.u_replica.g_side[0].pick_3, `CORE.u_canceller.u_replica.g_side[0].pick_4, `CORE.u_canceller.u_replica.g_side[0].pick_5, `CORE.u_canceller.u_replica.g_side[0].return_6, `CORE.u_canceller.u_replica.g_side[0].return_7, `CORE.u_canceller.u_replica.g_side[1].write_valid, `CORE.u_canceller.u_replica.g_side[1].read_valid, `CORE.u_canceller.u_replica.g_side[1].pick_3, `CORE.u_canceller.u_replica.g_side[1].pick_4, `CORE.u_canceller.u_replica.g_side[1].pick_5, `CORE.u_canceller.u_replica.g_side[1].return_6, `CORE.u_canceller.u_replica.g_side[1].return_7});
    watch_clk("rep.bank_ports", 112,
              {`CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_a_enable, `CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_a_word, `CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_a_lane, `CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_a_data, `CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_b_enable, `CORE.u_canceller.u_replica.g_side[0].g_bank[0].u_bank.port_b_word, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_a_enable, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_a_word, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_a_lane, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_a_data, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_b_enable, `CORE.u_canceller.u_replica.g_side[0].g_bank[1].u_bank.port_b_word, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_a_enable, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_a_word, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_a_lane, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_a_data, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_b_enable, `CORE.u_canceller.u_replica.g_side[1].g_bank[0].u_bank.port_b_word, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_a_enable, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_a_word, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_a_lane, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_a_data, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_b_enable, `CORE.u_canceller.u_replica.g_side[1].g_bank[1].u_bank.port_b_word});
    watch_clk("rep.bank_data", 128,
              {`CORE.u_canceller.u_replica.g_side[0].bank_data[0], `CORE.u_canceller.u_replica.g_side[0].bank_data[1], `CORE.u_canceller.u_replica.g_side[1].bank_data[0], `CORE.u_canceller.u_replica.g_side[1].bank_data[1]});
    tally_clk("rep.output", 9, 1'b1);

    // Spine station
    watch_clk("station", 35,
              {`CORE.u_station.arr_valid, `CORE.u_station.arr_epoch, `CORE.u_station.arr_mid, `CORE.u_station.arr_raw_i, `CORE.u_station.arr_raw_q, `CORE.u_station.arr_clean_i, `CORE.u_station.arr_clean_q});

    // Dump collector
    hold_clk("coll.state", 6, (`CORE.u_collector.state == 3'd0 && `CORE.u_collector.epoch_end)
                               || `CORE.u_collector.state == 3'd1 || `CORE.u_collector.state == 3'd2
                               || (`CORE.u_collector.state == 3'd3 && `CORE.u_collector.stream_start)
                               || (`CORE.u_collector.state == 3'd4 && `CORE.u_collector.last_word)
                               || `CORE.u_collector.state >= 3'd5,
             `CORE.u_collector.state);
    hold_clk("coll.bank_state", 6, `CORE.u_collector.start || `CORE.u_collector.state == 3'd5,
             {`CORE.u_collector.write_bank, `CORE.u_collector.overrun, `CORE.u_collector.incomplete, `CORE.u_collector.newest_bank, `CORE.u_collector.bank_valid});
    tally_clk("coll.flags", 2, 1'b1);
    watch_clk("coll.write_port", 73,
              {`CORE.u_collector.write_valid_q, `CORE.u_collector.write_address_q, `CORE.u_collector.write_data_q});
    hold_clk("coll.claim", 2, (`CORE.u_collector.rd_req && !`CORE.u_collector.claimed)
                               || (!`CORE.u_collector.frame_active && !`CORE.u_collector.read_busy
                                   && !`CORE.u_collector.rd_req),
             {`CORE.u_collector.claimed, `CORE.u_collector.claim_bank});
    watch_clk("coll.read_port", 20,
              {`CORE.u_collector.read_valid_q, `CORE.u_collector.read_bank_q, `CORE.u_collector.read_address_q, `CORE.u_collector.read_pipe, `CORE.u_collector.read_bank_pipe, `CORE.u_collector.read_half_q, `CORE.u_collector.read_zero_q});
    watch_clk("coll.bank_data", 128,
              {`CORE.u_collector.u_bank0.read_data, `CORE.u_collector.u_bank1.read_data});
    tally_clk("coll.code_seen", 3, 1'b1);
    gate_clk("coll.code_master", 40, `CORE.u_collector.master_hit,
             `CORE.u_collector.code_master);
    gate_clk("coll.code_own", 40, `CORE.u_collector.own_hit,
             `CORE.u_collector.code_own);

    // Steering loop
    watch_clk("steer.input", 99,
              {`CORE.u_steering.prm_seen, `CORE.u_steering.master_i, `CORE.u_steering.master_q, `CORE.u_steering.own_i, `CORE.u_steering.own_q, `CORE.u_steering.master_phase, `CORE.u_steering.own_phase, `CORE.u_steering.enable_in, `CORE.u_steering.incomplete_in});
    watch_clk("steer.product", 201,
              {`CORE.u_steering.k1_sum, `CORE.u_steering.k1_carry, `CORE.u_steering.k2_sum, `CORE.u_steering.k2_carry, `CORE.u_steering.k3_sum, `CORE.u_steering.k3_carry, `CORE.u_steering.faint, `CORE.u_steering.start_phase, `CORE.u_steering.product_valid});
    hold_clk("steer.held", 1, `CORE.u_steering.product_valid,
             `CORE.u_steering.held);
    gate_clk("cordic.iteration", 71, `CORE.u_steering.u_cordic.load || `CORE.u_steering.u_cordic.busy,
             {`CORE.u_steering.u_cordic.x, `CORE.u_steering.u_cordic.y, `CORE.u_steering.u_cordic.angle, `CORE.u_steering.u_cordic.stage, `CORE.u_steering.u_cordic.busy});
    tally_clk("cordic.done", 1, 1'b1);
    tally_clk("steer.filter_flags", 2, 1'b1);
    gate_clk("steer.phase", 17, `CORE.u_steering.cordic_done,
             `CORE.u_steering.phase);
    gate_clk("steer.integ", 32, `CORE.u_steering.cordic_done && !`CORE.u_steering.held,
             `CORE.u_steering.integ);
    gate_clk("steer.carr_freq", 32, `CORE.u_steering.filter_second,
             `CORE.u_steering.carr_freq);
    gate_clk("steer.lock", 5, `CORE.u_steering.cordic_done,
             {`CORE.u_steering.lock_count, `CORE.u_steering.lock});
    tally_clk("steer.lock_change", 1, 1'b1);
    gate_clk("steer.code_diff", 29, `CORE.u_steering.code_valid,
             `CORE.u_steering.code_diff);
    tally_clk("steer.code_step", 1, 1'b1);
    gate_clk("steer.code_freq", 28, `CORE.u_steering.code_step && !`CORE.u_steering.held,
             `CORE.u_steering.code_freq);

    // Transmit generator
    tally_clk("tx.phase", 2, 1'b1);
    watch_clk("tx.words", 65,
              {`CORE.u_tx.carrier_word, `CORE.u_tx.code_word, `CORE.u_tx.fcw_loaded});
    hold_clk("tx.sample_enable", 1, `CORE.u_tx.sample_end,
             `CORE.u_tx.sample_enable);
    gate_clk("tx.nco", 65, `CORE.u_tx.sample_end && `CORE.u_tx.sample_enable,
             {`CORE.u_tx.carrier_phase, `CORE.u_tx.code_fraction, `CORE.u_tx.half_chip});
    watch_clk("tx.spread", 18,
              {`CORE.u_tx.code_period_start, `CORE.u_tx.table_mark, `CORE.u_tx.spread_cos, `CORE.u_tx.spread_sin});
    gate_clk("tx.gold", 30, `CORE.u_tx.chip_step,
             {`CORE.u_tx.u_gold_code.g1, `CORE.u_tx.u_gold_code.g2, `CORE.u_tx.u_gold_code.index});
    gate_clk("tx.period_count", 10, `CORE.u_tx.period_end,
             `CORE.u_tx.period_count);
`ifdef BANK_DUTY_WRONG_ENABLE
    // Give one bank a wrong enable, to see the hold check fail
    gate_clk("tx.output", 21, `CORE.u_tx.tx_phase == 2'd1,
             {`CORE.u_tx.tx_i, `CORE.u_tx.tx_q, `CORE.u_tx.tx_mark});
`else
    gate_clk("tx.output", 21, `CORE.u_tx.tx_phase == 2'd2,
             {`CORE.u_tx.tx_i, `CORE.u_tx.tx_q, `CORE.u_tx.tx_mark});
`endif
    gate_clk("tx.replica_write", 20, `CORE.u_tx.tx_phase == 2'd3,
             {`CORE.u_tx.rep_wr_index, `CORE.u_tx.rep_wr_data});
    tally_clk("tx.replica_valid", 1, 1'b1);

    // Output port registers
    hold_clk("port.dac_register", 10, `CORE.u_port_regs.tx_phase == 2'd3 || `CORE.u_port_regs.tx_phase == 2'd1,
             `CORE.u_port_regs.dac_register);
    tally_clk("port.slow", 7, 1'b1);
    tally_clk("port.dac_mark", 1, 1'b1);

    // Register file
    tally_clk("regs.syncs", 6, 1'b1);
    hold_clk("regs.frame_blocked", 1, !`CORE.u_regs.frame_active,
             `CORE.u_regs.frame_blocked);
    hold_clk("regs.req_seen", 1, !`CORE.u_regs.frame_active || `CORE.u_regs.new_request,
             `CORE.u_regs.req_seen);
    gate_clk("regs.request_hold", 48, `CORE.u_regs.new_request,
             {`CORE.u_regs.hold_write, `CORE.u_regs.hold_addr, `CORE.u_regs.hold_wdata});
    tally_clk("regs.pulses", 9, 1'b1);
    hold_clk("regs.result_wait", 1, `CORE.u_regs.result_rd_ack
                                     || (`CORE.u_regs.execute && !`CORE.u_regs.hold_write && `CORE.u_regs.result_area),
             `CORE.u_regs.result_wait);
    gate_clk("regs.ctrl", 4, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h01,
             {`CORE.u_regs.run, `CORE.u_regs.tx_enable, `CORE.u_regs.canc_enable, `CORE.u_regs.steer_enable});
    gate_clk("regs.irq_mask", 6, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h03,
             `CORE.u_regs.irq_mask);
    gate_clk("regs.epoch_len", 16, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h04,
             `CORE.u_regs.epoch_len);
    gate_clk("regs.fe_gain", 3, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h06,
             `CORE.u_regs.fe_gain);
    gate_clk("regs.canc_delay", 12, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h09,
             `CORE.u_regs.canc_delay);
    gate_clk("regs.canc_step", 3, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0A,
             `CORE.u_regs.canc_step);
    gate_clk("regs.steer_select", 20, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0B,
             {`CORE.u_regs.steer_select, `CORE.u_regs.master_select, `CORE.u_regs.own_select});
    gate_clk("regs.steer_gain", 12, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0C,
             `CORE.u_regs.steer_gain);
    gate_clk("regs.steer_min_mag", 16, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0D,
             `CORE.u_regs.steer_min_mag);
    gate_clk("regs.lock_config", 12, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0E,
             `CORE.u_regs.lock_config);
    gate_clk("regs.tx_carr_fcw", 32, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h0F,
             `CORE.u_regs.tx_carr_fcw);
    gate_clk("regs.tx_code_fcw", 32, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h10,
             `CORE.u_regs.tx_code_fcw);
    gate_clk("regs.tx_prn", 8, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h11,
             `CORE.u_regs.tx_prn);
    gate_clk("regs.tx_amplitude", 9, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h12,
             `CORE.u_regs.tx_amplitude);
    gate_clk("regs.pps_width", 10, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h16,
             `CORE.u_regs.pps_width);
    gate_clk("regs.scratch", 32, `CORE.u_regs.write_core && `CORE.u_regs.hold_addr[5:0] == 6'h1B,
             `CORE.u_regs.scratch);
    watch_clk("regs.status_sticky", 6,
              `CORE.u_regs.status_sticky);
    watch_clk("regs.cycle_count", 16,
              `CORE.u_regs.cycle_count);
    gate_clk("regs.rx_stamp", 16, `CORE.u_regs.rx_epoch,
             `CORE.u_regs.rx_stamp);
    gate_clk("regs.tx_stamp", 16, `CORE.u_regs.code_period_start,
             `CORE.u_regs.tx_stamp);
    gate_clk("regs.lat_rx", 16, `CORE.u_regs.prm_seen,
             `CORE.u_regs.lat_rx);
    gate_clk("regs.lat_steer", 16, `CORE.u_regs.fcw_loaded,
             `CORE.u_regs.lat_steer);
    gate_clk("regs.lat_tx", 16, `CORE.u_regs.dac_mark,
             `CORE.u_regs.lat_tx);
    gate_clk("regs.read_data", 33, `CORE.u_regs.read_now || (`CORE.u_regs.result_wait && `CORE.u_regs.result_rd_ack),
             {`CORE.u_regs.rd_data, `CORE.u_regs.ack_toggle});

    // Planned enables of the banks that load in every cycle, on their data bits only
    plan_index = PLAN_BASE;
    plan_clk("steer.input_data", 96, |`CORE.u_steering.prm_valid, `CORE.u_steering.prm_seen,
             {`CORE.u_steering.master_i, `CORE.u_steering.master_q, `CORE.u_steering.own_i, `CORE.u_steering.own_q, `CORE.u_steering.master_phase, `CORE.u_steering.own_phase});
    plan_clk("steer.product_data", 215, `CORE.u_steering.prm_seen, `CORE.u_steering.product_valid,
             {`CORE.u_steering.k1_sum, `CORE.u_steering.k1_carry, `CORE.u_steering.k2_sum, `CORE.u_steering.k2_carry, `CORE.u_steering.k3_sum, `CORE.u_steering.k3_carry, `CORE.u_steering.faint, `CORE.u_steering.start_phase});
    plan_clk("coll.bank0_data", 64, `CORE.u_collector.read_pipe[0] && `CORE.u_collector.read_bank_pipe[0] == 1'b0,
             `CORE.u_collector.read_pipe[1] && `CORE.u_collector.read_bank_pipe[1] == 1'b0 && !`CORE.u_collector.read_zero_q[2],
             `CORE.u_collector.u_bank0.read_data);
    plan_clk("coll.bank1_data", 64, `CORE.u_collector.read_pipe[0] && `CORE.u_collector.read_bank_pipe[0] == 1'b1,
             `CORE.u_collector.read_pipe[1] && `CORE.u_collector.read_bank_pipe[1] == 1'b1 && !`CORE.u_collector.read_zero_q[2],
             `CORE.u_collector.u_bank1.read_data);
    plan_clk("coll.write_port_data", 72, `CORE.u_collector.write_now, `CORE.u_collector.write_valid_q,
             {`CORE.u_collector.write_address_q, `CORE.u_collector.write_data_q});
`ifdef BANK_DUTY_WRONG_NEW_ENABLE
    // Give the replica banks their read port enable without the delay, to see the planned enable check fail
    plan_clk("rep.bank0_data_side0", 32, `REPLICA.g_side[0].g_bank[0].u_bank.port_b_enable, replica_used(0, 0),
             `REPLICA.g_side[0].g_bank[0].u_bank.read_data);
`else
    plan_clk("rep.bank0_data_side0", 32, replica_read_q[0], replica_used(0, 0),
             `REPLICA.g_side[0].g_bank[0].u_bank.read_data);
`endif
    plan_clk("rep.bank1_data_side0", 32, replica_read_q[1], replica_used(0, 1),
             `REPLICA.g_side[0].g_bank[1].u_bank.read_data);
    plan_clk("rep.bank0_data_side1", 32, replica_read_q[2], replica_used(1, 0),
             `REPLICA.g_side[1].g_bank[0].u_bank.read_data);
    plan_clk("rep.bank1_data_side1", 32, replica_read_q[3], replica_used(1, 1),
             `REPLICA.g_side[1].g_bank[1].u_bank.read_data);

    // Delay each replica bank's read port enable by one cycle, as the planned enable register does
    replica_read_q[0] = `CORE.core_rst_n === 1'b1 && `REPLICA.g_side[0].g_bank[0].u_bank.port_b_enable === 1'b1;
    replica_read_q[1] = `CORE.core_rst_n === 1'b1 && `REPLICA.g_side[0].g_bank[1].u_bank.port_b_enable === 1'b1;
    replica_read_q[2] = `CORE.core_rst_n === 1'b1 && `REPLICA.g_side[1].g_bank[0].u_bank.port_b_enable === 1'b1;
    replica_read_q[3] = `CORE.core_rst_n === 1'b1 && `REPLICA.g_side[1].g_bank[1].u_bank.port_b_enable === 1'b1;
  end

  // Tally the adc_clk banks while the ADC domain is out of reset
  always @(posedge `CORE.adc_clk_muxed) begin
    bit live;
    live = counting && `CORE.u_rx.adc_rst_n === 1'b1;
    if (live) adc_cycles++;
    adc_index = ADC_BASE;
    tally_adc("rx.capture", 17, 1'b1, live);
    hold_adc("rx.fifo_write_pointer", 7, `CORE.u_rx.u_fifo.write,
             {`CORE.u_rx.u_fifo.write_bin, `CORE.u_rx.u_fifo.write_gray}, live);
    for (int word = 0; word < 8; word++) begin
      hold_adc($sformatf("rx.fifo_word%0d", word), 16,
               `CORE.u_rx.u_fifo.write && `CORE.u_rx.u_fifo.write_bin[2:0] == 3'(word),
               `CORE.u_rx.u_fifo.words[word], live);
    end
    tally_adc("rx.adc_reset_sync", 2, 1'b1, live);
  end

  // Tally the spi_sclk banks while a frame holds the SPI logic out of reset
  always @(posedge `CORE.spi_clk_muxed) begin
    bit live;
    live = counting && `CORE.u_spi.frame_rst_n === 1'b1;
    if (live) spi_cycles++;
    spi_index = SPI_BASE;
    tally_spi("spi.ack_sync", 2, 1'b1, live);
    tally_spi("spi.frame_busy", 1, 1'b1, live);
    hold_spi("spi.edge_count", 6, (`CORE.u_spi.read_frame && `CORE.u_spi.edge_count == 6'd55)
                                   || `CORE.u_spi.edge_count != 6'h3F,
             `CORE.u_spi.edge_count, live);
    hold_spi("spi.read_frame", 1, `CORE.u_spi.edge_count == 6'd0,
             `CORE.u_spi.read_frame, live);
    hold_spi("spi.address", 15, `CORE.u_spi.address_edge || `CORE.u_spi.load_edge,
             `CORE.u_spi.address, live);
    hold_spi("spi.data", 32, `CORE.u_spi.write_edge || `CORE.u_spi.load_edge || `CORE.u_spi.shift_edge,
             `CORE.u_spi.data, live);
    hold_spi("spi.miso", 1, `CORE.u_spi.load_edge || `CORE.u_spi.shift_edge,
             `CORE.u_spi.miso_bit, live);
    hold_spi("spi.req_toggle", 1, (`CORE.u_spi.read_frame && `CORE.u_spi.edge_count == 6'd15)
                                   || (!`CORE.u_spi.read_frame && `CORE.u_spi.edge_count == 6'd48)
                                   || `CORE.u_spi.load_edge,
             `CORE.u_spi.req_toggle, live);
    hold_spi("spi.ack_expect", 1, (`CORE.u_spi.read_frame && `CORE.u_spi.edge_count == 6'd15)
                                   || `CORE.u_spi.load_edge,
             `CORE.u_spi.ack_expect, live);
    hold_spi("spi.read_late", 1, `CORE.u_spi.load_edge && !`CORE.u_spi.word_ready,
             `CORE.u_spi.read_late, live);
  end

  // Print one line per bank, then one line per planned enable
  final begin
    longint total;
    int     bits;
    string  release_check;
    string  use_check;
    bits = 0;
    $display("BANK_HEADER name bits clock enabled_cycles total_cycles duty changed_cycles hold_check release_check");
    $display("PLAN_HEADER name bits clock enabled_cycles total_cycles duty changed_cycles hold_check release_check use_check");
    for (int index = 0; index < BANKS; index++) begin
      if (bank_used[index]) begin
        total = bank_clock[index] == "clk" ? clk_cycles : bank_clock[index] == "adc_clk" ? adc_cycles : spi_cycles;
        if (index < PLAN_BASE) bits += bank_bits[index];
        release_check = !bank_gated[index] ? "-"
                        : release_misses[index] != 0 ? $sformatf("MISSED_RELEASE_%0d", release_misses[index])
                        : $sformatf("release_%0d", release_edges[index]);
        use_check = index < PLAN_BASE ? ""
                    : use_differences[index] != 0 ? $sformatf(" USE_MISSED_%0d", use_differences[index])
                    : $sformatf(" used_%0d", use_cycles[index]);
        $display("%s %-24s %4d %-8s %10d %10d %8.5f %10s %-10s %s%s", index < PLAN_BASE ? "BANK" : "PLAN",
                 bank_name[index], bank_bits[index], bank_clock[index],
                 enabled_cycles[index], total, total == 0 ? 0.0 : real'(enabled_cycles[index]) / real'(total),
                 bank_watched[index] ? $sformatf("%0d", changed_cycles[index]) : "-",
                 !bank_checked[index] ? "none" : hold_misses[index] == 0 ? "held" : $sformatf("MISSED_%0d", hold_misses[index]),
                 release_check, use_check);
      end
    end
    $display("BANK_TOTAL bits %0d clk_cycles %0d adc_clk_cycles %0d spi_sclk_cycles %0d", bits, clk_cycles,
             adc_cycles, spi_cycles);
    $display("BANK_RELEASES %0d", core_releases);
  end

endmodule

bind tlt_chip_tb tlt_bank_duty u_bank_duty ();
