// Ingress FIFO of one mesh network with credit return
module komarom_ingress_queue
  import komarom_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accept,
  input  logic                  return_credit,
  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic                  in_credit,
  output logic                  head_valid,
  output logic [FLIT_WIDTH-1:0] head_flit,
  input  logic                  pop
);

  localparam int POINTER_WIDTH = $clog2(INGRESS_DEPTH);

  logic [INGRESS_DEPTH-1:0][FLIT_WIDTH-1:0] slot;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     write;
  logic                     credit_q;

  assign write = in_valid && accept;

  // slots, each behind its own clock gate
  for (genvar index = 0; index < INGRESS_DEPTH; index++) begin : g_slot
    logic                  slot_enable;
    logic                  slot_clk;
    logic [FLIT_WIDTH-1:0] slot_q;

    assign slot_enable = write && (write_pointer == POINTER_WIDTH'(index));

    komarom_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= in_flit;
    end

    assign slot[index] = slot_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(INGRESS_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, write} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_flit = slot[read_pointer];

  // one credit pulse for each freed slot, and the first credits after reset
  // Cleared asynchronously like the egress valid bits, so no credit leaves once the core reset is
  // asserted. This flop has no scan twin either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop || return_credit;
    end
  end

  assign in_credit = credit_q;

endmodule
