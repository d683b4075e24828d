// Transaction table of sixteen entries
//
// An entry holds a request that cannot finish in one lookup: a request sent on to its home
// for want of req space, a read of an owned line, a write that must invalidate replicas and
// sharers, or a miss that clears its victim and reads memory. The table sends the entry's
// messages on req and snp as space allows, counts the answers from rsp by cluster, and hands
// the final directory update and reply, or a victim write-back, to the pipeline as a lookup.
// Lookups at P1 search it for busy lines and for ways that must not be chosen as victims.
module komarom_transaction_table
  import komarom_pkg::*;
  import komarom_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [6:0]                  bank_id,

  // P1 search
  input  logic [TAG_WIDTH-1:0]        search_tag,
  input  logic [SET_WIDTH-1:0]        search_set,
  input  logic [2:0]                  search_cluster,
  output logic                        busy,
  output logic [3:0]                  busy_entry,
  output logic [2:0]                  busy_way,
  output logic                        writeback_owner,
  output logic [WAYS-1:0]             held_ways,
  output logic                        free_one,
  output logic                        free_two,
  output logic [3:0]                  next_entry,

  // P2 commits
  input  logic                        allocate,
  input  logic [1:0]                  allocate_kind,
  input  lookup_t                     allocate_lookup,
  input  logic [2:0]                  allocate_way,
  input  directory_word_t             allocate_word,
  input  logic [TAG_WIDTH-1:0]        allocate_victim_tag,
  input  logic                        release_entry,
  input  logic                        writeback,
  input  logic                        memory_write_issued,
  input  logic                        memory_write_returned,
  input  logic [3:0]                  commit_entry,
  input  logic                        memory_write_sent,
  input  logic [3:0]                  memory_write_entry,

  // table lookups for P0
  output logic                        operation_valid,
  output lookup_t                     operation,
  input  logic                        operation_taken,

  // answers on rsp
  input  logic                        answer_valid,
  input  logic [FLIT_WIDTH-1:0]       answer_flit,
  input  logic [3:0]                  beat_entry,
  output logic [2:0]                  beat_way,
  output logic [SET_WIDTH-1:0]        beat_set,
  input  logic                        beat_written,
  input  logic [3:0]                  written_entry,
  input  logic                        written_half,
  input  logic                        written_snoop_data,
  input  logic [2:0]                  written_cluster,

  // messages on req and snp
  input  logic [3:0]                  req_budget,
  input  logic [3:0]                  snp_budget,
  input  logic [2:0]                  req_reserved,
  input  logic [2:0]                  snp_reserved,
  input  logic                        req_ready,
  input  logic                        snp_ready,
  input  logic                        snp_hold,
  output logic                        req_send,
  output logic [FLIT_WIDTH-1:0]       req_flit,
  output logic                        snp_send,
  output logic [FLIT_WIDTH-1:0]       snp_flit
);

  typedef struct packed {
    logic                 valid;
    logic [1:0]           kind;
    logic [5:0]           opcode;
    logic [TAG_WIDTH-1:0] tag;
    logic [SET_WIDTH-1:0] set;
    logic [2:0]           way;
    logic [7:0]           requester;
    logic [7:0]           requester_txn;
    logic [TAG_WIDTH-1:0] victim_tag;
    logic                 victim_active;
    logic                 owner_valid;
    logic [2:0]           owner;
    logic                 grant;
    logic                 dirty;
    logic [7:0]           replica_todo;
    logic [7:0]           replica_pending;
    logic [7:0]           snoop_todo;
    logic [7:0]           snoop_pending;
    logic                 writeback_announced;
    logic                 writeback_received;
    logic                 data_seen;
    logic                 memory_write_issued;
    logic                 memory_write_done;
    logic                 memory_read_sent;
    logic [1:0]           memory_beats;
    logic                 operation_busy;
  } entry_t;

  // fields that change while the entry lives; the others are written once, at allocation
  typedef struct packed {
    logic       valid;
    logic [7:0] replica_todo;
    logic [7:0] replica_pending;
    logic [7:0] snoop_todo;
    logic [7:0] snoop_pending;
    logic       writeback_announced;
    logic       writeback_received;
    logic       data_seen;
    logic       memory_write_issued;
    logic       memory_write_done;
    logic       memory_read_sent;
    logic [1:0] memory_beats;
    logic       operation_busy;
  } state_t;

  function automatic state_t state_of(entry_t item);
    state_t result;
    result.valid = item.valid;
    result.replica_todo = item.replica_todo;
    result.replica_pending = item.replica_pending;
    result.snoop_todo = item.snoop_todo;
    result.snoop_pending = item.snoop_pending;
    result.writeback_announced = item.writeback_announced;
    result.writeback_received = item.writeback_received;
    result.data_seen = item.data_seen;
    result.memory_write_issued = item.memory_write_issued;
    result.memory_write_done = item.memory_write_done;
    result.memory_read_sent = item.memory_read_sent;
    result.memory_beats = item.memory_beats;
    result.operation_busy = item.operation_busy;
    return result;
  endfunction

  function automatic entry_t with_state(entry_t item, state_t state);
    entry_t result;
    result = item;
    result.valid = state.valid;
    result.replica_todo = state.replica_todo;
    result.replica_pending = state.replica_pending;
    result.snoop_todo = state.snoop_todo;
    result.snoop_pending = state.snoop_pending;
    result.writeback_announced = state.writeback_announced;
    result.writeback_received = state.writeback_received;
    result.data_seen = state.data_seen;
    result.memory_write_issued = state.memory_write_issued;
    result.memory_write_done = state.memory_write_done;
    result.memory_read_sent = state.memory_read_sent;
    result.memory_beats = state.memory_beats;
    result.operation_busy = state.operation_busy;
    return result;
  endfunction

  entry_t [TABLE_ENTRIES-1:0] entry_q;

  logic [7:0]              node;
  logic [2:0]              home_cluster;
  logic [TABLE_ENTRIES-1:0] free;
  logic [3:0]              free_index;

  assign node = {1'b0, bank_id};
  assign home_cluster = bank_id[6:4];

  function automatic logic [2:0] lowest_cluster(logic [7:0] vector);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_entry(logic [TABLE_ENTRIES-1:0] vector);
    logic [3:0] index;
    index = '0;
    for (int bit_index = TABLE_ENTRIES - 1; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  // per-entry progress
  logic [TABLE_ENTRIES-1:0] replicas_done;
  logic [TABLE_ENTRIES-1:0] snoops_done;
  logic [TABLE_ENTRIES-1:0] cleared;
  logic [TABLE_ENTRIES-1:0] write_back_needed;
  logic [TABLE_ENTRIES-1:0] final_ready;
  logic [TABLE_ENTRIES-1:0] memory_write_ready;
  logic [TABLE_ENTRIES-1:0] memory_read_ready;
  logic [TABLE_ENTRIES-1:0] forward_ready;
  logic [TABLE_ENTRIES-1:0] snp_wanted;
  logic [TABLE_ENTRIES-1:0] operation_wanted;

  // A memory write is offered to the pipeline only with its three req credits free.
  logic memory_write_room;

  assign memory_write_room = (req_budget >= 4'd3);

  always_comb begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      entry_t item;
      logic   is_miss;
      item = entry_q[index];
      is_miss = (item.kind == ENTRY_MISS);
      free[index] = !item.valid;
      replicas_done[index] = (item.replica_todo == '0) && (item.replica_pending == '0);
      snoops_done[index] = (item.snoop_todo == '0) && (item.snoop_pending == '0);
      cleared[index] = replicas_done[index] && snoops_done[index] && (!item.writeback_announced || item.writeback_received);
      write_back_needed[index] = item.dirty || item.data_seen || item.writeback_received;
      final_ready[index] = item.valid && (is_miss ? (item.memory_beats == 2'b11) : (item.kind != ENTRY_FORWARD) && cleared[index]);
      memory_write_ready[index] = item.valid && is_miss && cleared[index] && write_back_needed[index] && !item.memory_write_issued
                               && memory_write_room;
      memory_read_ready[index] = item.valid && is_miss && cleared[index] && (!write_back_needed[index] || item.memory_write_done) && !item.memory_read_sent;
      forward_ready[index] = item.valid && (item.kind == ENTRY_FORWARD);
      snp_wanted[index] = item.valid && ((item.replica_todo != '0) || (replicas_done[index] && (item.snoop_todo != '0)));
      operation_wanted[index] = !item.operation_busy && (final_ready[index] || memory_write_ready[index]);
    end
  end

  function automatic logic two_set(logic [TABLE_ENTRIES-1:0] vector);
    logic seen;
    logic result;
    seen = 1'b0;
    result = 1'b0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      result = result || (seen && vector[index]);
      seen = seen || vector[index];
    end
    return result;
  endfunction

  assign free_index = lowest_entry(free);
  assign next_entry = free_index;

  // P1 search
  logic [TABLE_ENTRIES-1:0] line_match;
  logic [TABLE_ENTRIES-1:0] victim_match;
  logic [TABLE_ENTRIES-1:0] owner_match;

  always_comb begin
    held_ways = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      entry_t item;
      logic   same_set;
      item = entry_q[index];
      same_set = item.valid && (item.kind != ENTRY_FORWARD) && (item.set == search_set);
      line_match[index] = same_set && (item.tag == search_tag);
      // the victim stops being busy once its write-back, or for a clean victim the read of
      // the new line, has gone out on req
      victim_match[index] = same_set && item.victim_active && !item.memory_write_done && !item.memory_read_sent
                         && (item.victim_tag == search_tag);
      owner_match[index] = item.owner_valid && (item.owner == search_cluster) && ((item.kind == ENTRY_MISS) ? victim_match[index] : line_match[index]);
      if (same_set) begin
        held_ways[item.way] = 1'b1;
      end
    end
  end

  assign busy = |(line_match | victim_match);
  assign busy_entry = lowest_entry(line_match | victim_match);
  entry_t busy_item;
  entry_t beat_item;

  assign busy_item = entry_q[busy_entry];
  assign busy_way = busy_item.way;
  assign writeback_owner = |owner_match;

  // rsp beats find their way through their entry
  assign beat_item = entry_q[beat_entry];
  assign beat_way = beat_item.way;
  assign beat_set = beat_item.set;

  // answers
  logic [5:0] answer_opcode;
  logic [7:0] answer_source;
  logic [3:0] answer_entry;
  logic       answer_head;
  logic [2:0] answer_cluster;

  assign answer_opcode = answer_flit[BODY_WIDTH + HDR_OPCODE_LSB +: 6];
  assign answer_source = answer_flit[BODY_WIDTH + HDR_SRC_LSB +: 8];
  assign answer_entry = answer_flit[BODY_WIDTH + HDR_TXN_LSB +: 4];
  assign answer_head = (answer_flit[BODY_WIDTH + HDR_SEQ_LSB +: 2] == SEQ_HEAD);
  assign answer_cluster = (answer_opcode == OP_REP_ACK) ? answer_source[6:4] : answer_source[2:0];

  // One entry acts a cycle: it hands a lookup to the pipeline, or sends a message on req or on
  // snp. Those come one after another in an entry's life, and one shared read of the entry
  // costs far less than one for each.
  logic                     req_open;
  logic                     snp_open;
  logic                     operation_open;
  logic [TABLE_ENTRIES-1:0] acting;
  logic [TABLE_ENTRIES-1:0] chosen_onehot;
  logic [3:0]               chosen;
  entry_t                   chosen_item;
  logic                     operation_load;
  logic                     is_miss;
  logic                     req_is_forward;
  logic                     snp_is_replica;
  logic [2:0]               snp_cluster;
  logic [LINE_WIDTH-1:0]    snp_line;
  logic [7:0]               snp_requester;
  logic [7:0]               snp_requester_txn;
  logic [7:0]               snp_dest;
  logic [5:0]               snp_opcode;
  logic [7:0]               req_dest;
  logic [5:0]               req_opcode;
  logic [7:0]               req_txn;
  logic                     operation_valid_q;
  lookup_t                  operation_q;
  lookup_t                  operation_next;

  assign req_open = req_ready && (req_budget > {1'b0, req_reserved});
  assign snp_open = snp_ready && !snp_hold && (snp_budget > {1'b0, snp_reserved});
  assign operation_open = !operation_valid_q || operation_taken;
  assign acting = ((forward_ready | memory_read_ready) & {TABLE_ENTRIES{req_open}})
               | (snp_wanted & {TABLE_ENTRIES{snp_open}})
               | (operation_wanted & {TABLE_ENTRIES{operation_open}});
  // The lowest acting entry, as a one-hot vector that gates each entry's fields beside the entry
  // and an OR of them, and not as an index that selects among all sixteen: the index's fanout
  // across the table took twelve buffers and 340 ps on the send path (groute-09).
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      chosen_onehot[index] = acting[index] && !lower;
      lower = lower || acting[index];
    end
  end

  always_comb begin
    chosen = '0;
    chosen_item = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      chosen = chosen | ({4{chosen_onehot[index]}} & 4'(index));
      chosen_item = chosen_item | ({$bits(entry_t){chosen_onehot[index]}} & entry_q[index]);
    end
  end

  assign is_miss = (chosen_item.kind == ENTRY_MISS);

  assign operation_load = |(chosen_onehot & operation_wanted) && operation_open;
  assign req_send = |(chosen_onehot & (forward_ready | memory_read_ready)) && !operation_load && req_open;
  assign snp_send = (|acting) && !operation_load && !req_send;

  // snoops and replica invalidations
  assign snp_is_replica = (chosen_item.replica_todo != '0);
  assign snp_cluster = lowest_cluster(snp_is_replica ? chosen_item.replica_todo : chosen_item.snoop_todo);

  always_comb begin
    if (is_miss) begin
      snp_line = {chosen_item.victim_tag, chosen_item.set};
      snp_requester = NODE_NONE;
      snp_requester_txn = '0;
    end else begin
      snp_line = {chosen_item.tag, chosen_item.set};
      snp_requester = chosen_item.requester;
      snp_requester_txn = chosen_item.requester_txn;
    end
    if (snp_is_replica) begin
      snp_dest = {1'b0, snp_cluster, bank_id[3:0]};
      snp_opcode = OP_REP_INV;
    end else begin
      snp_dest = NODE_AGENT_BASE + {5'b0, snp_cluster};
      snp_opcode = (chosen_item.kind == ENTRY_SHARE) ? OP_SNP_SHR : OP_SNP_INV;
    end
  end

  assign snp_flit = {make_header(snp_dest, node, snp_opcode, {4'b0, chosen}, SEQ_HEAD), make_head_body(snp_line, snp_requester, snp_requester_txn)};

  // requests sent on, and memory reads
  assign req_is_forward = (chosen_item.kind == ENTRY_FORWARD);

  always_comb begin
    if (req_is_forward) begin
      req_dest = {1'b0, home_of(chosen_item.tag)};
      req_opcode = chosen_item.opcode;
      req_txn = chosen_item.requester_txn;
    end else begin
      req_dest = NODE_MEMORY_BASE + {5'b0, bank_id[2:0]};
      req_opcode = OP_MEM_RD;
      req_txn = {4'b0, chosen};
    end
  end

  assign req_flit = {make_header(req_dest, node, req_opcode, req_txn, SEQ_HEAD), make_head_body({chosen_item.tag, chosen_item.set}, chosen_item.requester, chosen_item.requester_txn)};

  // lookups handed to the pipeline
  always_comb begin
    operation_next = '0;
    operation_next.source = SOURCE_TABLE;
    operation_next.opcode = chosen_item.opcode;
    operation_next.final_step = |(chosen_onehot & final_ready);
    operation_next.tag = |(chosen_onehot & final_ready) ? chosen_item.tag : chosen_item.victim_tag;
    operation_next.set = chosen_item.set;
    operation_next.requester = chosen_item.requester;
    operation_next.requester_txn = chosen_item.requester_txn;
    operation_next.is_home = 1'b1;
    operation_next.entry = chosen;
    operation_next.entry_kind = chosen_item.kind;
    operation_next.way = chosen_item.way;
    operation_next.grant = chosen_item.grant;
    operation_next.dirty_seen = chosen_item.data_seen || chosen_item.writeback_received;
    operation_next.owner_leaves = chosen_item.writeback_announced;
    operation_next.owner = chosen_item.owner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid_q <= 1'b0;
    end else if (operation_load) begin
      operation_valid_q <= 1'b1;
    end else if (operation_taken) begin
      operation_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_load) begin
      operation_q <= operation_next;
    end
  end

  assign operation_valid = operation_valid_q;

  // The constant fields skip the register, which has no reset: synthesis ties them off, and the
  // rtl check would find no flop for them.
  always_comb begin
    operation = operation_q;
    operation.source = SOURCE_TABLE;
    operation.is_home = 1'b1;
  end

  // entry updates
  entry_t allocated;
  logic   allocate_home_victim;
  logic   allocate_owned;
  logic   allocate_dirty;
  logic [7:0] allocate_replicas;
  logic [7:0] allocate_sharers;
  logic [2:0] allocate_cluster;

  assign allocate_sharers = allocate_word.sharers;
  assign allocate_cluster = allocate_lookup.requester[5:3];

  always_comb begin
    allocate_home_victim = (allocate_word.state >= ST_SHARED);
    allocate_owned = (allocate_word.state == ST_OWNED) || (allocate_word.state == ST_OWNED_DIRTY);
    allocate_dirty = (allocate_word.state == ST_SHARED_DIRTY) || (allocate_word.state == ST_OWNED_DIRTY);
    allocate_replicas = allocate_word.replica ? (allocate_word.sharers & ~(8'b1 << home_cluster)) : 8'b0;
    allocated = '0;
    allocated.valid = 1'b1;
    allocated.kind = allocate_kind;
    allocated.opcode = allocate_lookup.opcode;
    allocated.tag = allocate_lookup.tag;
    allocated.set = allocate_lookup.set;
    allocated.way = allocate_way;
    allocated.requester = allocate_lookup.requester;
    allocated.requester_txn = allocate_lookup.requester_txn;
    allocated.victim_tag = allocate_victim_tag;
    allocated.owner = lowest_cluster(allocate_word.sharers);
    case (allocate_kind)
      ENTRY_SHARE: begin
        allocated.owner_valid = 1'b1;
        allocated.snoop_todo = allocate_word.sharers;
        allocated.snoop_pending = allocate_word.sharers;
      end
      ENTRY_WRITE: begin
        allocated.owner_valid = allocate_owned;
        allocated.grant = (allocate_lookup.opcode == OP_UPGR) && allocate_sharers[allocate_cluster];
        allocated.replica_todo = allocate_replicas;
        allocated.replica_pending = allocate_replicas;
        allocated.snoop_todo = allocate_word.sharers;
        allocated.snoop_pending = allocate_word.sharers;
      end
      ENTRY_MISS: begin
        allocated.victim_active = allocate_home_victim;
        allocated.owner_valid = allocate_home_victim && allocate_owned;
        allocated.dirty = allocate_home_victim && allocate_dirty;
        if (allocate_home_victim) begin
          allocated.replica_todo = allocate_replicas;
          allocated.replica_pending = allocate_replicas;
          allocated.snoop_todo = allocate_word.sharers;
          allocated.snoop_pending = allocate_word.sharers;
        end
      end
      default: begin
      end
    endcase
  end

  state_t [TABLE_ENTRIES-1:0] state_next;
  state_t [TABLE_ENTRIES-1:0] state_q;

  always_comb begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      entry_t     item;
      logic [7:0] replica_todo;
      logic [7:0] snoop_todo;
      logic [7:0] replica_pending;
      logic [7:0] snoop_pending;
      logic [1:0] memory_beats;
      item = entry_q[index];
      replica_todo = item.replica_todo;
      snoop_todo = item.snoop_todo;
      replica_pending = item.replica_pending;
      snoop_pending = item.snoop_pending;
      memory_beats = item.memory_beats;

      // messages sent
      if (snp_send && chosen_onehot[index]) begin
        if (snp_is_replica) begin
          replica_todo[snp_cluster] = 1'b0;
        end else begin
          snoop_todo[snp_cluster] = 1'b0;
        end
      end
      if (req_send && chosen_onehot[index]) begin
        if (req_is_forward) begin
          item.valid = 1'b0;
        end else begin
          item.memory_read_sent = 1'b1;
        end
      end

      // answers
      if (answer_valid && answer_head && (answer_entry == 4'(index))) begin
        case (answer_opcode)
          OP_REP_ACK: begin
            replica_pending[answer_cluster] = 1'b0;
          end
          OP_SNP_ACK: begin
            snoop_pending[answer_cluster] = 1'b0;
          end
          OP_SNP_ACK_WB: begin
            snoop_pending[answer_cluster] = 1'b0;
            item.writeback_announced = 1'b1;
          end
          default: begin
          end
        endcase
      end
      if (beat_written && (written_entry == 4'(index))) begin
        if (written_snoop_data) begin
          item.data_seen = 1'b1;
          if (written_half) begin
            snoop_pending[written_cluster] = 1'b0;
          end
        end else begin
          memory_beats[written_half] = 1'b1;
        end
      end
      item.replica_todo = replica_todo;
      item.snoop_todo = snoop_todo;
      item.replica_pending = replica_pending;
      item.snoop_pending = snoop_pending;
      item.memory_beats = memory_beats;

      // pipeline
      if (operation_load && chosen_onehot[index]) begin
        item.operation_busy = 1'b1;
      end
      if (writeback && (commit_entry == 4'(index))) begin
        item.writeback_received = 1'b1;
      end
      if (memory_write_issued && (commit_entry == 4'(index))) begin
        item.memory_write_issued = 1'b1;
        item.operation_busy = 1'b0;
      end
      if (memory_write_returned && (commit_entry == 4'(index))) begin
        item.operation_busy = 1'b0;
      end
      // the memory read follows the write-back's head out on req
      if (memory_write_sent && (memory_write_entry == 4'(index))) begin
        item.memory_write_done = 1'b1;
      end
      if (release_entry && (commit_entry == 4'(index))) begin
        item.valid = 1'b0;
        item.operation_busy = 1'b0;
      end
      if (allocate && (free_index == 4'(index))) begin
        item = allocated;
      end
      if (!rst_n) begin
        item.valid = 1'b0;
      end
      state_next[index] = state_of(item);
    end
  end

  always_ff @(posedge clk) begin
    state_q <= state_next;
  end

  // Registered free flags
  // P2 decides its commit from free_one and free_two, so both come from flops. The next value is
  // worked out from the free vector for each outcome of this cycle's allocation and release, and
  // those late signals and the forward send on req only choose among the results at the end. The
  // choice is an AND-OR on a decoded outcome because Yosys's opt_share turns a multiplexer of four
  // OR trees into one tree behind a multiplexer of the vectors.
  logic [3:0] one_after;
  logic [3:0] two_after;
  logic       forward_freed;
  logic [3:0] forward_added;
  logic [3:0] forward_new;
  logic [3:0] outcome;
  logic       free_one_q;
  logic       free_two_q;

  assign forward_freed = req_send && req_is_forward;
  assign outcome = {allocate && release_entry, allocate && !release_entry, !allocate && release_entry, !allocate && !release_entry};

  // The entry sent on is valid, so never in the free vector. It stays taken only when this
  // allocation lands on it, which needs a full table (free_index is then 0).
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [TABLE_ENTRIES-1:0] free_after;
      free_after = free;
      if (index[0]) begin
        free_after[commit_entry] = 1'b1;
      end
      if (index[1]) begin
        free_after[free_index] = 1'b0;
      end
      one_after[index] = |free_after;
      two_after[index] = two_set(free_after);
      forward_added[index] = forward_freed && !(index[1] && (chosen == free_index));
      forward_new[index] = forward_added[index] && !(index[0] && (chosen == commit_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_one_q <= 1'b1;
      free_two_q <= 1'b1;
    end else begin
      free_one_q <= |(outcome & (one_after | forward_added));
      free_two_q <= |(outcome & (two_after | (forward_new & one_after)));
    end
  end

  assign free_one = free_one_q;
  assign free_two = free_two_q;

  // flags against the free vector, from the first reset on: before it, a bench that starts from
  // random register values has no invariant to check (reset_seen has no load in the netlist)
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) {free_one_q, free_two_q} == {|free, two_set(free)})
    else $error("free flags %b %b for free vector %h", free_one_q, free_two_q, free);

  // the fixed fields of each entry load only when it is allocated
  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_entry
    logic   load;
    logic   entry_clk;
    entry_t fixed_q;

    assign load = allocate && (free_index == 4'(index));

    komarom_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fixed_q <= allocated;
    end

    assign entry_q[index] = with_state(fixed_q, state_q[index]);
  end

endmodule
