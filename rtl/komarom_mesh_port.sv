// Mesh port: ingress FIFOs and egress buffers of the req, rsp and snp networks
module komarom_mesh_port
  import komarom_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic                        return_credit,

  // mesh pins
  input  logic                        mesh_req_in_valid,
  input  logic [FLIT_WIDTH-1:0]       mesh_req_in_flit,
  output logic                        mesh_req_in_credit,
  output logic                        mesh_req_out_valid,
  output logic [FLIT_WIDTH-1:0]       mesh_req_out_flit,
  input  logic                        mesh_req_out_credit,
  input  logic                        mesh_rsp_in_valid,
  input  logic [FLIT_WIDTH-1:0]       mesh_rsp_in_flit,
  output logic                        mesh_rsp_in_credit,
  output logic                        mesh_rsp_out_valid,
  output logic [FLIT_WIDTH-1:0]       mesh_rsp_out_flit,
  input  logic                        mesh_rsp_out_credit,
  input  logic                        mesh_snp_in_valid,
  input  logic [FLIT_WIDTH-1:0]       mesh_snp_in_flit,
  output logic                        mesh_snp_in_credit,
  output logic                        mesh_snp_out_valid,
  output logic [FLIT_WIDTH-1:0]       mesh_snp_out_flit,
  input  logic                        mesh_snp_out_credit,

  // core side, indexed req, rsp, snp
  output logic [2:0]                  head_valid,
  output logic [2:0][FLIT_WIDTH-1:0]  head_flit,
  input  logic [2:0]                  pop,
  input  logic [2:0]                  primary_valid,
  input  logic [2:0]                  primary_beat,
  input  logic [2:0][FLIT_WIDTH-1:0]  primary_flit,
  input  logic [2:0]                  secondary_valid,
  input  logic [2:0][FLIT_WIDTH-1:0]  secondary_flit,
  output logic [2:0]                  secondary_ready,
  input  logic [2:0][2:0]             reserve,
  output logic [2:0][3:0]             budget
);

  logic [2:0]                 in_valid;
  logic [2:0][FLIT_WIDTH-1:0] in_flit;
  logic [2:0]                 in_credit;
  logic [2:0]                 out_valid;
  logic [2:0][FLIT_WIDTH-1:0] out_flit;
  logic [2:0]                 out_credit;

  assign in_valid = {mesh_snp_in_valid, mesh_rsp_in_valid, mesh_req_in_valid};
  assign in_flit = {mesh_snp_in_flit, mesh_rsp_in_flit, mesh_req_in_flit};
  assign out_credit = {mesh_snp_out_credit, mesh_rsp_out_credit, mesh_req_out_credit};

  for (genvar network = 0; network < 3; network++) begin : g_network
    komarom_ingress_queue u_ingress (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .accept        (accept),
      .return_credit (return_credit),
      .in_valid      (in_valid[network]),
      .in_flit       (in_flit[network]),
      .in_credit     (in_credit[network]),
      .head_valid    (head_valid[network]),
      .head_flit     (head_flit[network]),
      .pop           (pop[network])
    );

    komarom_egress_queue u_egress (
      .clk             (clk),
      .rst_n           (rst_n),
      .primary_valid   (primary_valid[network]),
      .primary_beat    (primary_beat[network]),
      .primary_flit    (primary_flit[network]),
      .secondary_valid (secondary_valid[network]),
      .secondary_flit  (secondary_flit[network]),
      .secondary_ready (secondary_ready[network]),
      .reserve         (reserve[network]),
      .budget          (budget[network]),
      .out_valid       (out_valid[network]),
      .out_flit        (out_flit[network]),
      .out_credit      (out_credit[network])
    );
  end

  assign mesh_req_in_credit = in_credit[0];
  assign mesh_rsp_in_credit = in_credit[1];
  assign mesh_snp_in_credit = in_credit[2];
  assign mesh_req_out_valid = out_valid[0];
  assign mesh_rsp_out_valid = out_valid[1];
  assign mesh_snp_out_valid = out_valid[2];
  assign mesh_req_out_flit = out_flit[0];
  assign mesh_rsp_out_flit = out_flit[1];
  assign mesh_snp_out_flit = out_flit[2];

endmodule
