// Replication controller
//
// At the home it keeps the reuse counts and the replica bit of the way that P2 rewrites, and
// decides on a read hit whether a replica fill goes to the reader's local bank. At a bank that
// holds replicas it picks the way for an incoming fill in P1: a free way, else the replica of
// highest LRU rank, never a way that a transaction or a queued read or write still needs.
module komarom_replication
  import komarom_pkg::*;
  import komarom_core_pkg::*;
(
  // holding bank, P1
  input  logic [WAYS-1:0]      way_invalid,
  input  logic [WAYS-1:0]      way_replica,
  input  logic [WAYS-1:0]      way_held,
  input  logic [WAYS-1:0][2:0] way_rank,
  output logic                 fill_way_found,
  output logic [2:0]           fill_way,

  // home, P2
  input  logic [3:0]           word_operation,
  input  logic [1:0]           count_raised,
  input  logic [15:0]          reuse,
  input  logic                 replica,
  input  logic [2:0]           cluster,
  input  logic [2:0]           home_cluster,
  input  logic [1:0]           threshold,
  input  logic                 snp_room,
  output logic [15:0]          reuse_next,
  output logic                 replica_next,
  output logic                 fill_wanted,
  output logic                 fill
);

  // Fills take the free way of highest index while home misses take the lowest, so that
  // write-backs and fills of fresh lines land in different macros and are written in parallel.
  logic [WAYS-1:0]      free_reversed;
  logic [WAYS-1:0]      candidate_reversed;
  logic [WAYS-1:0][2:0] rank_reversed;
  logic [2:0]           way_reversed;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      free_reversed[way] = way_invalid[WAYS - 1 - way] && !way_held[WAYS - 1 - way];
      candidate_reversed[way] = way_replica[WAYS - 1 - way] && !way_held[WAYS - 1 - way];
      rank_reversed[way] = way_rank[WAYS - 1 - way];
    end
  end

  komarom_victim_select u_fill_way (
    .free      (free_reversed),
    .candidate (candidate_reversed),
    .rank      (rank_reversed),
    .found     (fill_way_found),
    .way       (way_reversed)
  );

  assign fill_way = 3'(WAYS - 1) - way_reversed;

  logic        read_share;
  logic        fresh_share;
  logic [1:0]  reader_raised;
  logic        wanted;
  logic [1:0]  reader_count;
  logic [15:0] reader_mask;

  assign read_share = (word_operation == WORD_READ_SHARE);
  assign fresh_share = (word_operation == WORD_FINAL_FILL_SHARE);

  // The reader's count, raised, comes from P1 for a read hit, so that the fill decision does not
  // wait for P2's choice of word. A fresh line starts from 0.
  assign reader_raised = fresh_share ? 2'd1 : count_raised;
  assign wanted = (cluster != home_cluster) && (threshold != 2'd0) && (reader_raised >= threshold);
  // a fill that the read would take if the snp egress had room for it
  assign fill_wanted = (read_share || fresh_share) && wanted;
  assign fill = fill_wanted && snp_room;
  assign reader_count = fill ? 2'd1 : reader_raised;

  // The reader's count is written through a decoded mask and not a part-select at 2 * cluster,
  // because Yosys writes that out as a select at a negative base, which Verilator evaluates wrongly.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      reader_mask[2 * index +: 2] = {2{cluster == 3'(index)}};
    end
  end

  always_comb begin
    reuse_next = reuse;
    replica_next = replica;
    case (word_operation)
      WORD_READ_SHARE: begin
        reuse_next = (reuse & ~reader_mask) | ({8{reader_count}} & reader_mask);
        replica_next = replica || fill;
      end
      WORD_FINAL_FILL_SHARE: begin
        reuse_next = {8{reader_count}} & reader_mask;
        replica_next = fill;
      end
      WORD_FINAL_WRITE: begin
        reuse_next = reuse & reader_mask;
        replica_next = 1'b0;
      end
      WORD_FINAL_FILL_OWN, WORD_REPLICA, WORD_INVALID: begin
        reuse_next = '0;
        replica_next = 1'b0;
      end
      default: begin
      end
    endcase
  end

endmodule
