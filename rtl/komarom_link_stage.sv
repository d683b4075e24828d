// East-west mesh link register stage, one cycle each way and no reset
module komarom_link_stage (
  input  logic         clk,
  input  logic         west_in_valid,
  input  logic [287:0] west_in_flit,
  output logic         east_out_valid,
  output logic [287:0] east_out_flit,
  input  logic         east_in_valid,
  input  logic [287:0] east_in_flit,
  output logic         west_out_valid,
  output logic [287:0] west_out_flit
);

  // eastbound
  always_ff @(posedge clk) begin
    east_out_valid <= west_in_valid;
    east_out_flit <= west_in_flit;
  end

  // westbound
  always_ff @(posedge clk) begin
    west_out_valid <= east_in_valid;
    west_out_flit <= east_in_flit;
  end

endmodule
