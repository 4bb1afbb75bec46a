// SPI frame logic against its mutant

module spi_miter (
  input logic        spi_sclk,
  input logic        spi_cs_n,
  input logic        spi_mosi,
  input logic        test_mode,
  input logic        chip_rst_n,
  input logic        ack_toggle,
  input logic [31:0] rd_data,
  output logic       bad
);

  logic        spi_miso [2];
  logic        req_toggle [2];
  logic        req_write [2];
  logic [14:0] req_addr [2];
  logic [31:0] req_wdata [2];
  logic        read_late [2];
  logic        frame_busy [2];

  tlt_spi u_original (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (test_mode),
    .chip_rst_n (chip_rst_n),
    .spi_miso   (spi_miso[0]),
    .req_toggle (req_toggle[0]),
    .req_write  (req_write[0]),
    .req_addr   (req_addr[0]),
    .req_wdata  (req_wdata[0]),
    .read_late  (read_late[0]),
    .frame_busy (frame_busy[0]),
    .ack_toggle (ack_toggle),
    .rd_data    (rd_data)
  );

  tlt_spi_mutant u_mutant (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .test_mode  (test_mode),
    .chip_rst_n (chip_rst_n),
    .spi_miso   (spi_miso[1]),
    .req_toggle (req_toggle[1]),
    .req_write  (req_write[1]),
    .req_addr   (req_addr[1]),
    .req_wdata  (req_wdata[1]),
    .read_late  (read_late[1]),
    .frame_busy (frame_busy[1]),
    .ack_toggle (ack_toggle),
    .rd_data    (rd_data)
  );

  // Flag any difference
  assign bad = (spi_miso[0] != spi_miso[1]) || (req_toggle[0] != req_toggle[1]) || (req_write[0] != req_write[1])
    || (req_addr[0] != req_addr[1]) || (req_wdata[0] != req_wdata[1]) || (read_late[0] != read_late[1])
    || (frame_busy[0] != frame_busy[1]);

endmodule
