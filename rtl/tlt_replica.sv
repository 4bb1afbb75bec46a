// Replica buffer

module tlt_replica (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] delay,
  input  logic        rep_wr_valid,
  input  logic [11:0] rep_wr_index,
  input  logic [7:0]  rep_wr_data,
  output logic        ref_valid,
  output logic [7:0]  ref_sample
);

  logic [11:0] written;
  logic [11:0] fetch_index;
  logic        fetch_fresh;
  logic        request_valid;
  logic [11:0] request_index;
  logic        request_fresh;
  logic [7:2]  track_valid;
  logic [7:2]  track_east;
  logic [7:2]  track_fresh;
  logic [7:0]  side_sample [2];
  logic        written_clk;
  logic        request_clk;
  logic        read_station_clk;

  // Count writes since reset
  tlt_clock_gate u_written_gate (
    .clk         (clk),
    .enable      ((rep_wr_valid & (written != 12'hFFF)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written + 12'd1;
    end
  end

  // Read four samples ahead of the delay, and only what was written since reset
  assign fetch_index = rep_wr_index + 12'd4 - delay;
  assign fetch_fresh = {1'b0, written} + 13'd4 >= {1'b0, delay};

  // Clock the request and both write stations with each replica write
  tlt_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (rep_wr_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rep_wr_valid;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_index <= '0;
      request_fresh <= 1'b0;
    end else begin
      request_index <= fetch_index;
      request_fresh <= fetch_fresh;
    end
  end

  // Clock both read stations with each request
  tlt_clock_gate u_read_station_gate (
    .clk         (clk),
    .enable      (request_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_station_clk)
  );

  // Track each read until its sample returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_east  <= '0;
      track_fresh <= '0;
    end else begin
      track_valid <= {track_valid[6:2], request_valid};
      track_east  <= {track_east[6:2], request_index[11]};
      track_fresh <= {track_fresh[6:2], request_fresh};
    end
  end

  // Banks 0 and 1 stand at the west edge, banks 2 and 3 at the east edge
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        write_valid;
    logic [10:0] write_index;
    logic [7:0]  write_data;
    logic        read_valid;
    logic [10:0] read_index;
    logic [2:0]  pick_3;
    logic [2:0]  pick_4;
    logic [2:0]  pick_5;
    logic [31:0] bank_data [2];
    logic [31:0] word;
    logic [7:0]  return_6;
    logic [7:0]  return_7;

    // Write station
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= rep_wr_valid && rep_wr_index[11] == 1'(side);
      end
    end

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        write_data  <= '0;
      end else begin
        write_index <= rep_wr_index[10:0];
        write_data  <= rep_wr_data;
      end
    end

    // Read station
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else begin
        read_valid <= request_valid && request_index[11] == 1'(side);
      end
    end

    always_ff @(posedge read_station_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index <= '0;
      end else begin
        read_index <= request_index[10:0];
      end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      tlt_replica_bank u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (write_valid && write_index[10] == 1'(bank)),
        .write_word   (write_index[9:2]),
        .write_lane   (write_index[1:0]),
        .write_data   (write_data),
        .read_enable  (read_valid && read_index[10] == 1'(bank)),
        .read_word    (read_index[9:2]),
        .read_data    (bank_data[bank])
      );
    end

    // Follow the bank and lane to the returning word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_3 <= '0;
        pick_4 <= '0;
        pick_5 <= '0;
      end else begin
        pick_3 <= {read_index[10], read_index[1:0]};
        pick_4 <= pick_3;
        pick_5 <= pick_4;
      end
    end

    // Select the sample and carry it back in two hops
    assign word = pick_5[2] ? bank_data[1] : bank_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_6 <= '0;
        return_7 <= '0;
      end else begin
        return_6 <= word[{pick_5[1:0], 3'b000} +: 8];
        return_7 <= return_6;
      end
    end

    assign side_sample[side] = return_7;
  end

  // Hand the sample to the window, zero if it was never written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid  <= 1'b0;
      ref_sample <= '0;
    end else begin
      ref_valid  <= track_valid[7];
      ref_sample <= track_fresh[7] ? side_sample[track_east[7]] : 8'h00;
    end
  end

  // Check the replica write spacing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rep_wr_valid) begin
      assert (!request_valid && !track_valid[2] && !track_valid[3])
        else $error("tlt_replica: replica writes closer than four cycles");
    end
  end

endmodule
