// Data way macro behind its BIST multiplexer
module komarom_data_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_select,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [7:0]   test_addr,
  input  logic [255:0] test_wdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;

  // BIST multiplexer
  assign macro_ce = test_select ? test_ce : ce;
  assign macro_we = test_select ? test_we : we;
  assign macro_addr = test_select ? test_addr : addr;
  assign macro_wdata = test_select ? test_wdata : wdata;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
