// Directory register file behind its BIST multiplexer
module komarom_dir_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        test_select,
  input  logic        test_read_enable,
  input  logic [6:0]  test_read_addr,
  input  logic        test_write_enable,
  input  logic [6:0]  test_write_addr,
  input  logic [63:0] test_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // BIST multiplexer, test writes take whole rows
  assign macro_read_enable = test_select ? test_read_enable : read_enable;
  assign macro_read_addr = test_select ? test_read_addr : read_addr;
  assign macro_write_enable = test_select ? test_write_enable : write_enable;
  assign macro_write_addr = test_select ? test_write_addr : write_addr;
  assign macro_write_data = test_select ? test_write_data : write_data;
  assign macro_write_mask = test_select ? '1 : write_mask;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
