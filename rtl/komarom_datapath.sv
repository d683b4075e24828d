// Data path: the eight data ways, beat writes from ingress, and the read engine
//
// Beats wait in a one-beat staging register per network until their way and row are known,
// from the write context that P2 opened for a req or snp head or from the table entry of a rsp
// beat. Jobs from P2 (a line read for one or more networks, or one reply flit) start in order,
// at P2 itself when nothing waits, and put their flits into egress at fixed offsets from the
// start. Writes and reads of one line keep the order in which P2 committed them.
module komarom_datapath
  import komarom_pkg::*;
  import komarom_core_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [6:0]                  bank_id,

  // ingress heads, indexed req, rsp, snp
  input  logic [2:0]                  head_valid,
  input  logic [2:0][FLIT_WIDTH-1:0]  head_flit,
  output logic [2:0]                  beat_take,

  // rsp beats and their table entries
  output logic [3:0]                  beat_entry,
  input  logic [2:0]                  beat_way,
  input  logic [SET_WIDTH-1:0]        beat_set,
  output logic                        beat_written,
  output logic [3:0]                  written_entry,
  output logic                        written_half,
  output logic                        written_snoop_data,
  output logic [2:0]                  written_cluster,

  // write contexts opened by P2
  input  logic                        context_create,
  input  logic                        context_network,
  input  logic                        context_drop,
  input  logic [2:0]                  context_way,
  input  logic [SET_WIDTH-1:0]        context_set,
  output logic [1:0]                  context_busy,

  // jobs from P2
  input  logic                        job_valid,
  input  job_t                        job,
  output logic                        job_accept,
  output logic [1:0]                  job_count,
  input  logic [SET_WIDTH-1:0]        pending_set,
  output logic [WAYS-1:0]             pending_ways,

  // egress, indexed req, rsp, snp
  output logic [2:0]                  primary_valid,
  output logic [2:0]                  primary_beat,
  output logic [2:0][FLIT_WIDTH-1:0]  primary_flit,
  input  logic [3:0]                  rsp_budget,
  output logic [2:0]                  rsp_reserve,
  output logic                        memory_write_sent,
  output logic [3:0]                  memory_write_entry,
  input  logic                        fill_bound,
  output logic                        fill_pending,
  output logic                        fill_blocked,

  // BIST access to the macros
  input  logic                        test_select,
  input  logic [7:0]                  data_test_ce,
  input  logic [7:0]                  data_test_we,
  input  macro_test_t                 test,
  output logic [7:0]                  data_fail,
  output logic [7:0][31:0]            data_word
);

  localparam int REQ = 0;
  localparam int RSP = 1;
  localparam int SNP = 2;

  logic [7:0] node;

  assign node = {1'b0, bank_id};

  // ------------------------------------------------------------------
  // write contexts of req and snp

  logic [1:0]                      context_valid_q;
  logic [1:0]                      context_drop_q;
  logic [1:0][2:0]                 context_way_q;
  logic [1:0][SET_WIDTH-1:0]       context_set_q;
  logic [1:0]                      context_opening;
  logic [1:0]                      context_closing;
  logic [1:0]                      target_known;
  logic [1:0]                      target_drop;
  logic [1:0][2:0]                 target_way;
  logic [1:0][SET_WIDTH-1:0]       target_set;

  // A beat taken before P2 has decided on its head uses P2's decision in the same cycle.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      context_opening[index] = context_create && (context_network == 1'(index));
      target_known[index] = context_valid_q[index] || context_opening[index];
      target_drop[index] = context_valid_q[index] ? context_drop_q[index] : context_drop;
      target_way[index] = context_valid_q[index] ? context_way_q[index] : context_way;
      target_set[index] = context_valid_q[index] ? context_set_q[index] : context_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid_q <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (context_closing[index]) begin
          context_valid_q[index] <= 1'b0;
        end else if (context_opening[index]) begin
          context_valid_q[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (context_opening[index]) begin
        context_drop_q[index] <= context_drop;
        context_way_q[index] <= context_way;
        context_set_q[index] <= context_set;
      end
    end
  end

  assign context_busy = context_valid_q;

  // ------------------------------------------------------------------
  // job queue and engine stages

  logic [JOB_DEPTH-1:0]            queue_valid_q;
  job_t [JOB_DEPTH-1:0]            queue_q;
  logic [JOB_DEPTH-1:0][1:0]       queue_wait_q;
  logic                            e1_valid_q;
  logic                            e2_valid_q;
  logic                            e3_valid_q;
  job_t                            e1_q;
  job_t                            e2_q;
  job_t                            e3_q;
  logic [2:0][1:0]                 booked_q;

  // staging registers, indexed req, rsp, snp
  logic [2:0]                      stage_valid_q;
  logic [2:0]                      stage_half_q;
  logic [2:0][255:0]               stage_data_q;
  logic [3:0]                      stage_entry_q;
  logic                            stage_snoop_data_q;
  logic [2:0]                      stage_cluster_q;
  logic [2:0]                      stage_way_q;
  logic [SET_WIDTH-1:0]            stage_set_q;

  // writes of req and snp beats wait for reads of the line queued before their context
  logic [1:0]                      read_ahead;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      read_ahead[index] = 1'b0;
      for (int slot = 0; slot < JOB_DEPTH; slot++) begin
        job_t       item;
        logic [1:0] waits;
        item = queue_q[slot];
        waits = queue_wait_q[slot];
        if (queue_valid_q[slot] && item.read && !waits[index]
            && (item.way == target_way[index]) && (item.set == target_set[index])) begin
          read_ahead[index] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // staging writes into the ways

  logic [2:0]                      write_ready;
  logic [2:0]                      discard;
  logic [2:0][2:0]                 write_way;
  logic [2:0][7:0]                 write_row;
  logic [2:0]                      write_grant;
  logic [2:0]                      leaving;
  logic [WAYS-1:0]                 e1_reading;
  // group write registers of the data ways (below)
  logic [1:0]                      group_write_q;
  logic [1:0][1:0]                 group_way_q;
  logic [1:0][7:0]                 group_row_q;
  logic [1:0][255:0]               group_data_q;

  // read held by the write register last cycle
  logic       read_held_q;
  logic [2:0] read_held_way_q;

  always_comb begin
    write_ready[REQ] = stage_valid_q[REQ] && target_known[0] && !target_drop[0] && !read_ahead[0]
                    && !(read_held_q && (target_way[0] == read_held_way_q));
    write_ready[SNP] = stage_valid_q[SNP] && target_known[1] && !target_drop[1] && !read_ahead[1]
                    && !(read_held_q && (target_way[1] == read_held_way_q));
    write_ready[RSP] = stage_valid_q[RSP] && !(read_held_q && (stage_way_q == read_held_way_q));
    discard[REQ] = stage_valid_q[REQ] && target_known[0] && target_drop[0];
    discard[SNP] = stage_valid_q[SNP] && target_known[1] && target_drop[1];
    discard[RSP] = 1'b0;
    write_way[REQ] = target_way[0];
    write_way[SNP] = target_way[1];
    write_way[RSP] = stage_way_q;
    write_row[REQ] = {target_set[0], stage_half_q[REQ]};
    write_row[SNP] = {target_set[1], stage_half_q[SNP]};
    write_row[RSP] = {stage_set_q, stage_half_q[RSP]};
  end

  // A granted write lands a cycle later, from its group's write register, and a read in flight has
  // left its way by then (see there). Each macro group has one write bus, taken by a rsp beat
  // first; req and snp take turns, and since write-backs of fresh lines land in low ways and
  // replica fills in high ones, they usually use different groups.
  logic       prefer_snp_write_q;
  logic [1:0] group_claimed;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      e1_reading[way] = e1_valid_q && e1_q.read && (e1_q.way == 3'(way));
    end
    group_claimed = '0;
    write_grant = '0;
    if (write_ready[RSP]) begin
      write_grant[RSP] = 1'b1;
      group_claimed[write_way[RSP][2]] = 1'b1;
    end
    if (prefer_snp_write_q) begin
      if (write_ready[SNP] && !group_claimed[write_way[SNP][2]]) begin
        write_grant[SNP] = 1'b1;
        group_claimed[write_way[SNP][2]] = 1'b1;
      end
      if (write_ready[REQ] && !group_claimed[write_way[REQ][2]]) begin
        write_grant[REQ] = 1'b1;
      end
    end else begin
      if (write_ready[REQ] && !group_claimed[write_way[REQ][2]]) begin
        write_grant[REQ] = 1'b1;
        group_claimed[write_way[REQ][2]] = 1'b1;
      end
      if (write_ready[SNP] && !group_claimed[write_way[SNP][2]]) begin
        write_grant[SNP] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_snp_write_q <= 1'b0;
    end else if (write_grant[REQ] && !write_grant[SNP]) begin
      prefer_snp_write_q <= 1'b1;
    end else if (write_grant[SNP] && !write_grant[REQ]) begin
      prefer_snp_write_q <= 1'b0;
    end
  end

  assign leaving = write_grant | discard;

  // the last beat of a message closes its context
  assign context_closing[0] = leaving[REQ] && stage_half_q[REQ];
  assign context_closing[1] = leaving[SNP] && stage_half_q[SNP];

  assign beat_written = write_grant[RSP];
  assign written_entry = stage_entry_q;
  assign written_half = stage_half_q[RSP];
  assign written_snoop_data = stage_snoop_data_q;
  assign written_cluster = stage_cluster_q;

  // ------------------------------------------------------------------
  // beats taken from ingress

  logic [2:0]      head_is_beat;
  logic [2:0]      stage_load;
  logic [2:0][1:0] head_seq;

  for (genvar index = 0; index < 3; index++) begin : g_seq
    assign head_seq[index] = head_flit[index][BODY_WIDTH + HDR_SEQ_LSB +: 2];
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      head_is_beat[index] = head_valid[index] && (head_seq[index] != SEQ_HEAD);
      beat_take[index] = head_is_beat[index] && (!stage_valid_q[index] || leaving[index]);
    end
  end

  assign stage_load = beat_take;
  assign beat_entry = head_flit[RSP][BODY_WIDTH + HDR_TXN_LSB +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (stage_load[index]) begin
          stage_valid_q[index] <= 1'b1;
        end else if (leaving[index]) begin
          stage_valid_q[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (stage_load[index]) begin
        stage_half_q[index] <= (head_seq[index] == SEQ_BEAT1);
      end
    end
    if (stage_load[RSP]) begin
      stage_entry_q <= beat_entry;
      stage_snoop_data_q <= (head_flit[RSP][BODY_WIDTH + HDR_OPCODE_LSB +: 6] == OP_SNP_DATA);
      stage_cluster_q <= head_flit[RSP][BODY_WIDTH + HDR_SRC_LSB +: 3];
      stage_way_q <= beat_way;
      stage_set_q <= beat_set;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_stage
    logic         stage_clk;
    logic [255:0] stage_data;

    komarom_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[index]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= head_flit[index][255:0];
    end

    assign stage_data_q[index] = stage_data;
  end

  // ------------------------------------------------------------------
  // engine start

  job_t       candidate;
  logic       candidate_valid;
  logic [1:0] candidate_wait;
  logic [1:0] incoming_wait;
  logic       from_queue;
  logic       start;
  logic [2:0] uses;
  logic [2:0][1:0] first_slot;
  logic [2:0][1:0] last_slot;
  logic [2:0] slot_free;
  logic [1:0] rsp_flits;
  logic       candidate_write_pending;

  // a read pushed while a write context of its line is open waits for that context
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      incoming_wait[index] = job.read && context_valid_q[index] && !context_drop_q[index]
                          && (context_way_q[index] == job.way) && (context_set_q[index] == job.set);
    end
  end

  assign from_queue = queue_valid_q[0];
  assign candidate = from_queue ? queue_q[0] : job;
  assign candidate_valid = from_queue || job_valid;
  assign candidate_wait = from_queue ? queue_wait_q[0] : incoming_wait;

  // egress cycles after the start: a head at 1, beats at 2 and 3, a single flit at 2
  always_comb begin
    uses = {candidate.snp_valid, candidate.rsp_valid, candidate.req_valid};
    for (int index = 0; index < 3; index++) begin
      first_slot[index] = (candidate.read && (index != RSP)) ? 2'd1 : 2'd2;
      last_slot[index] = candidate.read ? 2'd3 : 2'd2;
      slot_free[index] = !uses[index] || (first_slot[index] > booked_q[index]);
    end
  end

  assign rsp_flits = !candidate.rsp_valid ? 2'd0 : (candidate.read ? 2'd2 : 2'd1);
  // A write waits a cycle in its group's write register (below), and a read of its way waits for it.
  assign candidate_write_pending = |(write_ready & {write_way[SNP] == candidate.way, write_way[RSP] == candidate.way, write_way[REQ] == candidate.way})
                                || (group_write_q[candidate.way[2]] && (group_way_q[candidate.way[2]] == candidate.way[1:0]));

  assign start = candidate_valid
              && (&slot_free)
              && ({2'b0, rsp_flits} <= rsp_budget)
              && !(candidate.read && ((e1_valid_q && e1_q.read) || candidate_write_pending || (|candidate_wait)));

  assign rsp_reserve = start ? {1'b0, rsp_flits} : 3'd0;

  // Beats arriving back to back keep a way written or in the write register in every cycle, which
  // would hold a read of the way for as long as they come. A read that a write holds therefore keeps
  // new writes off its way in the next cycle, and it starts in the cycle after at the latest, once
  // the write register has emptied. A read that waits for a write context is left out, since that
  // write must go first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held_q <= 1'b0;
    end else begin
      read_held_q <= candidate_valid && candidate.read && !start && !(|candidate_wait) && candidate_write_pending;
    end
    read_held_way_q <= candidate.way;
  end

  // queue
  logic           incoming_queued;
  logic [1:0]     count;

  always_comb begin
    count = '0;
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      count = count + {1'b0, queue_valid_q[slot]};
    end
  end

  assign job_count = count;
  assign job_accept = !queue_valid_q[JOB_DEPTH - 1];
  assign incoming_queued = job_valid && (from_queue || !start);

  job_t [JOB_DEPTH-1:0]      queue_next;
  logic [JOB_DEPTH-1:0][1:0] queue_wait_next;
  logic [JOB_DEPTH-1:0]      queue_valid_next;

  always_comb begin
    queue_next = queue_q;
    queue_wait_next = queue_wait_q;
    queue_valid_next = queue_valid_q;
    if (start && from_queue) begin
      for (int slot = 0; slot < JOB_DEPTH - 1; slot++) begin
        queue_next[slot] = queue_q[slot + 1];
        queue_wait_next[slot] = queue_wait_q[slot + 1];
        queue_valid_next[slot] = queue_valid_q[slot + 1];
      end
      queue_valid_next[JOB_DEPTH - 1] = 1'b0;
    end
    for (int slot = JOB_DEPTH - 1; slot >= 0; slot--) begin
      if (incoming_queued && !queue_valid_next[slot] && ((slot == 0) || queue_valid_next[slot - 1])) begin
        queue_next[slot] = job;
        queue_wait_next[slot] = incoming_wait;
        queue_valid_next[slot] = 1'b1;
      end
    end
    // a context that closes no longer holds back the reads that waited for it
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      queue_wait_next[slot] = queue_wait_next[slot] & ~context_closing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_q <= queue_next;
    queue_wait_q <= queue_wait_next;
  end

  // engine stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
      booked_q <= '0;
    end else begin
      e1_valid_q <= start;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q && e2_q.read;
      for (int index = 0; index < 3; index++) begin
        if (start && uses[index]) begin
          booked_q[index] <= last_slot[index] - 2'd1;
        end else if (booked_q[index] != '0) begin
          booked_q[index] <= booked_q[index] - 2'd1;
        end
      end
    end
  end

  // stage registers load every cycle; their valid bits say whether they hold a job
  always_ff @(posedge clk) begin
    e1_q <= candidate;
    e2_q <= e1_q;
    e3_q <= e2_q;
  end

  // ways still to be read or written in the set that P1 looks at
  always_comb begin
    pending_ways = '0;
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      job_t item;
      item = queue_q[slot];
      if (queue_valid_q[slot] && item.read && (item.set == pending_set)) begin
        pending_ways[item.way] = 1'b1;
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (context_valid_q[index] && !context_drop_q[index] && (context_set_q[index] == pending_set)) begin
        pending_ways[context_way_q[index]] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // data ways

  logic [WAYS-1:0]         way_ce;
  logic [WAYS-1:0]         way_we;
  logic [WAYS-1:0][7:0]    way_addr;
  logic [WAYS-1:0][255:0]  way_wdata;
  logic [WAYS-1:0][255:0]  way_rdata;
  logic [WAYS-1:0]         way_read;

  // write buses of the west (ways 0 to 3) and east (4 to 7) groups
  logic [1:0][255:0] group_data;
  logic [1:0][7:0]   group_row;
  logic [1:0][1:0]   group_way;
  logic [1:0]        group_write;
  logic [2:0]        write_group;

  assign write_group = {write_way[SNP][2], write_way[RSP][2], write_way[REQ][2]};

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic [2:0] writer;
      for (int source = 0; source < 3; source++) begin
        writer[source] = write_grant[source] && (write_group[source] == 1'(group));
      end
      group_write[group] = |writer;
      if (writer[REQ]) begin
        group_data[group] = stage_data_q[REQ];
        group_row[group] = write_row[REQ];
        group_way[group] = write_way[REQ][1:0];
      end else if (writer[SNP]) begin
        group_data[group] = stage_data_q[SNP];
        group_row[group] = write_row[SNP];
        group_way[group] = write_way[SNP][1:0];
      end else begin
        group_data[group] = stage_data_q[RSP];
        group_row[group] = write_row[RSP];
        group_way[group] = write_way[RSP][1:0];
      end
    end
  end

  // Each group's granted write waits a cycle in a register beside the group's macros, so that the
  // grant's decision ends at a register and not at the 256 data pins of four macros. A read cannot
  // meet the write there: a read of the way that starts in the grant's cycle is held by the ready
  // write, and one that would start in the next cycle by the write register (candidate_write_pending),
  // so the write lands first and no second beat (e1_reading) is under way at that way.
  //
  // The registers' clock gate opens whenever a beat is staged, since a gate's enable is due well
  // before a register's data, and group_write_q says whether they hold a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_q <= '0;
    end else begin
      group_write_q <= group_write;
    end
  end

  for (genvar group = 0; group < 2; group++) begin : g_write
    logic         write_clk;
    logic [1:0]   way_q;
    logic [7:0]   row_q;
    logic [255:0] data_q;

    komarom_clock_gate u_gate (
      .clk       (clk),
      .enable    (|stage_valid_q),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      way_q <= group_way[group];
      row_q <= group_row[group];
      data_q <= group_data[group];
    end

    assign group_way_q[group] = way_q;
    assign group_row_q[group] = row_q;
    assign group_data_q[group] = data_q;
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic start_read;
      logic write_here;
      start_read = start && candidate.read && (candidate.way == 3'(way));
      write_here = group_write_q[way / 4] && (group_way_q[way / 4] == 2'(way % 4));
      way_read[way] = start_read || e1_reading[way];
      way_we[way] = write_here;
      way_ce[way] = way_read[way] || write_here;
      if (e1_reading[way]) begin
        way_addr[way] = {e1_q.set, 1'b1};
      end else if (write_here) begin
        way_addr[way] = group_row_q[way / 4];
      end else begin
        way_addr[way] = {candidate.set, 1'b0};
      end
      way_wdata[way] = group_data_q[way / 4];
    end
  end

  // No way is read and written in one cycle (the argument at the group write registers), from the
  // first reset on: before it, a bench that starts from random register values has no invariant to
  // check (reset_seen has no load in the netlist).
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (way_we & way_read) == '0)
    else $error("data ways %b read and written in one cycle", way_we & way_read);

  komarom_data_ram u_way0 (.clk(clk), .ce(way_ce[0]), .we(way_we[0]), .addr(way_addr[0]), .wdata(way_wdata[0]), .rdata(way_rdata[0]),
                           .test_select(test_select), .test_ce(data_test_ce[0]), .test_we(data_test_we[0]), .test(test),
                           .test_fail(data_fail[0]), .test_word(data_word[0]));
  komarom_data_ram u_way1 (.clk(clk), .ce(way_ce[1]), .we(way_we[1]), .addr(way_addr[1]), .wdata(way_wdata[1]), .rdata(way_rdata[1]),
                           .test_select(test_select), .test_ce(data_test_ce[1]), .test_we(data_test_we[1]), .test(test),
                           .test_fail(data_fail[1]), .test_word(data_word[1]));
  komarom_data_ram u_way2 (.clk(clk), .ce(way_ce[2]), .we(way_we[2]), .addr(way_addr[2]), .wdata(way_wdata[2]), .rdata(way_rdata[2]),
                           .test_select(test_select), .test_ce(data_test_ce[2]), .test_we(data_test_we[2]), .test(test),
                           .test_fail(data_fail[2]), .test_word(data_word[2]));
  komarom_data_ram u_way3 (.clk(clk), .ce(way_ce[3]), .we(way_we[3]), .addr(way_addr[3]), .wdata(way_wdata[3]), .rdata(way_rdata[3]),
                           .test_select(test_select), .test_ce(data_test_ce[3]), .test_we(data_test_we[3]), .test(test),
                           .test_fail(data_fail[3]), .test_word(data_word[3]));
  komarom_data_ram u_way4 (.clk(clk), .ce(way_ce[4]), .we(way_we[4]), .addr(way_addr[4]), .wdata(way_wdata[4]), .rdata(way_rdata[4]),
                           .test_select(test_select), .test_ce(data_test_ce[4]), .test_we(data_test_we[4]), .test(test),
                           .test_fail(data_fail[4]), .test_word(data_word[4]));
  komarom_data_ram u_way5 (.clk(clk), .ce(way_ce[5]), .we(way_we[5]), .addr(way_addr[5]), .wdata(way_wdata[5]), .rdata(way_rdata[5]),
                           .test_select(test_select), .test_ce(data_test_ce[5]), .test_we(data_test_we[5]), .test(test),
                           .test_fail(data_fail[5]), .test_word(data_word[5]));
  komarom_data_ram u_way6 (.clk(clk), .ce(way_ce[6]), .we(way_we[6]), .addr(way_addr[6]), .wdata(way_wdata[6]), .rdata(way_rdata[6]),
                           .test_select(test_select), .test_ce(data_test_ce[6]), .test_we(data_test_we[6]), .test(test),
                           .test_fail(data_fail[6]), .test_word(data_word[6]));
  komarom_data_ram u_way7 (.clk(clk), .ce(way_ce[7]), .we(way_we[7]), .addr(way_addr[7]), .wdata(way_wdata[7]), .rdata(way_rdata[7]),
                           .test_select(test_select), .test_ce(data_test_ce[7]), .test_we(data_test_we[7]), .test(test),
                           .test_fail(data_fail[7]), .test_word(data_word[7]));

  // ------------------------------------------------------------------
  // way multiplexer: a 4:1 in each group's channel, then a 2:1 at the centre

  logic [2:0]   select_way;
  logic         load_next;
  logic [3:0]   west_select;
  logic [3:0]   east_select;
  logic         east_half;
  logic [255:0] west_data;
  logic [255:0] east_data;
  logic [255:0] line_data;
  logic         data_load;
  logic         data_clk;
  logic [255:0] data_q;

  // The selects and the load come from registers, since each drives 256 bits across both channels.
  // They are set a cycle ahead from what E1 and E2 will hold, so the line read is the same.
  assign select_way = (rst_n && start && candidate.read) ? candidate.way : e1_q.way;
  assign load_next = rst_n && ((start && candidate.read) || (e1_valid_q && e1_q.read));

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      west_select[way] <= (select_way == 3'(way));
      east_select[way] <= (select_way == 3'(way + 4));
    end
    east_half <= select_way[2];
    data_load <= load_next;
  end

  komarom_way_mux u_west_mux (
    .way_data (way_rdata[3:0]),
    .select   (west_select),
    .data     (west_data)
  );

  komarom_way_mux u_east_mux (
    .way_data (way_rdata[7:4]),
    .select   (east_select),
    .data     (east_data)
  );

  assign line_data = east_half ? east_data : west_data;

  komarom_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= line_data;
  end

  // ------------------------------------------------------------------
  // flits to egress

  // Replica fills already decided must reach snp egress ahead of the table's invalidations. A fill
  // that P2 holds counts from P2 on, whether or not it commits and starts this cycle (the pipeline's
  // fill_bound), which keeps the engine's start decision off the table's send path; a fill that
  // starts from the queue is counted by the queue's term.
  always_comb begin
    fill_pending = fill_bound || (e1_valid_q && e1_q.read && e1_q.snp_valid);
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      job_t item;
      item = queue_q[slot];
      fill_pending = fill_pending || (queue_valid_q[slot] && item.snp_valid);
    end
  end

  // A fill right behind another fill would delay its read by a cycle, because the new head
  // would meet the last beat of the other on snp; such a fill is left out.
  always_comb begin
    fill_blocked = (e1_valid_q && e1_q.read && e1_q.snp_valid) || (e2_valid_q && e2_q.read && e2_q.snp_valid);
    for (int slot = 0; slot < JOB_DEPTH; slot++) begin
      job_t item;
      item = queue_q[slot];
      fill_blocked = fill_blocked || (queue_valid_q[slot] && item.snp_valid);
    end
  end

  // a read job sends on req only a write-back to memory
  assign memory_write_sent = e1_valid_q && e1_q.read && e1_q.req_valid;
  assign memory_write_entry = e1_q.entry;

  always_comb begin
    logic [2:0][5:0] opcode;
    logic [2:0][7:0] dest;
    logic [2:0][7:0] txn;
    logic [2:0]      valid_e1;
    logic [2:0]      valid_e2;
    logic [2:0]      valid_e3;
    logic [BODY_WIDTH-1:0] e1_body;
    logic [BODY_WIDTH-1:0] e2_body;
    job_t                  req_job;
    job_t                  rsp_job;
    job_t                  snp_job;
    e1_body = make_head_body(e1_q.line, e1_q.requester, e1_q.requester_txn);
    e2_body = make_head_body(e2_q.line, e2_q.requester, e2_q.requester_txn);
    for (int index = 0; index < 3; index++) begin
      case (index)
        REQ: begin
          valid_e1[index] = e1_valid_q && e1_q.read && e1_q.req_valid;
          valid_e2[index] = e2_valid_q && e2_q.req_valid;
          valid_e3[index] = e3_valid_q && e3_q.req_valid;
        end
        RSP: begin
          valid_e1[index] = 1'b0;
          valid_e2[index] = e2_valid_q && e2_q.rsp_valid;
          valid_e3[index] = e3_valid_q && e3_q.rsp_valid;
        end
        default: begin
          valid_e1[index] = e1_valid_q && e1_q.read && e1_q.snp_valid;
          valid_e2[index] = e2_valid_q && e2_q.snp_valid;
          valid_e3[index] = e3_valid_q && e3_q.snp_valid;
        end
      endcase
    end
    // the job that writes each network this cycle
    req_job = valid_e1[REQ] ? e1_q : (valid_e2[REQ] ? e2_q : e3_q);
    rsp_job = valid_e2[RSP] ? e2_q : e3_q;
    snp_job = valid_e1[SNP] ? e1_q : (valid_e2[SNP] ? e2_q : e3_q);
    opcode[REQ] = req_job.req_opcode;
    if (req_job.req_opcode == OP_MEM_WR) begin
      dest[REQ] = NODE_MEMORY_BASE + {5'b0, bank_id[2:0]};
      txn[REQ] = {4'b0, req_job.entry};
    end else begin
      dest[REQ] = {1'b0, home_of(req_job.line[LINE_WIDTH-1:SET_WIDTH])};
      txn[REQ] = req_job.requester_txn;
    end
    opcode[RSP] = rsp_job.rsp_opcode;
    dest[RSP] = rsp_job.rsp_dest;
    txn[RSP] = rsp_job.rsp_txn;
    opcode[SNP] = OP_REP_FILL;
    dest[SNP] = {1'b0, snp_job.requester[5:3], bank_id[3:0]};
    txn[SNP] = {4'b0, snp_job.entry};
    for (int index = 0; index < 3; index++) begin
      logic [1:0]            seq;
      logic [BODY_WIDTH-1:0] body;
      if (valid_e1[index]) begin
        seq = SEQ_HEAD;
        body = e1_body;
      end else if (valid_e2[index] && !e2_q.read) begin
        seq = SEQ_HEAD;
        body = e2_body;
      end else if (valid_e2[index]) begin
        seq = SEQ_BEAT0;
        body = data_q;
      end else begin
        seq = SEQ_BEAT1;
        body = data_q;
      end
      primary_valid[index] = valid_e1[index] || valid_e2[index] || valid_e3[index];
      primary_beat[index] = (valid_e2[index] && e2_q.read && (index != RSP)) || valid_e3[index];
      primary_flit[index] = {make_header(dest[index], node, opcode[index], txn[index], seq), body};
    end
  end

endmodule
