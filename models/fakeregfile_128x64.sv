// Simulation model of the kit register file fakeregfile_128x64
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Planted fault for the bench's BIST runs. A write that leaves FAULT_PLANT in word 0 of a row
  // makes every later read of that row return bit word1[5:0] as word1[31], until a write leaves
  // FAULT_CLEAR in word 0 of any row. Bits 30:8 of word 1 must be 0. The bench plants faults
  // through the array registers this way because it may not reach into the bank by name.
  localparam logic [31:0] FAULT_PLANT = 32'hfa01_7bad;
  localparam logic [31:0] FAULT_CLEAR = 32'hfa01_7c1e;

  logic        fault_on;
  logic [6:0]  fault_row;
  logic [5:0]  fault_bit;
  logic        fault_value;
  logic [63:0] written_row;

  initial fault_on = 1'b0;

  // read port, old data when the write port takes the same row
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_on && raddr_in == fault_row) rdata_out[fault_bit] <= fault_value;
    end else begin
      rdata_out <= 'x;
    end
  end

  // write port, a mask bit of 1 writes its data bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // fault plant and clear
  assign written_row = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge wclk) begin
    if (wen_in) begin
      if (written_row[31:0] == FAULT_PLANT && written_row[62:40] == '0) begin
        fault_on <= 1'b1;
        fault_row <= waddr_in;
        fault_bit <= written_row[37:32];
        fault_value <= written_row[63];
      end else if (written_row[31:0] == FAULT_CLEAR) begin
        fault_on <= 1'b0;
      end
    end
  end

  // Access count for the testbench. It is built only where KOMAROM_MACRO_ACCESS is defined, as
  // the bench's entry in design.json does, so that the model still builds on its own.
`ifdef KOMAROM_MACRO_ACCESS
  int access_slot = -1;

  initial access_slot = komarom_macro_access_pkg::add_instance($sformatf("%m"), "fakeregfile_128x64");

  always @(posedge rclk) begin
    if (ren_in && access_slot >= 0) komarom_macro_access_pkg::reads[access_slot]++;
  end

  always @(posedge wclk) begin
    if (wen_in && access_slot >= 0) komarom_macro_access_pkg::writes[access_slot]++;
  end
`endif

endmodule
