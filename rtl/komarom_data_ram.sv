// Data way macro behind its BIST multiplexer, with the BIST compare and array word beside it
module komarom_data_ram
  import komarom_core_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_select,
  input  logic         test_ce,
  input  logic         test_we,
  input  macro_test_t  test,
  output logic         test_fail,
  output logic [31:0]  test_word
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;

  // BIST multiplexer
  assign macro_ce = test_select ? test_ce : ce;
  assign macro_we = test_select ? test_we : we;
  assign macro_addr = test_select ? test.row : addr;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // test write row, March compare and array word
  komarom_bist_compare #(.WIDTH(256)) u_compare (
    .clk(clk), .test_select(test_select), .test_read(test_ce && !test_we), .test_write(test_ce && test_we), .test(test),
    .write_data(wdata), .read_data(rdata), .macro_write_data(macro_wdata), .test_fail(test_fail), .test_word(test_word));

endmodule
