// Egress buffer of one mesh network and its credit budget
//
// The output flop is the head slot, and a flit leaves every cycle that the head holds one,
// because no flit enters without a credit reserved for it beforehand. The budget counts the
// router's free slots less every reservation made, so it starts at ROUTER_DEPTH and rises
// with each credit pulse. A secondary flit may share a cycle with the primary one and goes
// ahead of it, but never between the flits of a message.
module komarom_egress_queue
  import komarom_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  primary_valid,
  input  logic                  primary_beat,
  input  logic [FLIT_WIDTH-1:0] primary_flit,
  input  logic                  secondary_valid,
  input  logic [FLIT_WIDTH-1:0] secondary_flit,
  output logic                  secondary_ready,
  input  logic [2:0]            reserve,
  output logic [3:0]            budget,
  output logic                  out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic                  out_credit
);

  logic                  head_valid_q;
  logic                  tail_valid_q;
  logic [FLIT_WIDTH-1:0] head_q;
  logic [FLIT_WIDTH-1:0] tail_q;
  logic [3:0]            budget_q;
  logic                  secondary_write;
  logic                  first_valid;
  logic [FLIT_WIDTH-1:0] first_flit;
  logic                  second_valid;
  logic                  head_load;
  logic                  tail_load;
  logic [FLIT_WIDTH-1:0] head_next;
  logic [FLIT_WIDTH-1:0] tail_next;

  // room for a secondary flit
  assign secondary_ready = !(tail_valid_q && primary_valid) && !primary_beat;
  assign secondary_write = secondary_valid && secondary_ready;

  // incoming flits in order
  assign first_valid = secondary_write || primary_valid;
  assign first_flit = secondary_write ? secondary_flit : primary_flit;
  assign second_valid = secondary_write && primary_valid;

  // the head drains every cycle, so the tail moves up when there is one
  assign head_load = tail_valid_q || first_valid;
  assign head_next = tail_valid_q ? tail_q : first_flit;
  assign tail_load = tail_valid_q ? first_valid : second_valid;
  assign tail_next = tail_valid_q ? first_flit : primary_flit;

  // The head's valid bit is cleared asynchronously, so the port drops its flit the moment the core
  // reset is asserted and not one edge later. ASAP7 has no scan flop of this kind, so it stays out of
  // the chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
    end else begin
      tail_valid_q <= tail_load;
    end
  end

  // flit slots
  // Neither slot is clock gated. The load enables come from the deep credit and grant logic, and a
  // clock gate needs them a tree's depth ahead of the registers' clock. The slots load every cycle
  // instead, which is safe because a slot is read only while its valid bit is set.
  always_ff @(posedge clk) begin
    head_q <= head_next;
    tail_q <= tail_next;
  end

  assign out_valid = head_valid_q;
  assign out_flit = head_q;

  // credit budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_q <= 4'(ROUTER_DEPTH);
    end else begin
      budget_q <= budget_q + {3'b0, out_credit} - {1'b0, reserve};
    end
  end

  assign budget = budget_q;

endmodule
