`timescale 1ns/1ps
// Four-state reset check: control outputs must be known once reset has acted
module komarom_reset_x_tb;
  import komarom_pkg::*;

  logic clk;
  logic ring_clk;
  logic test_clk;
  logic rst_n;
  logic ring_rst_n;

  logic mesh_req_in_valid;
  logic [FLIT_WIDTH-1:0] mesh_req_in_flit;
  logic mesh_req_in_credit;
  logic mesh_req_out_valid;
  logic [FLIT_WIDTH-1:0] mesh_req_out_flit;
  logic mesh_req_out_credit;
  logic mesh_rsp_in_valid;
  logic [FLIT_WIDTH-1:0] mesh_rsp_in_flit;
  logic mesh_rsp_in_credit;
  logic mesh_rsp_out_valid;
  logic [FLIT_WIDTH-1:0] mesh_rsp_out_flit;
  logic mesh_rsp_out_credit;
  logic mesh_snp_in_valid;
  logic [FLIT_WIDTH-1:0] mesh_snp_in_flit;
  logic mesh_snp_in_credit;
  logic mesh_snp_out_valid;
  logic [FLIT_WIDTH-1:0] mesh_snp_out_flit;
  logic mesh_snp_out_credit;
  logic link_west_in_valid;
  logic [FLIT_WIDTH-1:0] link_west_in_flit;
  logic link_east_out_valid;
  logic [FLIT_WIDTH-1:0] link_east_out_flit;
  logic link_east_in_valid;
  logic [FLIT_WIDTH-1:0] link_east_in_flit;
  logic link_west_out_valid;
  logic [FLIT_WIDTH-1:0] link_west_out_flit;
  logic ring_in_valid;
  logic [RING_WIDTH-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [6:0] cfg_bank_id;

  komarom_bank dut (.*);

  integer failures;
  integer checks;

  initial begin
    clk = 0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    test_clk = 0;
    #0.7;
    forever #5.0 test_clk = ~test_clk;
  end

  task check_controls(input [8*24-1:0] phase);
    reg [9:0] controls;
    begin
      controls = {mesh_req_out_valid, mesh_rsp_out_valid, mesh_snp_out_valid, mesh_req_in_credit,
                  mesh_rsp_in_credit, mesh_snp_in_credit, ring_out_valid, link_east_out_valid,
                  link_west_out_valid, ^scan_out};
      checks = checks + 1;
      if (^controls === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X %0s at %0t: req_out %b rsp_out %b snp_out %b req_credit %b rsp_credit %b snp_credit %b ring_out %b east %b west %b scan_out %b",
                   phase, $time, mesh_req_out_valid, mesh_rsp_out_valid, mesh_snp_out_valid,
                   mesh_req_in_credit, mesh_rsp_in_credit, mesh_snp_in_credit, ring_out_valid,
                   link_east_out_valid, link_west_out_valid, scan_out);
      end
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;
    rst_n = 0;
    ring_rst_n = 0;
    mesh_req_in_valid = 0;
    mesh_rsp_in_valid = 0;
    mesh_snp_in_valid = 0;
    mesh_req_in_flit = '0;
    mesh_rsp_in_flit = '0;
    mesh_snp_in_flit = '0;
    mesh_req_out_credit = 0;
    mesh_rsp_out_credit = 0;
    mesh_snp_out_credit = 0;
    link_west_in_valid = 0;
    link_east_in_valid = 0;
    link_west_in_flit = '0;
    link_east_in_flit = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_bank_id = 7'd37;

    // in reset, once both domains have seen a few edges
    repeat (4) @(posedge ring_clk);
    repeat (8) begin
      @(negedge clk);
      check_controls("in reset");
    end

    // out of reset, through the directory sweep and the credit return
    #2.1;
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (400) begin
      @(negedge clk);
      check_controls("after reset");
    end

    if (failures == 0) $display("X CHECK PASS: %0d checks", checks);
    else $display("X CHECK FAIL: %0d of %0d checks saw an unknown control output", failures, checks);
    $finish;
  end

endmodule
