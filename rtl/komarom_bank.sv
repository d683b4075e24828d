// Komarom-LLC bank top
module komarom_bank
  import komarom_pkg::*;
(
  // core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // mesh request network
  input  logic                    mesh_req_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_req_in_flit,
  output logic                    mesh_req_in_credit,
  output logic                    mesh_req_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_req_out_flit,
  input  logic                    mesh_req_out_credit,

  // mesh response network
  input  logic                    mesh_rsp_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_rsp_in_flit,
  output logic                    mesh_rsp_in_credit,
  output logic                    mesh_rsp_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_rsp_out_flit,
  input  logic                    mesh_rsp_out_credit,

  // mesh snoop network
  input  logic                    mesh_snp_in_valid,
  input  logic [FLIT_WIDTH-1:0]   mesh_snp_in_flit,
  output logic                    mesh_snp_in_credit,
  output logic                    mesh_snp_out_valid,
  output logic [FLIT_WIDTH-1:0]   mesh_snp_out_flit,
  input  logic                    mesh_snp_out_credit,

  // east-west link, eastbound
  input  logic                    link_west_in_valid,
  input  logic [FLIT_WIDTH-1:0]   link_west_in_flit,
  output logic                    link_east_out_valid,
  output logic [FLIT_WIDTH-1:0]   link_east_out_flit,

  // east-west link, westbound
  input  logic                    link_east_in_valid,
  input  logic [FLIT_WIDTH-1:0]   link_east_in_flit,
  output logic                    link_west_out_valid,
  output logic [FLIT_WIDTH-1:0]   link_west_out_flit,

  // configuration ring
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [RING_WIDTH-1:0]   ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_WIDTH-1:0]   ring_out_data,

  // test
  input  logic                    test_clk,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // strap
  input  logic [6:0]              cfg_bank_id
);

  import komarom_core_pkg::*;

  // clocks and resets
  logic core_clk;
  logic ring_clock;
  logic core_rst_n;
  logic ring_reset_n;

  komarom_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  komarom_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (ring_clock)
  );

  komarom_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  komarom_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The bank number is a static strap. The core takes it through a register, so its long wires
  // into the egress headers start at a flop and not at the port.
  logic [6:0] bank_id_q;

  always_ff @(posedge core_clk) begin
    bank_id_q <= cfg_bank_id;
  end

  // link stage
  komarom_link_stage u_link (
    .clk            (core_clk),
    .west_in_valid  (link_west_in_valid),
    .west_in_flit   (link_west_in_flit),
    .east_out_valid (link_east_out_valid),
    .east_out_flit  (link_east_out_flit),
    .east_in_valid  (link_east_in_valid),
    .east_in_flit   (link_east_in_flit),
    .west_out_valid (link_west_out_valid),
    .west_out_flit  (link_west_out_flit)
  );

  // configuration ring and core registers
  logic        ring_hold;
  logic        cross_request;
  logic        cross_write;
  logic [7:0]  cross_reg;
  logic [31:0] cross_wdata;
  logic        cross_acknowledge;
  logic [1:0]  cross_status;
  logic [31:0] cross_rdata;
  logic        hold;
  logic [1:0]  threshold;
  logic        ready;
  logic        live;
  logic        count_lookup;
  logic        count_read_hit;
  logic        count_miss;
  logic        count_replica_fill;
  logic        count_replica_hit;
  logic        count_retry;
  logic        tag_parity_error;
  logic        dir_parity_error;
  logic        bist_start;
  logic        array_read;
  logic        array_write;
  logic [14:0] array_addr;
  logic [31:0] array_wdata;
  logic        maintenance_claim;
  logic        bist_running;
  logic        bist_done;
  logic        bist_failed;
  logic [3:0]  bist_fail_macro;
  logic [7:0]  bist_fail_row;
  logic        array_busy;
  logic [31:0] array_rdata;

  komarom_ring_slave u_ring (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_reset_n),
    .bank_id           (cfg_bank_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_in_reset     (!core_rst_n),
    .hold              (ring_hold),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_reg         (cross_reg),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_status      (cross_status),
    .cross_rdata       (cross_rdata)
  );

  komarom_core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_reg          (cross_reg),
    .cross_wdata        (cross_wdata),
    .cross_acknowledge  (cross_acknowledge),
    .cross_status       (cross_status),
    .cross_rdata        (cross_rdata),
    .hold_async         (ring_hold),
    .hold               (hold),
    .threshold          (threshold),
    .ready              (ready),
    .live               (live),
    .count_lookup       (count_lookup),
    .count_read_hit     (count_read_hit),
    .count_miss         (count_miss),
    .count_replica_fill (count_replica_fill),
    .count_replica_hit  (count_replica_hit),
    .count_retry        (count_retry),
    .tag_parity_error   (tag_parity_error),
    .dir_parity_error   (dir_parity_error),
    .bist_start         (bist_start),
    .array_read         (array_read),
    .array_write        (array_write),
    .array_addr         (array_addr),
    .array_wdata        (array_wdata),
    .claim              (maintenance_claim),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_failed        (bist_failed),
    .bist_fail_macro    (bist_fail_macro),
    .bist_fail_row      (bist_fail_row),
    .array_busy         (array_busy),
    .array_rdata        (array_rdata)
  );

  // BIST and array access
  logic                 test_select;
  macro_test_t          test;
  logic [7:0]           data_test_ce;
  logic [7:0]           data_test_we;
  logic [7:0]           data_fail;
  logic [7:0][31:0]     data_word;
  logic [1:0]           tag_test_ce;
  logic [1:0]           tag_test_we;
  logic [1:0]           tag_fail;
  logic [1:0][31:0]     tag_word;
  logic [3:0]           dir_test_read_enable;
  logic [3:0]           dir_test_write_enable;
  logic [3:0]           dir_fail;
  logic [3:0][31:0]     dir_word;

  komarom_bist u_bist (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .bist_start            (bist_start),
    .array_read            (array_read),
    .array_write           (array_write),
    .array_addr            (array_addr),
    .array_wdata           (array_wdata),
    .bist_running          (bist_running),
    .bist_done             (bist_done),
    .bist_failed           (bist_failed),
    .bist_fail_macro       (bist_fail_macro),
    .bist_fail_row         (bist_fail_row),
    .array_busy            (array_busy),
    .array_rdata           (array_rdata),
    .test_select           (test_select),
    .test                  (test),
    .data_test_ce          (data_test_ce),
    .data_test_we          (data_test_we),
    .tag_test_ce           (tag_test_ce),
    .tag_test_we           (tag_test_we),
    .dir_test_read_enable  (dir_test_read_enable),
    .dir_test_write_enable (dir_test_write_enable),
    .macro_fail            ({dir_fail, tag_fail, data_fail}),
    .macro_word            ({dir_word, tag_word, data_word})
  );

  // The func constraints hold the BIST select at 0 in a live bank. Checked from the first reset on,
  // since a bench that starts from random register values has no invariant before it.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(live && test_select))
    else $error("BIST select high in a live bank");

  // reset and sweep sequencer
  logic                 accept;
  logic                 return_credit;
  logic                 sweep_write;
  logic [SET_WIDTH-1:0] sweep_row;

  komarom_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .hold          (hold),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .claim         (maintenance_claim),
    .ready         (ready),
    .live          (live),
    .accept        (accept),
    .return_credit (return_credit),
    .sweep_write   (sweep_write),
    .sweep_row     (sweep_row)
  );

  // mesh port
  logic [2:0]                 head_valid;
  logic [2:0][FLIT_WIDTH-1:0] head_flit;
  logic [2:0]                 pop;
  logic [2:0]                 primary_valid;
  logic [2:0]                 primary_beat;
  logic [2:0][FLIT_WIDTH-1:0] primary_flit;
  logic [2:0]                 secondary_valid;
  logic [2:0][FLIT_WIDTH-1:0] secondary_flit;
  logic [2:0]                 secondary_ready;
  logic [2:0][2:0]            reserve;
  logic [2:0][3:0]            budget;

  komarom_mesh_port u_mesh_port (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .accept              (accept),
    .return_credit       (return_credit),
    .mesh_req_in_valid   (mesh_req_in_valid),
    .mesh_req_in_flit    (mesh_req_in_flit),
    .mesh_req_in_credit  (mesh_req_in_credit),
    .mesh_req_out_valid  (mesh_req_out_valid),
    .mesh_req_out_flit   (mesh_req_out_flit),
    .mesh_req_out_credit (mesh_req_out_credit),
    .mesh_rsp_in_valid   (mesh_rsp_in_valid),
    .mesh_rsp_in_flit    (mesh_rsp_in_flit),
    .mesh_rsp_in_credit  (mesh_rsp_in_credit),
    .mesh_rsp_out_valid  (mesh_rsp_out_valid),
    .mesh_rsp_out_flit   (mesh_rsp_out_flit),
    .mesh_rsp_out_credit (mesh_rsp_out_credit),
    .mesh_snp_in_valid   (mesh_snp_in_valid),
    .mesh_snp_in_flit    (mesh_snp_in_flit),
    .mesh_snp_in_credit  (mesh_snp_in_credit),
    .mesh_snp_out_valid  (mesh_snp_out_valid),
    .mesh_snp_out_flit   (mesh_snp_out_flit),
    .mesh_snp_out_credit (mesh_snp_out_credit),
    .head_valid          (head_valid),
    .head_flit           (head_flit),
    .pop                 (pop),
    .primary_valid       (primary_valid),
    .primary_beat        (primary_beat),
    .primary_flit        (primary_flit),
    .secondary_valid     (secondary_valid),
    .secondary_flit      (secondary_flit),
    .secondary_ready     (secondary_ready),
    .reserve             (reserve),
    .budget              (budget)
  );

  // pipeline, table and data path
  logic                 req_take;
  logic                 snp_take;
  logic                 operation_valid;
  lookup_t              operation;
  logic                 operation_taken;
  logic [TAG_WIDTH-1:0] search_tag;
  logic [SET_WIDTH-1:0] search_set;
  logic [2:0]           search_cluster;
  logic                 busy;
  logic [3:0]           busy_entry;
  logic [2:0]           busy_way;
  logic                 writeback_owner;
  logic [WAYS-1:0]      held_ways;
  logic                 free_one;
  logic                 free_two;
  logic [3:0]           next_entry;
  logic                 allocate;
  logic [1:0]           allocate_kind;
  lookup_t              allocate_lookup;
  logic [2:0]           allocate_way;
  directory_word_t      allocate_word;
  logic [TAG_WIDTH-1:0] allocate_victim_tag;
  logic                 release_entry;
  logic                 writeback;
  logic                 memory_write_issued;
  logic                 memory_write_returned;
  logic                 memory_write_sent;
  logic [3:0]           memory_write_entry;
  logic                 fill_pending;
  logic                 fill_bound;
  logic                 fill_blocked;
  logic [3:0]           commit_entry;
  logic                 job_valid;
  job_t                 job;
  logic                 job_accept;
  logic [1:0]           job_count;
  logic [SET_WIDTH-1:0] pending_set;
  logic [WAYS-1:0]      pending_ways;
  logic                 context_create;
  logic                 context_network;
  logic                 context_drop;
  logic [2:0]           context_way;
  logic [SET_WIDTH-1:0] context_set;
  logic [1:0]           context_busy;
  logic [2:0]           req_reserve;
  logic [2:0]           snp_reserve;
  logic [2:0]           req_reserve_bound;
  logic [2:0]           snp_reserve_bound;
  logic [2:0]           rsp_reserve;
  logic [2:0]           beat_take;
  logic [3:0]           beat_entry;
  logic [2:0]           beat_way;
  logic [SET_WIDTH-1:0] beat_set;
  logic                 beat_written;
  logic [3:0]           written_entry;
  logic                 written_half;
  logic                 written_snoop_data;
  logic [2:0]           written_cluster;
  logic                 answer_valid;
  logic                 table_req_send;
  logic                 table_snp_send;

  komarom_pipeline u_pipeline (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .bank_id               (bank_id_q),
    .threshold             (threshold),
    .req_head_valid        (head_valid[0]),
    .req_head_flit         (head_flit[0]),
    .req_take              (req_take),
    .snp_head_valid        (head_valid[2]),
    .snp_head_flit         (head_flit[2]),
    .snp_take              (snp_take),
    .operation_valid       (operation_valid),
    .operation             (operation),
    .operation_taken       (operation_taken),
    .search_tag            (search_tag),
    .search_set            (search_set),
    .search_cluster        (search_cluster),
    .busy                  (busy),
    .busy_entry            (busy_entry),
    .busy_way              (busy_way),
    .writeback_owner       (writeback_owner),
    .held_ways             (held_ways),
    .free_one              (free_one),
    .free_two              (free_two),
    .next_entry            (next_entry),
    .allocate              (allocate),
    .allocate_kind         (allocate_kind),
    .allocate_lookup       (allocate_lookup),
    .allocate_way          (allocate_way),
    .allocate_word         (allocate_word),
    .allocate_victim_tag   (allocate_victim_tag),
    .release_entry         (release_entry),
    .writeback             (writeback),
    .memory_write_issued   (memory_write_issued),
    .memory_write_returned (memory_write_returned),
    .commit_entry          (commit_entry),
    .job_valid             (job_valid),
    .job                   (job),
    .job_accept            (job_accept),
    .job_count             (job_count),
    .pending_set           (pending_set),
    .pending_ways          (pending_ways),
    .context_create        (context_create),
    .context_network       (context_network),
    .context_drop          (context_drop),
    .context_way           (context_way),
    .context_set           (context_set),
    .context_busy          (context_busy),
    .fill_blocked          (fill_blocked),
    .req_budget            (budget[0]),
    .snp_budget            (budget[2]),
    .req_reserve           (req_reserve),
    .snp_reserve           (snp_reserve),
    .req_reserve_bound     (req_reserve_bound),
    .snp_reserve_bound     (snp_reserve_bound),
    .fill_bound            (fill_bound),
    .sweep_write           (sweep_write),
    .sweep_row             (sweep_row),
    .test_select           (test_select),
    .tag_test_ce           (tag_test_ce),
    .tag_test_we           (tag_test_we),
    .dir_test_read_enable  (dir_test_read_enable),
    .dir_test_write_enable (dir_test_write_enable),
    .test                  (test),
    .tag_fail              (tag_fail),
    .tag_word              (tag_word),
    .dir_fail              (dir_fail),
    .dir_word              (dir_word),
    .count_lookup          (count_lookup),
    .count_read_hit        (count_read_hit),
    .count_miss            (count_miss),
    .count_replica_fill    (count_replica_fill),
    .count_replica_hit     (count_replica_hit),
    .count_retry           (count_retry),
    .tag_parity_error      (tag_parity_error),
    .dir_parity_error      (dir_parity_error)
  );

  // rsp answers without data are taken as soon as they reach the head
  assign answer_valid = head_valid[1] && (head_flit[1][BODY_WIDTH + HDR_SEQ_LSB +: 2] == SEQ_HEAD);

  komarom_transaction_table u_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bank_id             (bank_id_q),
    .search_tag          (search_tag),
    .search_set          (search_set),
    .search_cluster      (search_cluster),
    .busy                (busy),
    .busy_entry          (busy_entry),
    .busy_way            (busy_way),
    .writeback_owner     (writeback_owner),
    .held_ways           (held_ways),
    .free_one            (free_one),
    .free_two            (free_two),
    .next_entry          (next_entry),
    .allocate            (allocate),
    .allocate_kind       (allocate_kind),
    .allocate_lookup     (allocate_lookup),
    .allocate_way        (allocate_way),
    .allocate_word       (allocate_word),
    .allocate_victim_tag (allocate_victim_tag),
    .release_entry       (release_entry),
    .writeback           (writeback),
    .memory_write_issued (memory_write_issued),
    .memory_write_returned (memory_write_returned),
    .commit_entry        (commit_entry),
    .memory_write_sent   (memory_write_sent),
    .memory_write_entry  (memory_write_entry),
    .operation_valid     (operation_valid),
    .operation           (operation),
    .operation_taken     (operation_taken),
    .answer_valid        (answer_valid),
    .answer_flit         (head_flit[1]),
    .beat_entry          (beat_entry),
    .beat_way            (beat_way),
    .beat_set            (beat_set),
    .beat_written        (beat_written),
    .written_entry       (written_entry),
    .written_half        (written_half),
    .written_snoop_data  (written_snoop_data),
    .written_cluster     (written_cluster),
    .req_budget          (budget[0]),
    .snp_budget          (budget[2]),
    .req_reserved        (req_reserve_bound),
    .snp_reserved        (snp_reserve_bound),
    .req_ready           (secondary_ready[0]),
    .snp_ready           (secondary_ready[2]),
    .snp_hold            (fill_pending),
    .req_send            (table_req_send),
    .req_flit            (secondary_flit[0]),
    .snp_send            (table_snp_send),
    .snp_flit            (secondary_flit[2])
  );

  komarom_datapath u_datapath (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bank_id            (bank_id_q),
    .head_valid         (head_valid),
    .head_flit          (head_flit),
    .beat_take          (beat_take),
    .beat_entry         (beat_entry),
    .beat_way           (beat_way),
    .beat_set           (beat_set),
    .beat_written       (beat_written),
    .written_entry      (written_entry),
    .written_half       (written_half),
    .written_snoop_data (written_snoop_data),
    .written_cluster    (written_cluster),
    .context_create     (context_create),
    .context_network    (context_network),
    .context_drop       (context_drop),
    .context_way        (context_way),
    .context_set        (context_set),
    .context_busy       (context_busy),
    .job_valid          (job_valid),
    .job                (job),
    .job_accept         (job_accept),
    .job_count          (job_count),
    .pending_set        (pending_set),
    .pending_ways       (pending_ways),
    .primary_valid      (primary_valid),
    .primary_beat       (primary_beat),
    .primary_flit       (primary_flit),
    .rsp_budget         (budget[1]),
    .rsp_reserve        (rsp_reserve),
    .memory_write_sent  (memory_write_sent),
    .memory_write_entry (memory_write_entry),
    .fill_bound         (fill_bound),
    .fill_pending       (fill_pending),
    .fill_blocked       (fill_blocked),
    .test_select        (test_select),
    .data_test_ce       (data_test_ce),
    .data_test_we       (data_test_we),
    .test               (test),
    .data_fail          (data_fail),
    .data_word          (data_word)
  );

  // ingress pops and egress reservations
  assign pop[0] = req_take || beat_take[0];
  assign pop[1] = answer_valid || beat_take[1];
  assign pop[2] = snp_take || beat_take[2];
  assign secondary_valid = {table_snp_send, 1'b0, table_req_send};
  assign secondary_flit[1] = '0;
  assign reserve[0] = req_reserve + {2'b0, table_req_send};
  assign reserve[1] = rsp_reserve;
  assign reserve[2] = snp_reserve + {2'b0, table_snp_send};

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
