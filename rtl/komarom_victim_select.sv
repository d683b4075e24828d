// Victim choice in a set: the free way of lowest index, else the candidate of highest LRU rank
module komarom_victim_select
  import komarom_pkg::*;
(
  input  logic [WAYS-1:0]      free,
  input  logic [WAYS-1:0]      candidate,
  input  logic [WAYS-1:0][2:0] rank,
  output logic                 found,
  output logic [2:0]           way
);

  logic [WAYS-1:0] best;
  logic [2:0]      free_way;
  logic [2:0]      best_way;

  // a candidate is best when no other candidate ranks above it
  always_comb begin
    for (int index = 0; index < WAYS; index++) begin
      best[index] = candidate[index];
      for (int other = 0; other < WAYS; other++) begin
        if (other != index) begin
          if (candidate[other] && (rank[other] > rank[index])) begin
            best[index] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    free_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (free[index]) begin
        free_way = 3'(index);
      end
    end
  end

  always_comb begin
    best_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (best[index]) begin
        best_way = 3'(index);
      end
    end
  end

  assign found = (|free) || (|candidate);
  assign way = (|free) ? free_way : best_way;

endmodule
