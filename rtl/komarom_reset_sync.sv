// Reset synchronizer: asynchronous assertion, release two clock edges after the pin
module komarom_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // These are the only flops with an asynchronous reset, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Scan test drives the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : second_q;

endmodule
