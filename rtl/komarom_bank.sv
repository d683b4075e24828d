// Komarom-LLC bank top
module komarom_bank
  import komarom_pkg::*;
(
  // core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // mesh request network
  input  logic                    mesh_req_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_req_in_flit,
  output logic                    mesh_req_in_credit,
  output logic                    mesh_req_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_req_out_flit,
  input  logic                    mesh_req_out_credit,

  // mesh response network
  input  logic                    mesh_rsp_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_rsp_in_flit,
  output logic                    mesh_rsp_in_credit,
  output logic                    mesh_rsp_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_rsp_out_flit,
  input  logic                    mesh_rsp_out_credit,

  // mesh snoop network
  input  logic                    mesh_snp_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_snp_in_flit,
  output logic                    mesh_snp_in_credit,
  output logic                    mesh_snp_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_snp_out_flit,
  input  logic                    mesh_snp_out_credit,

  // east-west link, eastbound
  input  logic                    link_west_in_valid,
  input  logic [FLIT_WIDTH-1:0]   link_west_in_flit,
  output logic                    link_east_out_valid,
  output logic [FLIT_WIDTH-1:0]   link_east_out_flit,

  // east-west link, westbound
  input  logic                    link_east_in_valid,
  input  logic [FLIT_WIDTH-1:0]   link_east_in_flit,
  output logic                    link_west_out_valid,
  output logic [FLIT_WIDTH-1:0]   link_west_out_flit,

  // configuration ring
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [RING_WIDTH-1:0]   ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_WIDTH-1:0]   ring_out_data,

  // test
  input  logic                    test_clk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // strap
  input  logic [6:0]              cfg_bank_id
);

endmodule
