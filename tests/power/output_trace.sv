// Chip output trace

module tlt_output_trace (
  input logic       clk,
  input logic       spi_miso,
  input logic [9:0] dac_data,
  input logic       dac_clk,
  input logic [2:0] fe_gain,
  input logic       pps,
  input logic       lock,
  input logic       irq
);

  int     file = 0;
  longint cycle = 0;
  string  path;

  // Open the trace named by +output_trace
  initial begin
    if (!$value$plusargs("output_trace=%s", path)) begin
      $display("%%Error: output_trace: no +output_trace=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("%%Error: output_trace: can't write %s", path);
      $fatal(1);
    end
    $fdisplay(file, "cycle edge spi_miso dac_data dac_clk fe_gain pps lock irq");
  end

  // Write the outputs as they stand just before each edge, four-state, counting rising edges from 1
  always @(posedge clk) begin
    cycle++;
    $fdisplay(file, "%0d rise %b %b %b %b %b %b %b", cycle, spi_miso, dac_data, dac_clk, fe_gain, pps, lock, irq);
  end

  always @(negedge clk) begin
    $fdisplay(file, "%0d fall %b %b %b %b %b %b %b", cycle, spi_miso, dac_data, dac_clk, fe_gain, pps, lock, irq);
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

bind tlt_chip tlt_output_trace u_output_trace (
  .clk      (clk),
  .spi_miso (spi_miso),
  .dac_data (dac_data),
  .dac_clk  (dac_clk),
  .fe_gain  (fe_gain),
  .pps      (pps),
  .lock     (lock),
  .irq      (irq)
);
