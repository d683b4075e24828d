// Directory register file behind its BIST multiplexer, with the BIST compare and array word beside it
module komarom_dir_ram
  import komarom_core_pkg::*;
(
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
  input  logic        test_write_enable,
  input  macro_test_t test,
  output logic        test_fail,
  output logic [31:0] test_word
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  // BIST multiplexer
  assign macro_read_enable = test_select ? test_read_enable : read_enable;
  assign macro_read_addr = test_select ? test.row[6:0] : read_addr;
  assign macro_write_enable = test_select ? test_write_enable : write_enable;
  assign macro_write_addr = test_select ? test.row[6:0] : write_addr;
  assign macro_write_mask = test_select ? {{32{test.word_select[1]}}, {32{test.word_select[0]}}} : write_mask;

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

  // test write row, March compare and array word
  komarom_bist_compare #(.WIDTH(64), .WRITE_MASK(1)) u_compare (
    .clk(clk), .test_select(test_select), .test_read(test_read_enable), .test_write(test_write_enable), .test(test),
    .write_data(write_data), .read_data(read_data), .macro_write_data(macro_write_data), .test_fail(test_fail),
    .test_word(test_word));

endmodule
