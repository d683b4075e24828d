// Simulation model of the kit macro fakeram7_64x256
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // Planted fault for the bench's BIST runs. A written row whose word 0 is FAULT_PLANT makes
  // every later read of that row return bit word1[7:0] as word1[31], until a row whose word 0
  // is FAULT_CLEAR is written. Bits 30:8 of word 1 must be 0. The bench plants faults through
  // the array registers this way because it may not reach into the bank by name.
  localparam logic [31:0] FAULT_PLANT = 32'hfa01_7bad;
  localparam logic [31:0] FAULT_CLEAR = 32'hfa01_7c1e;

  logic       fault_on;
  logic [5:0] fault_row;
  logic [7:0] fault_bit;
  logic       fault_value;

  initial fault_on = 1'b0;

  // read port, old data on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == fault_row) rd_out[fault_bit] <= fault_value;
    end else begin
      rd_out <= 'x;
    end
  end

  // write port
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // fault plant and clear
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (wd_in[31:0] == FAULT_PLANT && wd_in[62:40] == '0) begin
        fault_on <= 1'b1;
        fault_row <= addr_in;
        fault_bit <= wd_in[39:32];
        fault_value <= wd_in[63];
      end else if (wd_in[31:0] == FAULT_CLEAR) begin
        fault_on <= 1'b0;
      end
    end
  end

  // Access count for the testbench. It is built only where KOMAROM_MACRO_ACCESS is defined, as
  // the bench's entry in design.json does, so that the model still builds on its own.
`ifdef KOMAROM_MACRO_ACCESS
  int access_slot = -1;

  initial access_slot = komarom_macro_access_pkg::add_instance($sformatf("%m"), "fakeram7_64x256");

  always @(posedge clk) begin
    if (ce_in && access_slot >= 0) begin
      if (we_in) komarom_macro_access_pkg::writes[access_slot]++;
      else komarom_macro_access_pkg::reads[access_slot]++;
    end
  end
`endif

endmodule
