// Tag and directory pipeline
//
// P0 picks one lookup a cycle (a replay first, then a table step, then req and snp heads in
// turn) and reads the tag macro of its set and all four directory files. P1 compares tags,
// takes the directory row with the writes of P2 and of the cycle before forwarded into it,
// searches the transaction table and decides. P2 checks the resources of that decision and
// either carries it out (directory row, tag row on allocation, table, reply or read job) or
// sends the lookup back to P0 through the replay register with every write suppressed.
module komarom_pipeline
  import komarom_pkg::*;
  import komarom_core_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [6:0]                       bank_id,
  input  logic [1:0]                       threshold,

  // ingress heads
  input  logic                             req_head_valid,
  input  logic [FLIT_WIDTH-1:0]            req_head_flit,
  output logic                             req_take,
  input  logic                             snp_head_valid,
  input  logic [FLIT_WIDTH-1:0]            snp_head_flit,
  output logic                             snp_take,

  // transaction table
  input  logic                             operation_valid,
  input  lookup_t                          operation,
  output logic                             operation_taken,
  output logic [TAG_WIDTH-1:0]             search_tag,
  output logic [SET_WIDTH-1:0]             search_set,
  output logic [2:0]                       search_cluster,
  input  logic                             busy,
  input  logic [3:0]                       busy_entry,
  input  logic [2:0]                       busy_way,
  input  logic                             writeback_owner,
  input  logic [WAYS-1:0]                  held_ways,
  input  logic                             free_one,
  input  logic                             free_two,
  input  logic [3:0]                       next_entry,
  output logic                             allocate,
  output logic [1:0]                       allocate_kind,
  output lookup_t                          allocate_lookup,
  output logic [2:0]                       allocate_way,
  output directory_word_t                  allocate_word,
  output logic [TAG_WIDTH-1:0]             allocate_victim_tag,
  output logic                             release_entry,
  output logic                             writeback,
  output logic                             memory_write_issued,
  output logic                             memory_write_returned,
  output logic [3:0]                       commit_entry,

  // data path
  output logic                             job_valid,
  output job_t                             job,
  input  logic                             job_accept,
  input  logic [1:0]                       job_count,
  output logic [SET_WIDTH-1:0]             pending_set,
  input  logic [WAYS-1:0]                  pending_ways,
  output logic                             context_create,
  output logic                             context_network,
  output logic                             context_drop,
  output logic [2:0]                       context_way,
  output logic [SET_WIDTH-1:0]             context_set,
  input  logic [1:0]                       context_busy,
  input  logic                             fill_blocked,

  // egress budgets of req and snp
  input  logic [3:0]                       req_budget,
  input  logic [3:0]                       snp_budget,
  output logic [2:0]                       req_reserve,
  output logic [2:0]                       snp_reserve,
  output logic [2:0]                       req_reserve_bound,
  output logic [2:0]                       snp_reserve_bound,
  output logic                             fill_bound,

  // directory sweep
  input  logic                             sweep_write,
  input  logic [SET_WIDTH-1:0]             sweep_row,

  // BIST access to the macros
  input  logic                             test_select,
  input  logic [1:0]                       tag_test_ce,
  input  logic [1:0]                       tag_test_we,
  input  logic [3:0]                       dir_test_read_enable,
  input  logic [3:0]                       dir_test_write_enable,
  input  macro_test_t                      test,
  output logic [1:0]                       tag_fail,
  output logic [1:0][31:0]                 tag_word,
  output logic [3:0]                       dir_fail,
  output logic [3:0][31:0]                 dir_word,

  // events
  output logic                             count_lookup,
  output logic                             count_read_hit,
  output logic                             count_miss,
  output logic                             count_replica_fill,
  output logic                             count_replica_hit,
  output logic                             count_retry,
  output logic                             tag_parity_error,
  output logic                             dir_parity_error
);

  logic [2:0] home_cluster;

  assign home_cluster = bank_id[6:4];

  function automatic lookup_t from_flit(logic [FLIT_WIDTH-1:0] flit, logic [1:0] source, logic [6:0] bank);
    lookup_t result;
    logic [ADDR_WIDTH-1:0] address;
    address = flit[BODY_ADDR_LSB +: ADDR_WIDTH];
    result = '0;
    result.source = source;
    result.opcode = flit[BODY_WIDTH + HDR_OPCODE_LSB +: 6];
    result.source_node = flit[BODY_WIDTH + HDR_SRC_LSB +: 8];
    result.header_txn = flit[BODY_WIDTH + HDR_TXN_LSB +: 8];
    result.tag = address[ADDR_WIDTH-1:13];
    result.set = address[12:6];
    result.requester = flit[BODY_REQUESTER_LSB +: 8];
    result.requester_txn = flit[BODY_REQ_TXN_LSB +: 8];
    result.is_home = (home_of(address[ADDR_WIDTH-1:13]) == bank);
    return result;
  endfunction

  // P2 results that earlier stages need in the same cycle
  logic                             p2_valid_q;
  lookup_t                          p2_q;
  action_t                          p2_action_q;
  logic                             tag_write_now;
  logic                             directory_write_now;
  logic                             entry_now;
  logic                             allocating_now;
  directory_word_t [WAYS-1:0]       p2_row_next;
  logic [2:0]                       p2_owner;
  logic                             p2_owner_valid;
  logic                             p2_push;

  // ------------------------------------------------------------------
  // P0: arbitration and macro reads

  lookup_t    req_lookup;
  lookup_t    snp_lookup;
  logic       replay_valid_q;
  lookup_t    replay_q;
  logic       prefer_snp_q;
  logic       p1_valid_q;
  lookup_t    p1_q;
  logic       p1_push;
  logic       room;
  logic       replay_go;
  logic       table_go;
  logic       req_ready;
  logic       snp_ready;
  logic       req_go;
  logic       snp_go;
  logic       issue;
  lookup_t    issued;
  logic       issued_tags;
  logic       issued_directory;

  assign req_lookup = from_flit(req_head_flit, SOURCE_REQ, bank_id);
  assign snp_lookup = from_flit(snp_head_flit, SOURCE_SNP, bank_id);

  // a tag write owns its macro for the cycle
  function automatic logic tag_blocked(lookup_t candidate, logic write_now, logic write_macro);
    return write_now && (candidate.source != SOURCE_TABLE) && (candidate.set[6] == write_macro);
  endfunction

  // Lookups that would find the job queue full at P2 wait here. A replay is not held, and if
  // the queue is still full when it reaches P2 it goes round again.
  assign p1_push = p1_valid_q && !((p1_q.source == SOURCE_SNP) && (p1_q.opcode == OP_REP_FILL));
  assign room = ({1'b0, job_count} + {2'b0, p1_push} + {2'b0, p2_push}) <= 3'(JOB_DEPTH);

  assign replay_go = replay_valid_q && !tag_blocked(replay_q, tag_write_now, p2_q.set[6]);
  assign table_go = !replay_go && operation_valid && room;
  assign req_ready = req_head_valid && (req_head_flit[BODY_WIDTH + HDR_SEQ_LSB +: 2] == SEQ_HEAD) && room && !tag_blocked(req_lookup, tag_write_now, p2_q.set[6]);
  assign snp_ready = snp_head_valid && (snp_head_flit[BODY_WIDTH + HDR_SEQ_LSB +: 2] == SEQ_HEAD) && (room || (snp_lookup.opcode == OP_REP_FILL)) && !tag_blocked(snp_lookup, tag_write_now, p2_q.set[6]);
  assign req_go = !replay_go && !table_go && req_ready && (!snp_ready || !prefer_snp_q);
  assign snp_go = !replay_go && !table_go && snp_ready && (!req_ready || prefer_snp_q);
  assign issue = replay_go || table_go || req_go || snp_go;

  always_comb begin
    if (replay_go) begin
      issued = replay_q;
    end else if (table_go) begin
      issued = operation;
    end else if (req_go) begin
      issued = req_lookup;
    end else begin
      issued = snp_lookup;
    end
  end

  assign issued_tags = (issued.source != SOURCE_TABLE);
  assign issued_directory = (issued.source != SOURCE_TABLE) || issued.final_step;
  assign operation_taken = table_go;
  assign req_take = req_go;
  assign snp_take = snp_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_snp_q <= 1'b0;
    end else if (req_go) begin
      prefer_snp_q <= 1'b1;
    end else if (snp_go) begin
      prefer_snp_q <= 1'b0;
    end
  end

  // tag macros, read from P0 and written from P2
  logic [1:0][255:0] tag_read_data;
  logic [255:0]      tag_write_row;
  logic [1:0]        tag_read;
  logic [1:0]        tag_write;
  logic [1:0][5:0]   tag_address;

  assign tag_read[0] = issue && issued_tags && !issued.set[6];
  assign tag_read[1] = issue && issued_tags && issued.set[6];
  assign tag_write[0] = tag_write_now && !p2_q.set[6];
  assign tag_write[1] = tag_write_now && p2_q.set[6];
  assign tag_address[0] = tag_write[0] ? p2_q.set[5:0] : issued.set[5:0];
  assign tag_address[1] = tag_write[1] ? p2_q.set[5:0] : issued.set[5:0];

  komarom_tag_ram u_tag0 (
    .clk         (clk),
    .ce          (tag_read[0] || tag_write[0]),
    .we          (tag_write[0]),
    .addr        (tag_address[0]),
    .wdata       (tag_write_row),
    .rdata       (tag_read_data[0]),
    .test_select (test_select),
    .test_ce     (tag_test_ce[0]),
    .test_we     (tag_test_we[0]),
    .test        (test),
    .test_fail   (tag_fail[0]),
    .test_word   (tag_word[0])
  );

  komarom_tag_ram u_tag1 (
    .clk         (clk),
    .ce          (tag_read[1] || tag_write[1]),
    .we          (tag_write[1]),
    .addr        (tag_address[1]),
    .wdata       (tag_write_row),
    .rdata       (tag_read_data[1]),
    .test_select (test_select),
    .test_ce     (tag_test_ce[1]),
    .test_we     (tag_test_we[1]),
    .test        (test),
    .test_fail   (tag_fail[1]),
    .test_word   (tag_word[1])
  );

  // directory files, read from P0 and written from P2 or by the sweep
  logic [3:0][63:0]           directory_read_data;
  directory_word_t [WAYS-1:0] directory_write_row;
  directory_word_t [WAYS-1:0] sweep_word;
  logic                       directory_write_enable;
  logic                       directory_read;
  logic [SET_WIDTH-1:0]       directory_write_address;

  // every way invalid, LRU rank equal to the way number
  for (genvar way = 0; way < WAYS; way++) begin : g_sweep
    assign sweep_word[way] = {^3'(way), 3'(way), 28'b0};
  end

  assign directory_read = issue && issued_directory;
  assign directory_write_enable = directory_write_now || sweep_write;
  assign directory_write_address = sweep_write ? sweep_row : p2_q.set;
  assign directory_write_row = sweep_write ? sweep_word : p2_row_next;

  komarom_dir_ram u_dir0 (
    .clk               (clk),
    .read_enable       (directory_read),
    .read_addr         (issued.set),
    .read_data         (directory_read_data[0]),
    .write_enable      (directory_write_enable),
    .write_addr        (directory_write_address),
    .write_data        ({directory_write_row[1], directory_write_row[0]}),
    .write_mask        ({64{1'b1}}),
    .test_select       (test_select),
    .test_read_enable  (dir_test_read_enable[0]),
    .test_write_enable (dir_test_write_enable[0]),
    .test              (test),
    .test_fail         (dir_fail[0]),
    .test_word         (dir_word[0])
  );

  komarom_dir_ram u_dir1 (
    .clk               (clk),
    .read_enable       (directory_read),
    .read_addr         (issued.set),
    .read_data         (directory_read_data[1]),
    .write_enable      (directory_write_enable),
    .write_addr        (directory_write_address),
    .write_data        ({directory_write_row[3], directory_write_row[2]}),
    .write_mask        ({64{1'b1}}),
    .test_select       (test_select),
    .test_read_enable  (dir_test_read_enable[1]),
    .test_write_enable (dir_test_write_enable[1]),
    .test              (test),
    .test_fail         (dir_fail[1]),
    .test_word         (dir_word[1])
  );

  komarom_dir_ram u_dir2 (
    .clk               (clk),
    .read_enable       (directory_read),
    .read_addr         (issued.set),
    .read_data         (directory_read_data[2]),
    .write_enable      (directory_write_enable),
    .write_addr        (directory_write_address),
    .write_data        ({directory_write_row[5], directory_write_row[4]}),
    .write_mask        ({64{1'b1}}),
    .test_select       (test_select),
    .test_read_enable  (dir_test_read_enable[2]),
    .test_write_enable (dir_test_write_enable[2]),
    .test              (test),
    .test_fail         (dir_fail[2]),
    .test_word         (dir_word[2])
  );

  komarom_dir_ram u_dir3 (
    .clk               (clk),
    .read_enable       (directory_read),
    .read_addr         (issued.set),
    .read_data         (directory_read_data[3]),
    .write_enable      (directory_write_enable),
    .write_addr        (directory_write_address),
    .write_data        ({directory_write_row[7], directory_write_row[6]}),
    .write_mask        ({64{1'b1}}),
    .test_select       (test_select),
    .test_read_enable  (dir_test_read_enable[3]),
    .test_write_enable (dir_test_write_enable[3]),
    .test              (test),
    .test_fail         (dir_fail[3]),
    .test_word         (dir_word[3])
  );

  // P1 registers; the set compares tell P1 whether P2 or the cycle after it wrote its row
  logic p1_tags_q;
  logic p1_directory_q;
  logic p1_same_p2_q;
  logic p1_same_p3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= issue;
    end
  end

  // Stage registers load every cycle; their valid bits say whether they hold a lookup.
  always_ff @(posedge clk) begin
    p1_q <= issued;
    p1_tags_q <= issued_tags;
    p1_directory_q <= issued_directory;
    p1_same_p2_q <= p1_valid_q && (issued.set == p1_q.set);
    p1_same_p3_q <= p2_valid_q && (issued.set == p2_q.set);
  end

  // ------------------------------------------------------------------
  // P1: tag compare, forwarded directory row, table search, decision

  logic                       p3_valid_q;
  directory_word_t [WAYS-1:0] p3_row_q;
  directory_word_t [WAYS-1:0] macro_row;
  directory_word_t [WAYS-1:0] p1_row;
  logic [255:0]               p1_tag_row;
  logic                       forward_p2;
  logic                       forward_p3;

  // file m holds way 2m in bits 31:0 and way 2m+1 in bits 63:32
  assign macro_row = directory_read_data;

  // A register-file read and write of one row in one cycle return the old row, so the
  // write of the cycle before is forwarded as well as the one of this cycle.
  assign forward_p2 = p1_same_p2_q && directory_write_now;
  assign forward_p3 = p1_same_p3_q && p3_valid_q;
  assign p1_row = forward_p2 ? p2_row_next : (forward_p3 ? p3_row_q : macro_row);
  assign p1_tag_row = tag_read_data[p1_q.set[6]];

  logic [2:0]      cluster;
  logic [WAYS-1:0] way_invalid;
  logic [WAYS-1:0] way_replica;
  logic [WAYS-1:0] hit_vector;
  logic [WAYS-1:0] tag_parity_bad;
  logic [WAYS-1:0] directory_parity_bad;
  logic [WAYS-1:0][2:0] way_rank;
  logic            hit;
  logic [2:0]      hit_way;
  directory_word_t hit_word;
  logic [7:0]      hit_sharers;
  logic            home_shared;
  logic            home_owned;
  logic            replica_hit;
  logic            cluster_sharer;
  logic            cluster_owner;

  assign cluster = p1_q.requester[5:3];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      directory_word_t item;
      item = p1_row[way];
      way_invalid[way] = (item.state == ST_INVALID);
      way_replica[way] = (item.state == ST_REPLICA);
      way_rank[way] = item.lru;
      hit_vector[way] = (p1_tag_row[32 * way +: TAG_WIDTH] == p1_q.tag) && !way_invalid[way];
      tag_parity_bad[way] = !way_invalid[way] && (^p1_tag_row[32 * way +: 32]);
      directory_parity_bad[way] = ^macro_row[way];
    end
  end

  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_vector[way]) begin
        hit_way = 3'(way);
      end
    end
  end

  assign hit = |hit_vector;
  assign hit_word = p1_row[hit_way];
  assign home_shared = hit && ((hit_word.state == ST_SHARED) || (hit_word.state == ST_SHARED_DIRTY));
  assign home_owned = hit && ((hit_word.state == ST_OWNED) || (hit_word.state == ST_OWNED_DIRTY));
  assign replica_hit = hit && (hit_word.state == ST_REPLICA);
  assign hit_sharers = hit_word.sharers;
  assign cluster_sharer = hit_sharers[cluster];
  assign cluster_owner = home_owned && cluster_sharer;

  // reuse count of the reader on a read hit, raised and saturating at 3, for the fill decision in P2
  logic [15:0] hit_reuse;
  logic [1:0]  hit_count;
  logic [1:0]  hit_count_raised;

  assign hit_reuse = hit_word.reuse;
  assign hit_count = hit_reuse[2 * cluster +: 2];
  assign hit_count_raised = (hit_count == 2'd3) ? 2'd3 : hit_count + 2'd1;

  // table search, including the entry that P2 creates in this cycle
  logic            p2_line_busy;
  logic            line_busy;
  logic [3:0]      line_entry;
  logic [2:0]      line_way;
  logic            owner_accepts;
  logic            entry_available;
  logic [WAYS-1:0] held;

  assign search_tag = p1_q.tag;
  assign search_set = p1_q.set;
  assign search_cluster = cluster;
  assign pending_set = p1_q.set;

  assign p2_line_busy = p1_same_p2_q && entry_now && (p2_q.tag == p1_q.tag);
  assign line_busy = busy || p2_line_busy;
  assign line_entry = p2_line_busy ? next_entry : busy_entry;
  assign line_way = p2_line_busy ? p2_action_q.way : busy_way;
  assign owner_accepts = p2_line_busy ? (p2_owner_valid && (p2_owner == cluster)) : writeback_owner;
  assign entry_available = allocating_now ? free_two : free_one;

  always_comb begin
    held = held_ways | pending_ways;
    if (p1_same_p2_q && entry_now) begin
      held[p2_action_q.way] = 1'b1;
    end
  end

  // victims
  logic       home_victim_found;
  logic [2:0] home_victim_way;
  logic       fill_way_found;
  logic [2:0] fill_way;

  komarom_victim_select u_home_victim (
    .free      (way_invalid & ~held),
    .candidate (~held),
    .rank      (way_rank),
    .found     (home_victim_found),
    .way       (home_victim_way)
  );

  // the decision
  action_t action;

  always_comb begin
    action = '0;
    action.word_operation = WORD_KEEP;
    action.way = hit_way;
    action.entry = line_entry;
    if (p1_q.source == SOURCE_TABLE) begin
      action.way = p1_q.way;
      action.entry = p1_q.entry;
      if (p1_q.final_step) begin
        action.directory_write = 1'b1;
        action.entry_free = 1'b1;
        case (p1_q.entry_kind)
          ENTRY_SHARE: begin
            action.word_operation = WORD_FINAL_SHARE;
            action.reply = REPLY_DATA_S;
          end
          ENTRY_WRITE: begin
            action.word_operation = WORD_FINAL_WRITE;
            action.reply = p1_q.grant ? REPLY_GRANT : REPLY_DATA_X;
          end
          default: begin
            if (p1_q.opcode == OP_GETS) begin
              action.word_operation = WORD_FINAL_FILL_SHARE;
              action.reply = REPLY_DATA_S;
            end else begin
              action.word_operation = WORD_FINAL_FILL_OWN;
              action.reply = REPLY_DATA_X;
            end
          end
        endcase
      end else begin
        action.memory_write = 1'b1;
      end
    end else if (p1_q.source == SOURCE_REQ) begin
      case (p1_q.opcode)
        OP_GETS, OP_GETX, OP_UPGR: begin
          if (!p1_q.is_home) begin
            if ((p1_q.opcode == OP_GETS) && replica_hit) begin
              action.directory_write = 1'b1;
              action.lru_touch = 1'b1;
              action.reply = REPLY_DATA_S;
              action.count_replica_hit = 1'b1;
            end else begin
              action.reply = REPLY_FORWARD;
            end
          end else if (line_busy) begin
            action.reply = REPLY_RETRY;
          end else if ((p1_q.opcode == OP_GETS) && home_shared) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_READ_SHARE;
            action.lru_touch = 1'b1;
            action.reply = REPLY_DATA_S;
            action.count_read_hit = 1'b1;
          end else if ((p1_q.opcode == OP_GETS) && home_owned) begin
            if (entry_available) begin
              action.entry_allocate = 1'b1;
              action.entry_kind = ENTRY_SHARE;
            end else begin
              action.reply = REPLY_RETRY;
            end
          end else if ((home_shared || home_owned) && (hit_word.sharers == '0) && !hit_word.replica) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_OWN;
            action.lru_touch = 1'b1;
            action.reply = REPLY_DATA_X;
          end else if (home_shared || home_owned) begin
            if (entry_available) begin
              action.entry_allocate = 1'b1;
              action.entry_kind = ENTRY_WRITE;
            end else begin
              action.reply = REPLY_RETRY;
            end
          end else if (entry_available && home_victim_found) begin
            action.way = home_victim_way;
            action.tag_write = 1'b1;
            action.directory_write = 1'b1;
            action.word_operation = WORD_INVALID;
            action.lru_touch = 1'b1;
            action.entry_allocate = 1'b1;
            action.entry_kind = ENTRY_MISS;
            action.count_miss = 1'b1;
          end else begin
            action.reply = REPLY_RETRY;
          end
        end
        OP_PUTX: begin
          action.reply = REPLY_PUT_ACK;
          action.context_create = 1'b1;
          if (line_busy) begin
            action.way = line_way;
            action.entry_writeback = owner_accepts;
            action.context_drop = !owner_accepts;
          end else if (cluster_owner) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_PUTX;
          end else begin
            action.context_drop = 1'b1;
          end
        end
        OP_PUTS: begin
          action.reply = REPLY_PUT_ACK;
          if (!line_busy && cluster_owner) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_PUTS_OWNER;
          end else if (!line_busy && home_shared && cluster_sharer && !hit_word.replica) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_PUTS_SHARER;
          end
        end
        default: begin
        end
      endcase
    end else begin
      case (p1_q.opcode)
        OP_REP_FILL: begin
          action.context_create = 1'b1;
          if (replica_hit) begin
            action.directory_write = 1'b1;
            action.lru_touch = 1'b1;
          end else if (fill_way_found) begin
            action.way = fill_way;
            action.tag_write = 1'b1;
            action.directory_write = 1'b1;
            action.word_operation = WORD_REPLICA;
            action.lru_touch = 1'b1;
          end else begin
            action.context_drop = 1'b1;
          end
        end
        OP_REP_INV: begin
          action.reply = REPLY_REP_ACK;
          if (replica_hit) begin
            action.directory_write = 1'b1;
            action.word_operation = WORD_INVALID;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // P2 registers
  logic                       p2_stale_q;
  directory_word_t [WAYS-1:0] p2_row_q;
  logic [255:0]               p2_tag_row_q;
  logic [1:0]                 p2_hit_count_raised_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    p2_q <= p1_q;
    p2_action_q <= action;
    p2_stale_q <= p1_tags_q && p1_same_p2_q && tag_write_now;
    p2_row_q <= p1_row;
    p2_tag_row_q <= p1_tag_row;
    p2_hit_count_raised_q <= hit_count_raised;
  end

  // parity checks, reported a cycle later
  logic tag_parity_error_q;
  logic dir_parity_error_q;

  // A lookup that read its tag row while P2 rewrites that row is replayed, and its forwarded
  // directory can mark a way valid whose tag it read before the write, so it checks no tag parity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_parity_error_q <= 1'b0;
      dir_parity_error_q <= 1'b0;
    end else begin
      tag_parity_error_q <= p1_valid_q && p1_tags_q && !(p1_same_p2_q && tag_write_now) && (|tag_parity_bad);
      dir_parity_error_q <= p1_valid_q && p1_directory_q && !forward_p2 && !forward_p3 && (|directory_parity_bad);
    end
  end

  assign tag_parity_error = tag_parity_error_q;
  assign dir_parity_error = dir_parity_error_q;

  // ------------------------------------------------------------------
  // P2: resources, commit or replay, and the writes

  logic       forward_direct;
  logic       forward_entry;
  logic [2:0] reply;
  logic       job_needed;
  logic       memory_write_waits;
  logic       replay;
  logic       commit;
  logic       snp_room;
  logic       fill;
  logic       fill_wanted;
  logic [2:0] p2_cluster;

  assign p2_cluster = p2_q.requester[5:3];
  assign p2_push = p2_valid_q && ((p2_action_q.reply != REPLY_NONE) || p2_action_q.memory_write);

  // a request sent on goes out at once, else waits in the table, else is refused
  assign forward_direct = (p2_action_q.reply == REPLY_FORWARD) && (req_budget != '0);
  assign forward_entry = (p2_action_q.reply == REPLY_FORWARD) && !forward_direct && free_one;

  always_comb begin
    reply = p2_action_q.reply;
    if (p2_action_q.reply == REPLY_FORWARD) begin
      if (forward_entry) begin
        reply = REPLY_NONE;
      end else if (!forward_direct) begin
        reply = REPLY_RETRY;
      end
    end
  end

  // same as reply != REPLY_NONE, written so that the table's free flag comes in last
  assign job_needed = ((p2_action_q.reply != REPLY_NONE) && (p2_action_q.reply != REPLY_FORWARD))
                   || ((p2_action_q.reply == REPLY_FORWARD) && ((req_budget != '0) || !free_one))
                   || p2_action_q.memory_write;
  // A memory write that finds fewer than three req credits goes back to the table, which offers it
  // again once they are free. Replayed, it would take P0 every third cycle for as long as req
  // egress is held, ahead of the req and snp heads that need only rsp space.
  assign memory_write_waits = p2_action_q.memory_write && (req_budget < 4'd3);
  assign replay = !memory_write_waits
               && (p2_stale_q
                   || (job_needed && !job_accept)
                   || (p2_action_q.context_create && context_busy[p2_q.source == SOURCE_SNP]));
  assign commit = p2_valid_q && !replay && !memory_write_waits;

  assign tag_write_now = commit && p2_action_q.tag_write;
  assign directory_write_now = commit && p2_action_q.directory_write;
  assign entry_now = commit && p2_action_q.entry_allocate && (p2_action_q.entry_kind != ENTRY_MISS);
  assign allocating_now = commit && (p2_action_q.entry_allocate || forward_entry);

  // owner recorded by the entry that P2 creates, for a write-back meeting it in P1
  directory_word_t p2_word;
  logic [7:0]      p2_sharers;
  logic [2:0]      p2_lowest_sharer;

  assign p2_word = p2_row_q[p2_action_q.way];
  assign p2_sharers = p2_word.sharers;

  always_comb begin
    p2_lowest_sharer = '0;
    for (int index = 7; index >= 0; index--) begin
      if (p2_sharers[index]) begin
        p2_lowest_sharer = 3'(index);
      end
    end
  end

  assign p2_owner = p2_lowest_sharer;
  assign p2_owner_valid = (p2_action_q.entry_kind == ENTRY_SHARE) || (p2_word.state == ST_OWNED) || (p2_word.state == ST_OWNED_DIRTY);

  // reuse counts and the replica fill decision
  logic [15:0] reuse_next;
  logic        replica_next;

  assign snp_room = (snp_budget >= 4'd3) && !fill_blocked;

  komarom_replication u_replication (
    .way_invalid    (way_invalid),
    .way_replica    (way_replica),
    .way_held       (held),
    .way_rank       (way_rank),
    .fill_way_found (fill_way_found),
    .fill_way       (fill_way),
    .word_operation (p2_action_q.word_operation),
    .count_raised   (p2_hit_count_raised_q),
    .reuse          (p2_word.reuse),
    .replica        (p2_word.replica),
    .cluster        (p2_cluster),
    .home_cluster   (home_cluster),
    .threshold      (threshold),
    .snp_room       (snp_room),
    .reuse_next     (reuse_next),
    .replica_next   (replica_next),
    .fill_wanted    (fill_wanted),
    .fill           (fill)
  );

  // new word of the way
  directory_word_t word_next;
  logic [7:0]      cluster_bit;
  logic            word_dirty;

  assign cluster_bit = 8'b1 << p2_cluster;

  always_comb begin
    word_next = p2_word;
    word_next.reuse = reuse_next;
    word_next.replica = replica_next;
    word_dirty = (p2_word.state == ST_SHARED_DIRTY) || (p2_word.state == ST_OWNED_DIRTY) || p2_q.dirty_seen;
    case (p2_action_q.word_operation)
      WORD_READ_SHARE: begin
        word_next.sharers = p2_word.sharers | cluster_bit;
      end
      WORD_OWN: begin
        word_next.state = (p2_word.state == ST_SHARED_DIRTY) ? ST_OWNED_DIRTY : ST_OWNED;
        word_next.sharers = cluster_bit;
      end
      WORD_PUTX: begin
        word_next.state = ST_SHARED_DIRTY;
        word_next.sharers = '0;
      end
      WORD_PUTS_OWNER: begin
        word_next.state = (p2_word.state == ST_OWNED_DIRTY) ? ST_SHARED_DIRTY : ST_SHARED;
        word_next.sharers = '0;
      end
      WORD_PUTS_SHARER: begin
        word_next.sharers = p2_word.sharers & ~cluster_bit;
      end
      WORD_REPLICA: begin
        word_next.state = ST_REPLICA;
        word_next.sharers = '0;
      end
      WORD_INVALID: begin
        word_next.state = ST_INVALID;
        word_next.sharers = '0;
      end
      WORD_FINAL_SHARE: begin
        word_next.state = ((p2_word.state == ST_OWNED_DIRTY) || p2_q.dirty_seen) ? ST_SHARED_DIRTY : ST_SHARED;
        word_next.sharers = (p2_q.owner_leaves ? (p2_word.sharers & ~(8'b1 << p2_q.owner)) : p2_word.sharers) | cluster_bit;
      end
      WORD_FINAL_WRITE: begin
        word_next.state = word_dirty ? ST_OWNED_DIRTY : ST_OWNED;
        word_next.sharers = cluster_bit;
      end
      WORD_FINAL_FILL_SHARE: begin
        word_next.state = ST_SHARED;
        word_next.sharers = cluster_bit;
      end
      WORD_FINAL_FILL_OWN: begin
        word_next.state = ST_OWNED;
        word_next.sharers = cluster_bit;
      end
      default: begin
      end
    endcase
  end

  // new row: the way's word, LRU ranks and parity
  always_comb begin
    logic [2:0] touched_rank;
    touched_rank = p2_word.lru;
    for (int way = 0; way < WAYS; way++) begin
      directory_word_t item;
      directory_word_t old;
      old = p2_row_q[way];
      item = (p2_action_q.way == 3'(way)) ? word_next : old;
      if (p2_action_q.lru_touch) begin
        if (p2_action_q.way == 3'(way)) begin
          item.lru = '0;
        end else if (old.lru < touched_rank) begin
          item.lru = old.lru + 3'd1;
        end
      end
      p2_row_next[way] = with_parity(item);
    end
  end

  // new tag row: the victim's tag replaced, with its parity
  // The way is decoded rather than used as the base of a part-select write, because Yosys writes
  // that out as a select at a negative base, which Verilator evaluates wrongly in the netlist.
  always_comb begin
    tag_write_row = p2_tag_row_q;
    for (int way = 0; way < WAYS; way++) begin
      if (p2_action_q.way == 3'(way)) begin
        tag_write_row[32 * way +: 32] = {^p2_q.tag, p2_q.tag};
      end
    end
  end

  // the one-cycle-older write, for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= directory_write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (directory_write_now) begin
      p3_row_q <= p2_row_next;
    end
  end

  // reply or read job
  always_comb begin
    job = '0;
    job.read = (reply == REPLY_DATA_S) || (reply == REPLY_DATA_X) || p2_action_q.memory_write;
    job.way = p2_action_q.way;
    job.set = p2_q.set;
    job.line = {p2_q.tag, p2_q.set};
    job.requester = p2_q.requester;
    job.requester_txn = p2_q.requester_txn;
    job.rsp_dest = p2_q.requester;
    job.rsp_txn = p2_q.requester_txn;
    job.rsp_valid = (reply != REPLY_NONE) && (reply != REPLY_FORWARD);
    job.entry = (p2_q.source == SOURCE_TABLE) ? p2_q.entry : 4'd0;
    case (reply)
      REPLY_RETRY: begin
        job.rsp_opcode = OP_RETRY;
      end
      REPLY_PUT_ACK: begin
        job.rsp_opcode = OP_PUT_ACK;
      end
      REPLY_REP_ACK: begin
        job.rsp_opcode = OP_REP_ACK;
        job.rsp_dest = p2_q.source_node;
        job.rsp_txn = p2_q.header_txn;
      end
      REPLY_GRANT: begin
        job.rsp_opcode = OP_GRANT;
      end
      REPLY_DATA_S: begin
        job.rsp_opcode = OP_DATA_S;
      end
      REPLY_DATA_X: begin
        job.rsp_opcode = OP_DATA_X;
      end
      REPLY_FORWARD: begin
        job.req_valid = 1'b1;
        job.req_opcode = p2_q.opcode;
      end
      default: begin
      end
    endcase
    if (fill) begin
      job.snp_valid = 1'b1;
    end
    if (p2_action_q.memory_write) begin
      job.req_valid = 1'b1;
      job.req_opcode = OP_MEM_WR;
      job.requester = NODE_NONE;
      job.requester_txn = '0;
    end
  end

  assign job_valid = commit && job_needed;

  // egress space taken at P2
  assign req_reserve = !commit ? 3'd0 : (p2_action_q.memory_write ? 3'd3 : ((reply == REPLY_FORWARD) ? 3'd1 : 3'd0));
  assign snp_reserve = (commit && fill) ? 3'd3 : 3'd0;

  // The table checks its own sends against these bounds, which leave out commit and the
  // forwarding choice. That keeps P2's resource checks off the table's send path, at the cost of
  // a table send held back now and then in a cycle when P2 replays. The snp bound and the fill
  // that holds the table's snoops back (the data path's fill_pending) also leave out the snp
  // room, which comes from the data path's queue, so that the table's send decision starts from
  // registers; a snoop is then held back in the few cycles when a wanted fill finds no room.
  assign req_reserve_bound = !p2_valid_q ? 3'd0 : (p2_action_q.memory_write ? 3'd3 : ((p2_action_q.reply == REPLY_FORWARD) ? 3'd1 : 3'd0));
  assign snp_reserve_bound = (p2_valid_q && fill_wanted) ? 3'd3 : 3'd0;
  assign fill_bound = p2_valid_q && fill_wanted;

  // table
  assign allocate = allocating_now;
  assign allocate_kind = forward_entry ? ENTRY_FORWARD : p2_action_q.entry_kind;
  assign allocate_lookup = p2_q;
  assign allocate_way = p2_action_q.way;
  assign allocate_word = p2_word;
  assign allocate_victim_tag = p2_tag_row_q[32 * p2_action_q.way +: TAG_WIDTH];
  assign release_entry = commit && p2_action_q.entry_free;
  assign writeback = commit && p2_action_q.entry_writeback;
  assign memory_write_issued = commit && p2_action_q.memory_write;
  assign memory_write_returned = p2_valid_q && memory_write_waits;
  assign commit_entry = p2_action_q.entry;

  // write-data context of the message's beats
  // A lookup that opens a context never forwards or writes to memory, so its commit is written
  // without those terms, which keeps the table's free flag off the data macros' write path.
  assign context_create = p2_valid_q && p2_action_q.context_create && !p2_stale_q
                       && !((p2_action_q.reply != REPLY_NONE) && !job_accept)
                       && !context_busy[p2_q.source == SOURCE_SNP];
  assign context_network = (p2_q.source == SOURCE_SNP);
  assign context_drop = p2_action_q.context_drop;
  assign context_way = p2_action_q.way;
  assign context_set = p2_q.set;

  // replay register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else if (p2_valid_q && replay) begin
      replay_valid_q <= 1'b1;
    end else if (replay_go) begin
      replay_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q && replay) begin
      replay_q <= p2_q;
    end
  end

  // events
  logic [5:0] events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
    end else begin
      events_q[0] <= commit && (p2_q.source != SOURCE_TABLE);
      events_q[1] <= commit && p2_action_q.count_read_hit;
      events_q[2] <= commit && p2_action_q.count_miss;
      events_q[3] <= commit && fill;
      events_q[4] <= commit && p2_action_q.count_replica_hit;
      events_q[5] <= commit && (reply == REPLY_RETRY);
    end
  end

  assign count_lookup = events_q[0];
  assign count_read_hit = events_q[1];
  assign count_miss = events_q[2];
  assign count_replica_fill = events_q[3];
  assign count_replica_hit = events_q[4];
  assign count_retry = events_q[5];

endmodule
