// Reset and BIST sequencer of the core
//
// After a core reset, and again after BIST, every directory row is written with all ways
// invalid and LRU ranks equal to the way numbers, one row a cycle. The bank is then ready.
// Unless HOLD is set it returns INGRESS_DEPTH credits on each network, one a cycle, and is
// live from the first of them until the next core reset. It does not go live while a BIST start
// or array access is being taken (claim), so that one is done, and BIST swept after, first.
module komarom_sequencer
  import komarom_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,
  input  logic                 bist_running,
  input  logic                 bist_done,
  input  logic                 claim,
  output logic                 ready,
  output logic                 live,
  output logic                 accept,
  output logic                 return_credit,
  output logic                 sweep_write,
  output logic [SET_WIDTH-1:0] sweep_row
);

  localparam int RETURN_WIDTH = $clog2(INGRESS_DEPTH + 1);

  typedef enum logic [1:0] {
    STATE_SWEEP,
    STATE_READY,
    STATE_RETURN,
    STATE_LIVE
  } state_t;

  state_t                  state_q;
  logic [SET_WIDTH-1:0]    row_q;
  logic [RETURN_WIDTH-1:0] returned_q;
  logic                    live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_SWEEP;
      row_q <= '0;
      returned_q <= '0;
      live_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_SWEEP: begin
          row_q <= row_q + 1'b1;
          if (row_q == SET_WIDTH'(SETS - 1)) begin
            state_q <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (bist_done) begin
            state_q <= STATE_SWEEP;
          end else if (!hold && !bist_running && !claim) begin
            state_q <= STATE_RETURN;
            live_q <= 1'b1;
          end
        end
        STATE_RETURN: begin
          returned_q <= returned_q + 1'b1;
          if (returned_q == RETURN_WIDTH'(INGRESS_DEPTH - 1)) begin
            state_q <= STATE_LIVE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = (state_q != STATE_SWEEP);
  assign live = live_q;
  assign accept = live_q;
  assign return_credit = (state_q == STATE_RETURN);
  assign sweep_write = (state_q == STATE_SWEEP);
  assign sweep_row = row_q;

endmodule
