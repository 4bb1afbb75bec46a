// Switching activity of a bench run

module tlt_activity_dump;

  string path;

  // Dump the chip from time 0 when the run names a file
  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, tlt_chip_tb.dut);
    end
  end

endmodule

bind tlt_chip_tb tlt_activity_dump u_activity_dump ();
