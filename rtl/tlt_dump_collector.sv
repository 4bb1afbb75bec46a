// Dump collector and result banks

module tlt_dump_collector #(
  parameter int CHANNELS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Dump chain and epoch figures
  input  logic        dump_valid,
  input  logic [47:0] dump_word,
  input  logic        epoch_end,
  input  logic        epoch_incomplete,
  input  logic [31:0] epoch_count,
  input  logic [15:0] gain_clip,
  input  logic [31:0] gain_mag,
  input  logic [16:0] steer_phase,
  input  logic [31:0] steer_freq,

  // Code words for the steering loop
  input  logic [3:0]  master_chan,
  input  logic [3:0]  own_chan,
  output logic        code_valid,
  output logic [39:0] code_master,
  output logic [39:0] code_own,

  // Result reads
  input  logic        frame_active,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  output logic        claimed,
  output logic        newest_bank,
  output logic        result_ready,
  output logic        claim_overrun
);

  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);
  localparam logic [7:0] WORD_LIMIT   = 8'(8 + 8 * CHANNELS);

  typedef enum logic [2:0] {
    IDLE,
    HEADER_EPOCH,
    HEADER_GAIN,
    WAIT_STREAM,
    COLLECT,
    HEADER_STEER
  } collect_state_t;

  collect_state_t state;

  logic        in_reset;
  logic        write_bank;
  logic        overrun;
  logic        incomplete;
  logic [1:0]  bank_valid;
  logic        claim_bank;
  logic        start;
  logic        start_bank;
  logic        stream_start;
  logic        last_word;
  logic        write_now;
  logic [7:0]  write_address;
  logic [63:0] write_value;
  logic        write_valid_q;
  logic [7:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_bank;
  logic [7:0]  read_word;
  logic        read_zero;
  logic        read_valid_q;
  logic        read_bank_q;
  logic [7:0]  read_address_q;
  logic [2:0]  read_half_q;
  logic [2:0]  read_zero_q;
  logic [1:0]  read_bank_pipe;
  logic [1:0]  read_pipe;
  logic        read_busy;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read_done;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_data [2];
  logic [63:0] read_line;
  logic        master_hit;
  logic        own_hit;
  logic        master_seen;
  logic        own_seen;
  logic        master_seen_next;
  logic        own_seen_next;
  logic        write_port_clk;
  logic        code_master_clk;
  logic        code_own_clk;

  // Choose the bank for a new epoch
  // Without a claim the banks alternate. A claimed bank is never written, so the collector then
  // writes the other one, and if that one holds the newest epoch, that epoch is lost (overrun).
  assign start      = (state == IDLE) && epoch_end;
  assign start_bank = claimed ? ~claim_bank : ~newest_bank;

  // Step through the collection
  // Words are taken from the first word of channel 0 on, so the tail of a skipped epoch's stream is
  // never mixed into the bank.
  assign stream_start = dump_valid && (dump_word[47:41] == 7'd0);
  assign last_word    = dump_valid && (dump_word[47:44] == LAST_CHANNEL) && (dump_word[43:41] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (epoch_end) begin
            state <= HEADER_EPOCH;
          end
        end
        HEADER_EPOCH: state <= HEADER_GAIN;
        HEADER_GAIN:  state <= WAIT_STREAM;
        WAIT_STREAM: begin
          if (stream_start) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (last_word) begin
            state <= HEADER_STEER;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Keep the bank state
  // The newest pointer leaves a bank while it is rewritten, so a new claim never lands on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank  <= 1'b0;
      overrun     <= 1'b0;
      incomplete  <= 1'b0;
      newest_bank <= 1'b0;
      bank_valid  <= 2'b00;
    end else if (start) begin
      write_bank             <= start_bank;
      overrun                <= claimed && (start_bank == newest_bank);
      incomplete             <= epoch_incomplete;
      newest_bank            <= ~start_bank;
      bank_valid[start_bank] <= 1'b0;
    end else if (state == HEADER_STEER) begin
      newest_bank            <= write_bank;
      bank_valid[write_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready  <= 1'b0;
      claim_overrun <= 1'b0;
    end else begin
      result_ready  <= (state == HEADER_STEER);
      claim_overrun <= start && claimed && (start_bank == newest_bank);
    end
  end

  // Form the word to write
  always_comb begin
    write_now     = 1'b1;
    write_address = 8'd0;
    write_value   = 64'd0;
    case (state)
      HEADER_EPOCH: begin
        write_address = 8'd0;
        write_value   = {30'd0, overrun, incomplete, epoch_count};
      end
      HEADER_GAIN: begin
        write_address = 8'd1;
        write_value   = {gain_mag, 16'd0, gain_clip};
      end
      HEADER_STEER: begin
        write_address = 8'd2;
        write_value   = {steer_freq, 15'd0, steer_phase};
      end
      WAIT_STREAM: begin
        write_now     = stream_start;
        write_address = 8'd8;
        write_value   = {16'd0, dump_word};
      end
      COLLECT: begin
        write_now     = dump_valid;
        write_address = {{1'b0, dump_word[47:44]} + 5'd1, dump_word[43:41]};
        write_value   = {16'd0, dump_word};
      end
      default: begin
        write_now = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_now;
    end
  end

  // Load the write address and data only for a write, since the banks use them only while write_valid_q is set
  tlt_clock_gate u_write_port_gate (
    .clk         (clk),
    .enable      (write_now | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_port_clk)
  );

  always_ff @(posedge write_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= 8'd0;
      write_data_q    <= 64'd0;
    end else begin
      write_address_q <= write_address;
      write_data_q    <= write_value;
    end
  end

  // Claim the newest bank at the first result read of a frame
  // The claim is held until the frame has ended and the last read has left the pipeline.
  assign read_busy = read_valid_q || (read_pipe != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed    <= 1'b0;
      claim_bank <= 1'b0;
    end else if (rd_req && !claimed) begin
      claimed    <= 1'b1;
      claim_bank <= newest_bank;
    end else if (!frame_active && !read_busy && !rd_req) begin
      claimed    <= 1'b0;
    end
  end

  // Start a read
  // Header words 3 to 7, words past the last channel and a bank that holds no complete epoch read 0.
  assign read_bank = claimed ? claim_bank : newest_bank;
  assign read_word = rd_addr[8:1];
  assign read_zero = ((read_word >= 8'd3) && (read_word <= 8'd7)) || (read_word >= WORD_LIMIT) || !bank_valid[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      read_bank_q    <= 1'b0;
      read_address_q <= 8'd0;
    end else begin
      read_valid_q   <= rd_req;
      read_bank_q    <= read_bank;
      read_address_q <= read_word;
    end
  end

  // Track a read through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe      <= 2'd0;
      read_bank_pipe <= 2'd0;
      read_half_q    <= 3'd0;
      read_zero_q    <= 3'd0;
    end else begin
      read_pipe      <= {read_pipe[0], read_valid_q};
      read_bank_pipe <= {read_bank_pipe[0], read_bank_q};
      read_half_q    <= {read_half_q[1:0], rd_addr[0]};
      read_zero_q    <= {read_zero_q[1:0], read_zero};
    end
  end

  // Drive the bank ports
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank]   = write_valid_q && (write_bank == 1'(bank));
      bank_enable[bank]  = bank_write[bank] || (read_valid_q && (read_bank_q == 1'(bank)));
      bank_address[bank] = bank_write[bank] ? write_address_q : read_address_q;
    end
  end

  // Clock each bank's read data register in the cycle after that bank's read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_done[bank] = read_pipe[0] && (read_bank_pipe[0] == 1'(bank));
    end
  end

  tlt_result_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data_q),
    .read_done  (bank_read_done[0]),
    .read_data  (bank_data[0])
  );

  tlt_result_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q),
    .read_done  (bank_read_done[1]),
    .read_data  (bank_data[1])
  );

  // Return the read half
  assign read_line = read_bank_pipe[1] ? bank_data[1] : bank_data[0];
  assign rd_ack    = read_pipe[1];
  assign rd_data   = read_zero_q[2] ? 32'd0 : (read_half_q[2] ? read_line[63:32] : read_line[31:0]);

  // Pass the code phase words to the steering loop
  assign master_hit       = dump_valid && (dump_word[43:41] == 3'd6) && (dump_word[47:44] == master_chan);
  assign own_hit          = dump_valid && (dump_word[43:41] == 3'd6) && (dump_word[47:44] == own_chan);
  assign master_seen_next = master_hit || (master_seen && !stream_start);
  assign own_seen_next    = own_hit || (own_seen && !stream_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_seen <= 1'b0;
      own_seen    <= 1'b0;
      code_valid  <= 1'b0;
    end else begin
      master_seen <= master_seen_next;
      own_seen    <= own_seen_next;
      code_valid  <= (master_hit || own_hit) && master_seen_next && own_seen_next;
    end
  end

  tlt_clock_gate u_code_master_gate (
    .clk         (clk),
    .enable      (master_hit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_master_clk)
  );

  always_ff @(posedge code_master_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_master <= 40'd0;
    end else begin
      code_master <= dump_word[39:0];
    end
  end

  tlt_clock_gate u_code_own_gate (
    .clk         (clk),
    .enable      (own_hit | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_own_clk)
  );

  always_ff @(posedge code_own_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_own <= 40'd0;
    end else begin
      code_own <= dump_word[39:0];
    end
  end

  // Check the bank rules
  assign in_reset = !rst_n;

  never_both_written: assert property (@(posedge clk) disable iff (in_reset)
    !(bank_write[0] && bank_write[1]));

  claimed_never_written: assert property (@(posedge clk) disable iff (in_reset)
    !(claimed && bank_write[claim_bank]));

  never_read_while_written: assert property (@(posedge clk) disable iff (in_reset)
    !(read_valid_q && bank_write[read_bank_q]));

  no_stream_start_in_header: assert property (@(posedge clk) disable iff (in_reset)
    !(stream_start && ((state == HEADER_EPOCH) || (state == HEADER_GAIN))));

endmodule
