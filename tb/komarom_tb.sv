`timescale 1ns/1ps
// Self-checking testbench of one bank
module komarom_tb;
  import komarom_pkg::*;
  import komarom_model_pkg::*;

  // clocks and resets
  real clock_period;
  logic clk;
  logic ring_clk;
  logic test_clk;
  logic rst_n;
  logic ring_rst_n;
  logic router_rst_n;

  // mesh, indexed by network
  logic [2:0] in_valid;
  logic [FLIT_WIDTH-1:0] in_flit [3];
  logic [2:0] in_credit;
  logic [2:0] out_valid;
  logic [FLIT_WIDTH-1:0] out_flit [3];
  logic [2:0] out_credit;

  // link
  logic link_west_in_valid;
  logic [FLIT_WIDTH-1:0] link_west_in_flit;
  logic link_east_out_valid;
  logic [FLIT_WIDTH-1:0] link_east_out_flit;
  logic link_east_in_valid;
  logic [FLIT_WIDTH-1:0] link_east_in_flit;
  logic link_west_out_valid;
  logic [FLIT_WIDTH-1:0] link_west_out_flit;

  // ring and test
  logic ring_in_valid;
  logic [RING_WIDTH-1:0] ring_in_data;
  logic ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [6:0] cfg_bank_id;

  komarom_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mesh_req_in_valid   (in_valid[NETWORK_REQ]),
    .mesh_req_in_flit    (in_flit[NETWORK_REQ]),
    .mesh_req_in_credit  (in_credit[NETWORK_REQ]),
    .mesh_req_out_valid  (out_valid[NETWORK_REQ]),
    .mesh_req_out_flit   (out_flit[NETWORK_REQ]),
    .mesh_req_out_credit (out_credit[NETWORK_REQ]),
    .mesh_rsp_in_valid   (in_valid[NETWORK_RSP]),
    .mesh_rsp_in_flit    (in_flit[NETWORK_RSP]),
    .mesh_rsp_in_credit  (in_credit[NETWORK_RSP]),
    .mesh_rsp_out_valid  (out_valid[NETWORK_RSP]),
    .mesh_rsp_out_flit   (out_flit[NETWORK_RSP]),
    .mesh_rsp_out_credit (out_credit[NETWORK_RSP]),
    .mesh_snp_in_valid   (in_valid[NETWORK_SNP]),
    .mesh_snp_in_flit    (in_flit[NETWORK_SNP]),
    .mesh_snp_in_credit  (in_credit[NETWORK_SNP]),
    .mesh_snp_out_valid  (out_valid[NETWORK_SNP]),
    .mesh_snp_out_flit   (out_flit[NETWORK_SNP]),
    .mesh_snp_out_credit (out_credit[NETWORK_SNP]),
    .link_west_in_valid  (link_west_in_valid),
    .link_west_in_flit   (link_west_in_flit),
    .link_east_out_valid (link_east_out_valid),
    .link_east_out_flit  (link_east_out_flit),
    .link_east_in_valid  (link_east_in_valid),
    .link_east_in_flit   (link_east_in_flit),
    .link_west_out_valid (link_west_out_valid),
    .link_west_out_flit  (link_west_out_flit),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .test_clk            (test_clk),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .cfg_bank_id         (cfg_bank_id)
  );

  // run settings
  string test_name;
  int seed;
  bit trace;
  int bank_id;
  bank_model model;
  int cycle;
  int bench_errors;
  bit finished;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 25) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      bench_errors++;
      if (bench_errors <= 25) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // clock generators
  initial begin
    clk = 0;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // A test may set ring_stall to hold the ring clock low once for that many ns.
  real ring_stall = 0.0;

  initial begin
    ring_clk = 0;
    #0.3;
    forever begin
      #5.0 ring_clk = ~ring_clk;
      if (!ring_clk && ring_stall > 0.0) begin
        #(ring_stall);
        ring_stall = 0.0;
      end
    end
  end

  initial begin
    test_clk = 0;
    #0.7;
    forever #5.0 test_clk = ~test_clk;
  end

  // ------------------------------------------------------------------------------------------
  // mesh router model

  ingress_queue ingress [3];
  int ingress_credits [3];
  bit ingress_hold [3];
  int ingress_gap_percent;
  int credits_returned [3];
  int credits_total [3];
  int first_credit_cycle;

  int egress_outstanding [3];
  number_queue credit_due [3];
  bit egress_block [3];
  int egress_blocked [3];
  int credit_delay_min;
  int credit_delay_max;
  int egress_flits [3];
  int egress_stall_history [3];
  number_queue credit_pulses [3];

  bit egress_busy [3];
  message_t egress_message [3];
  int egress_remaining [3];
  int egress_beat [3];
  int egress_first_cycle [3];

  logic [2:0] next_in_valid;
  logic [FLIT_WIDTH-1:0] next_in_flit [3];
  logic [2:0] next_out_credit;

  // reset tracking
  int core_reset_edges;
  int core_release_cycle;
  bit bank_live;
  bit hold_expected;
  bit garbage_in_reset;

  bit used_sets [int];

  // link
  logic next_link_west_valid;
  logic next_link_east_valid;
  logic [FLIT_WIDTH-1:0] next_link_west_flit;
  logic [FLIT_WIDTH-1:0] next_link_east_flit;
  logic [FLIT_WIDTH:0] link_east_history [4];
  logic [FLIT_WIDTH:0] link_west_history [4];
  int link_known_cycles;
  bit link_match [4];
  int link_valid_percent;

  // traffic
  bit traffic_on;
  int issue_percent;
  logic [43:0] home_pool [$];
  logic [43:0] foreign_pool [$];
  int salt_counter;

  function automatic void queue_message(message_t message);
    int network = network_of(message.opcode);
    int count = flit_count(message.opcode);
    for (int i = 0; i < count; i++) begin
      ingress_entry_t entry;
      entry.flit = make_flit(message, i);
      entry.message = message;
      entry.index = 2'(i);
      entry.count = 2'(count);
      ingress[network].push(entry);
    end
  endfunction

  function automatic void move_outbox();
    for (int i = 0; i < model.outbox.size(); ) begin
      if (model.outbox_due[i] <= cycle) begin
        queue_message(model.outbox[i]);
        model.outbox.delete(i);
        model.outbox_due.delete(i);
      end else i++;
    end
  endfunction

  function automatic void clear_router();
    for (int n = 0; n < 3; n++) begin
      ingress[n].clear();
      ingress_credits[n] = 0;
      credits_returned[n] = 0;
      egress_outstanding[n] = 0;
      credit_due[n].clear();
      egress_blocked[n] = 0;
      egress_busy[n] = 0;
      egress_stall_history[n] = 0;
    end
    first_credit_cycle = -1;
  endfunction

  // one egress flit from the bank
  function automatic void egress_flit(int network, logic [FLIT_WIDTH-1:0] flit);
    logic [7:0] dest;
    logic [7:0] src;
    logic [5:0] opcode;
    logic [7:0] txn;
    logic [1:0] seq;
    logic [255:0] body;
    {dest, src, opcode, txn, seq, body} = flit;
    if (trace)
      $display("%t cycle %0d out %0d: %s dest %0d txn %0d seq %0d body %h", $realtime, cycle,
               network, opcode_name(opcode), dest, txn, seq, body[63:0]);
    egress_flits[network]++;
    egress_outstanding[network]++;
    if (egress_outstanding[network] > ROUTER_DEPTH)
      fail($sformatf("network %0d sent a flit with no credit left", network));
    if (egress_block[network]) egress_blocked[network]++;
    else begin
      int due = cycle + random_range(credit_delay_min, credit_delay_max);
      if (credit_due[network].size() > 0 && credit_due[network].back() > due)
        due = credit_due[network].back();
      credit_due[network].push(due);
    end

    if (!egress_busy[network]) begin
      message_t message;
      message = '0;
      message.dest = dest;
      message.src = src;
      message.opcode = opcode;
      message.txn = txn;
      egress_first_cycle[network] = cycle - 1;
      if (!known_opcode(opcode)) begin
        fail($sformatf("flit with unknown opcode %0d on network %0d", opcode, network));
        return;
      end
      if (has_head(opcode)) begin
        if (seq != SEQ_HEAD)
          fail($sformatf("%s starts with sequence %0d", opcode_name(opcode), seq));
        message.addr = body[BODY_ADDR_LSB +: ADDR_WIDTH];
        message.requester = body[BODY_REQUESTER_LSB +: 8];
        message.request_txn = body[BODY_REQ_TXN_LSB +: 8];
        if (body[255:60] != 0 || body[5:0] != 0)
          fail($sformatf("head of %s has stray body bits %h", opcode_name(opcode), body));
        egress_remaining[network] = has_beats(opcode) ? 2 : 0;
        egress_beat[network] = 0;
      end else begin
        if (seq != SEQ_BEAT0)
          fail($sformatf("%s starts with sequence %0d", opcode_name(opcode), seq));
        message.data[255:0] = body;
        egress_remaining[network] = 1;
        egress_beat[network] = 1;
      end
      egress_message[network] = message;
      if (egress_remaining[network] == 0) model.bank_message(message, network, cycle - 1);
      else egress_busy[network] = 1;
    end else begin
      message_t message = egress_message[network];
      if (dest != message.dest || src != message.src || opcode != message.opcode ||
          txn != message.txn)
        fail($sformatf("flit of %s (dest %0d txn %0d) interleaved into %s", opcode_name(opcode),
                       dest, txn, describe(message)));
      if (seq != 2'(egress_beat[network] + 1))
        fail($sformatf("beat of %s has sequence %0d", opcode_name(opcode), seq));
      message.data[256*egress_beat[network] +: 256] = body;
      egress_beat[network]++;
      egress_remaining[network]--;
      egress_message[network] = message;
      if (egress_remaining[network] == 0) begin
        egress_busy[network] = 0;
        model.bank_message(message, network, egress_first_cycle[network]);
      end
    end
  endfunction

  // Credits the bank holds for certain, leaving out the pulses of the last three cycles that it
  // may not have counted yet.
  function automatic int bank_credits_lagging(int network);
    int recent = 0;
    for (int i = 0; i < credit_pulses[network].size(); i++)
      if (credit_pulses[network].get(i) > cycle - 4) recent++;
    return ROUTER_DEPTH - egress_outstanding[network] - recent;
  endfunction

  function automatic void sample_mesh();
    for (int n = 0; n < 3; n++) begin
      bit quiet_required = (core_reset_edges >= 2) && !bank_live;
      if (quiet_required && out_valid[n])
        fail($sformatf("network %0d valid while in reset or before credits", n));
      if (out_valid[n] && !quiet_required && router_rst_n) egress_flit(n, out_flit[n]);
      else if (egress_busy[n] && !out_valid[n]) begin
        if (egress_outstanding[n] < ROUTER_DEPTH && bank_credits_lagging(n) > 0)
          egress_stall_history[n]++;
        else egress_stall_history[n] = 0;
        if (egress_stall_history[n] == 1)
          fail($sformatf("gap inside %s on network %0d while credits were free",
                         describe(egress_message[n]), n));
      end
      if (out_valid[n]) egress_stall_history[n] = 0;

      if (in_credit[n] === 1'b1 && core_reset_edges >= 2) begin
        if (!rst_n || (core_release_cycle >= 0 && cycle < core_release_cycle + SETS))
          fail($sformatf("credit on network %0d before the directory sweep ended", n));
        if (hold_expected)
          fail($sformatf("credit on network %0d while HOLD is set", n));
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
        credits_total[n]++;
        if (router_rst_n) begin
          ingress_credits[n]++;
          credits_returned[n]++;
          if (ingress_credits[n] > INGRESS_DEPTH)
            fail($sformatf("network %0d returned more credits than it has slots", n));
        end
      end
    end

    if (!bank_live && first_credit_cycle >= 0) begin
      if (credits_returned[0] >= INGRESS_DEPTH && credits_returned[1] >= INGRESS_DEPTH &&
          credits_returned[2] >= INGRESS_DEPTH)
        bank_live = 1;
      else if (cycle > first_credit_cycle + 2 * INGRESS_DEPTH + 4)
        fail($sformatf("first credits incomplete: %0d %0d %0d", credits_returned[0],
                       credits_returned[1], credits_returned[2]));
    end
  endfunction

  function automatic void drive_mesh();
    for (int n = 0; n < 3; n++) begin
      next_in_valid[n] = 0;
      next_out_credit[n] = 0;
      if (!router_rst_n) begin
        if (garbage_in_reset && !rst_n) begin
          message_t message;
          message = '0;
          message.opcode = (n == 0) ? OP_GETS : (n == 1) ? OP_SNP_ACK : OP_REP_INV;
          message.dest = 8'(bank_id);
          message.src = 8'(random_range(128, 191));
          message.addr = make_addr(7'(bank_id), 7'(random32()), 24'(random32()));
          next_in_valid[n] = chance(50);
          next_in_flit[n] = make_flit(message, 0);
        end
        continue;
      end
      if (ingress_credits[n] > 0 && ingress[n].size() > 0 && !ingress_hold[n] &&
          !(ingress_gap_percent > 0 && chance(ingress_gap_percent))) begin
        ingress_entry_t entry;
        entry = ingress[n].pop();
        next_in_valid[n] = 1;
        next_in_flit[n] = entry.flit;
        ingress_credits[n]--;
        if (entry.index == 0) model.ingress_start(entry.message, n, cycle);
        if (trace && entry.index == 0)
          $display("%t cycle %0d in  %0d: %s", $realtime, cycle, n, describe(entry.message));
        if (entry.index == entry.count - 1) model.ingress_end(entry.message, n, cycle);
      end else begin
        next_in_flit[n] = {random32(), 256'(0)};
      end
      if (credit_due[n].size() > 0 && credit_due[n].front() <= cycle) begin
        void'(credit_due[n].pop());
        next_out_credit[n] = 1;
        egress_outstanding[n]--;
        credit_pulses[n].push(cycle);
        if (credit_pulses[n].size() > 4) void'(credit_pulses[n].pop());
      end
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // link stage: outputs must equal the inputs of one cycle before

  function automatic logic [FLIT_WIDTH-1:0] random_flit();
    logic [FLIT_WIDTH-1:0] flit;
    for (int i = 0; i < 9; i++) flit[32*i +: 32] = random32();
    return flit;
  endfunction

  function automatic void sample_link();
    logic [FLIT_WIDTH:0] east_now = {link_east_out_valid, link_east_out_flit};
    logic [FLIT_WIDTH:0] west_now = {link_west_out_valid, link_west_out_flit};
    for (int k = 3; k > 0; k--) begin
      link_east_history[k] = link_east_history[k - 1];
      link_west_history[k] = link_west_history[k - 1];
    end
    link_east_history[0] = {link_west_in_valid, link_west_in_flit};
    link_west_history[0] = {link_east_in_valid, link_east_in_flit};
    link_known_cycles++;
    if (link_known_cycles < 5) return;
    for (int k = 0; k < 4; k++)
      if (east_now !== link_east_history[k] || west_now !== link_west_history[k])
        link_match[k] = 0;
    if (east_now !== link_east_history[1])
      fail($sformatf("eastbound link out %h, expected %h", east_now, link_east_history[1]));
    if (west_now !== link_west_history[1])
      fail($sformatf("westbound link out %h, expected %h", west_now, link_west_history[1]));
  endfunction

  function automatic void drive_link();
    next_link_west_valid = chance(link_valid_percent);
    next_link_east_valid = chance(link_valid_percent);
    next_link_west_flit = random_flit();
    next_link_east_flit = random_flit();
  endfunction

  // ------------------------------------------------------------------------------------------
  // random traffic

  function automatic void random_traffic_step();
    int kind;
    if (!chance(issue_percent)) return;
    kind = random_range(0, 99);
    if (kind < 72 && home_pool.size() > 0) begin
      int core = random_range(0, CORES - 1);
      logic [43:0] addr = home_pool[random_range(0, home_pool.size() - 1)];
      line_record record = model.line(addr);
      int state = record.core_state[core];
      int choice = random_range(0, 99);
      if (state == CORE_INVALID) begin
        if (model.may_request(core, addr))
          void'(model.core_request(core, addr, choice < 65 ? OP_GETS : OP_GETX));
      end else if (state == CORE_SHARED) begin
        if (choice < 30 && model.may_request(core, addr))
          void'(model.core_request(core, addr, OP_UPGR));
        else if (choice < 60 && model.may_evict(core, addr))
          void'(model.evict(core, addr));
      end else begin
        if (choice < 40 && !model.core_busy_on(core, addr)) model.core_write(core, addr);
        else if (choice < 75 && model.may_evict(core, addr)) void'(model.evict(core, addr));
      end
    end else if (kind < 90 && foreign_pool.size() > 0) begin
      int core = model.home_cluster * 8 + random_range(0, 7);
      logic [43:0] addr = foreign_pool[random_range(0, foreign_pool.size() - 1)];
      int choice = random_range(0, 99);
      if (model.may_request(core, addr))
        void'(model.core_request(core, addr, choice < 80 ? OP_GETS :
                                             choice < 90 ? OP_GETX : OP_UPGR));
    end else if (foreign_pool.size() > 0) begin
      logic [43:0] addr = foreign_pool[random_range(0, foreign_pool.size() - 1)];
      if (chance(60)) model.foreign_fill(addr);
      else void'(model.foreign_write(addr));
    end
  endfunction

  // ------------------------------------------------------------------------------------------
  // core clock step

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;
      model.cycle = cycle;

      if (!rst_n) core_reset_edges++;
      if (rst_n && core_reset_edges > 0 && core_release_cycle < 0) core_release_cycle = cycle;

      sample_mesh();
      sample_link();
      model.tick();
      if (traffic_on) random_traffic_step();
      move_outbox();
      drive_mesh();
      drive_link();
    end
  end

  always @(negedge clk) begin
    in_valid <= next_in_valid;
    for (int n = 0; n < 3; n++) in_flit[n] <= next_in_flit[n];
    out_credit <= next_out_credit;
    link_west_in_valid <= next_link_west_valid;
    link_east_in_valid <= next_link_east_valid;
    link_west_in_flit <= next_link_west_flit;
    link_east_in_flit <= next_link_east_flit;
  end

  // ------------------------------------------------------------------------------------------
  // ring master

  int ring_cycle;
  int ring_reset_edges;
  int ring_accept_from;
  bit ring_command;
  bit ring_command_write;
  logic [7:0] ring_command_register;
  logic [31:0] ring_command_data;
  logic [6:0] ring_command_bank;
  bit ring_waiting;
  int ring_request_cycle;
  bit ring_answered;
  logic [1:0] ring_answer_status;
  logic [31:0] ring_answer_data;
  int ring_answer_latency;
  logic [RING_WIDTH-1:0] ring_request_frame;
  logic [RING_WIDTH-1:0] ring_inject [$];
  logic [RING_WIDTH:0] ring_expect [$];
  int ring_expect_cycle [$];
  logic next_ring_valid;
  logic [RING_WIDTH-1:0] next_ring_data;
  bit ring_drop_all;

  function automatic logic [RING_WIDTH-1:0] ring_frame(logic [1:0] kind, logic [6:0] bank,
                                                       bit write, logic [7:0] register,
                                                       logic [1:0] status, logic [31:0] data);
    return {kind, bank, write, register, status, data};
  endfunction

  always @(posedge ring_clk) if (!finished) ring_step();

  function automatic void ring_step();
    begin
      ring_cycle++;
      if (!ring_rst_n) begin
        ring_reset_edges++;
        ring_expect.delete();
        ring_expect_cycle.delete();
        ring_accept_from = -1;
        if (ring_reset_edges >= 2 && ring_out_valid === 1'b1)
          fail("ring output valid while the ring is in reset");
      end else begin
        if (ring_accept_from < 0) ring_accept_from = ring_cycle + 2;

        // forwarded frames first, then the answer
        if (ring_expect.size() > 0 && ring_expect_cycle[0] == ring_cycle) begin
          logic [RING_WIDTH:0] expected;
          expected = ring_expect.pop_front();
          void'(ring_expect_cycle.pop_front());
          if ({ring_out_valid, ring_out_data} !== expected)
            fail($sformatf("ring forwarded %b %h, expected %h", ring_out_valid, ring_out_data,
                           expected[RING_WIDTH-1:0]));
        end else if (ring_out_valid === 1'b1 && ring_reset_edges >= 2) begin
          logic [1:0] kind;
          kind = ring_out_data[RING_KIND_LSB +: 2];
          if (ring_waiting && kind == RING_KIND_RESPONSE &&
              ring_out_data[RING_BANK_LSB +: 7] == ring_request_frame[RING_BANK_LSB +: 7] &&
              ring_out_data[RING_WRITE_BIT] == ring_request_frame[RING_WRITE_BIT] &&
              ring_out_data[RING_REG_LSB +: 8] == ring_request_frame[RING_REG_LSB +: 8]) begin
            ring_waiting = 0;
            ring_answered = 1;
            ring_answer_status = ring_out_data[RING_STATUS_LSB +: 2];
            ring_answer_data = ring_out_data[RING_DATA_LSB +: 32];
            ring_answer_latency = ring_cycle - 1 - ring_request_cycle;
            if (trace)
              $display("%t ring answer %h status %0d data %h after %0d ring cycles", $realtime,
                       ring_out_data[RING_REG_LSB +: 8], ring_answer_status, ring_answer_data,
                       ring_answer_latency);
          end else begin
            fail($sformatf("unexpected ring frame %h", ring_out_data));
          end
        end else if (ring_out_valid !== 1'b0 && ring_reset_edges >= 2) begin
          fail("ring output valid is unknown");
        end
      end

      // drive
      next_ring_valid = 0;
      next_ring_data = {2'b00, 50'(random32())};
      if (ring_command && !ring_waiting) begin
        ring_command = 0;
        ring_request_frame = ring_frame(RING_KIND_REQUEST, ring_command_bank, ring_command_write,
                                        ring_command_register, 2'b00, ring_command_data);
        next_ring_valid = 1;
        next_ring_data = ring_request_frame;
        if (trace)
          $display("%t ring request write %0d register %h data %h", $realtime,
                   ring_command_write, ring_command_register, ring_command_data);
        if (ring_command_bank == cfg_bank_id) begin
          ring_waiting = 1;
          ring_request_cycle = ring_cycle;
        end else begin
          ring_expect.push_back({1'b1, ring_request_frame});
          ring_expect_cycle.push_back(ring_cycle + 2);
          ring_answered = 1;
        end
      end else if (ring_inject.size() > 0) begin
        logic [RING_WIDTH-1:0] frame;
        frame = ring_inject.pop_front();
        next_ring_valid = 1;
        next_ring_data = frame;
        if (ring_rst_n && ring_accept_from >= 0 && ring_cycle + 1 >= ring_accept_from &&
            !ring_drop_all) begin
          ring_expect.push_back({1'b1, frame});
          ring_expect_cycle.push_back(ring_cycle + 2);
        end
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_in_valid <= next_ring_valid;
    ring_in_data <= next_ring_data;
  end

  task automatic ring_access(input bit write, input logic [7:0] register, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data,
                             input int limit = -1);
    int waited = 0;
    bit core_register = !(register inside {REG_ID, REG_HOLD, REG_RING_STATUS});
    if (limit < 0) limit = (!core_register || !rst_n) ? 2 : 16;
    ring_command_write = write;
    ring_command_register = register;
    ring_command_data = data;
    ring_command_bank = cfg_bank_id;
    ring_answered = 0;
    ring_command = 1;
    while (!ring_answered && waited < 60) begin
      ring_step_wait();
      waited++;
    end
    if (!ring_answered) begin
      fail($sformatf("no ring answer for register %h", register));
      ring_waiting = 0;
      status = 2'b11;
      read_data = '0;
      return;
    end
    status = ring_answer_status;
    read_data = ring_answer_data;
    if (ring_answer_latency > limit)
      fail($sformatf("ring answer for register %h took %0d ring cycles (limit %0d)", register,
                     ring_answer_latency, limit));
    if (write && status == RING_OK && read_data != data)
      fail($sformatf("ring write of %h answered with data %h", register, read_data));
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] data,
                            logic [1:0] expected = RING_OK);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(1, register, data, status, read_data);
    if (status !== expected)
      fail($sformatf("ring write %h = %h status %0d, expected %0d", register, data, status,
                     expected));
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value,
                           input logic [1:0] expected = RING_OK);
    logic [1:0] status;
    ring_access(0, register, 0, status, value);
    if (status !== expected)
      fail($sformatf("ring read %h status %0d, expected %0d", register, status, expected));
  endtask

  task automatic ring_expect_read(logic [7:0] register, logic [31:0] expected,
                                  logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    ring_read(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", register, value, expected,
                     mask));
  endtask

  task automatic set_threshold(int value);
    ring_write(REG_CTRL, value);
    model.set_threshold(value);
  endtask

  // ------------------------------------------------------------------------------------------
  // test helpers

  // Test threads act a quarter period after the edge, so their order against the clock
  // process never depends on the simulator.
  task automatic step();
    @(posedge clk);
    #(clock_period * 0.25);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic ring_step_wait(int count = 1);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  function automatic bit router_idle();
    for (int n = 0; n < 3; n++)
      if (ingress[n].size() != 0 || egress_busy[n] || credit_due[n].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited = 0;
    while (!(model.quiet() && router_idle()) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: %s; queues %0d %0d %0d", model.pending_summary(),
                     ingress[0].size(), ingress[1].size(), ingress[2].size()));
    end
    wait_cycles(4);
  endtask

  task automatic wait_done(request_record request, int limit = 3000);
    int waited = 0;
    while (!request.done && waited < limit) begin
      step();
      waited++;
    end
    if (!request.done)
      fail($sformatf("core %0d %s of %h got no answer", request.core, opcode_name(request.opcode),
                     request.addr));
  endtask

  task automatic read_line(int core, logic [43:0] addr);
    request_record request = model.core_request(core, addr, OP_GETS);
    wait_done(request);
  endtask

  task automatic own_line(int core, logic [43:0] addr, bit write = 1);
    line_record record = model.line(addr);
    request_record request;
    request = model.core_request(core, addr,
                                 record.core_state[core] == CORE_SHARED ? OP_UPGR : OP_GETX);
    wait_done(request);
    if (write && record.core_state[core] == CORE_MODIFIED) model.core_write(core, addr);
  endtask

  task automatic evict_line(int core, logic [43:0] addr);
    request_record request = model.evict(core, addr);
    if (request != null) wait_done(request);
  endtask

  function automatic logic [43:0] new_home_line(int set = -1);
    logic [43:0] addr;
    if (set < 0) set = random_range(0, SETS - 1);
    do begin
      salt_counter++;
      addr = make_addr(7'(bank_id), 7'(set), 24'(random32()) ^ 24'(salt_counter));
    end while (model.lines.exists(addr));
    void'(model.line(addr));
    return addr;
  endfunction

  // A line whose home is another bank with this bank's index, so this bank is its local bank.
  function automatic logic [43:0] new_foreign_line(int set = -1);
    logic [43:0] addr;
    int cluster;
    if (set < 0) set = random_range(0, SETS - 1);
    do begin
      cluster = random_range(0, CLUSTERS - 1);
    end while (cluster == bank_id / 16);
    do begin
      salt_counter++;
      addr = make_addr(7'(cluster * 16 + bank_id % 16), 7'(set),
                       24'(random32()) ^ 24'(salt_counter));
    end while (model.lines.exists(addr));
    void'(model.line(addr));
    return addr;
  endfunction

  // A set that holds no line and that no test has taken yet. The draw is bounded, so that a bench
  // that runs out of such sets stops with a message instead of spinning at one simulation time.
  function automatic int fresh_set();
    int set;
    int tries = 0;
    do begin
      set = random_range(0, SETS - 1);
      tries++;
      if (tries > 64 * SETS) $fatal(1, "no empty, unused set found in %0d draws", tries - 1);
    end while (model.set_lines[set] != 0 || used_sets.exists(set));
    used_sets[set] = 1;
    return set;
  endfunction

  // Any set that no test has taken, empty or not.
  function automatic int unused_set();
    int set;
    do set = random_range(0, SETS - 1);
    while (used_sets.exists(set));
    return set;
  endfunction

  function automatic int core_in(int cluster, int index = -1);
    if (index < 0) index = random_range(0, 7);
    return cluster * 8 + index;
  endfunction

  function automatic int other_cluster(int avoid_a, int avoid_b = -1);
    int cluster;
    do cluster = random_range(0, CLUSTERS - 1);
    while (cluster == avoid_a || cluster == avoid_b);
    return cluster;
  endfunction

  function automatic void core_reset_assert();
    rst_n = 0;
    router_rst_n = 0;
    bank_live = 0;
    core_reset_edges = 0;
    core_release_cycle = -1;
    clear_router();
    model.reset_state();
    traffic_on = 0;
    for (int n = 0; n < 3; n++) egress_block[n] = 0;
  endfunction

  // Drive a core reset of the given length, asserted between clock edges.
  task automatic core_reset_pulse(int hold_cycles, int router_offset = 0);
    #(clock_period * 0.37);
    core_reset_assert();
    if (router_offset < 0) begin
      repeat (hold_cycles + router_offset) step();
      #(clock_period * 0.2);
      router_rst_n = 1;
      repeat (-router_offset) step();
    end else begin
      repeat (hold_cycles) step();
    end
    #(clock_period * 0.41);
    rst_n = 1;
    if (router_offset > 0) begin
      repeat (router_offset) step();
      #(clock_period * 0.2);
    end
    router_rst_n = 1;
  endtask

  task automatic wait_live(int limit = 600, bit check_timing = 1);
    int waited = 0;
    while (!bank_live && waited < limit) begin
      step();
      waited++;
    end
    if (!bank_live) fail("the bank did not return its credits");
    else if (check_timing && core_release_cycle >= 0 &&
             first_credit_cycle - core_release_cycle > SETS + 40)
      fail($sformatf("first credit %0d cycles after reset", first_credit_cycle - core_release_cycle));
  endtask

  task automatic ring_reset_pulse(int hold_ring_cycles);
    #1.3;
    ring_rst_n = 0;
    ring_reset_edges = 0;
    ring_waiting = 0;
    ring_step_wait(hold_ring_cycles);
    #2.1;
    ring_rst_n = 1;
    ring_reset_edges = 2;
  endtask

  // power-on: ring out of reset first, then the core
  task automatic bring_up(bit hold = 0);
    garbage_in_reset = 1;
    ring_step_wait(6);
    #2.1;
    ring_rst_n = 1;
    ring_step_wait(4);
    if (hold) begin
      ring_write(REG_HOLD, 1);
      hold_expected = 1;
    end
    ring_expect_read(REG_RING_STATUS, 1, 1);
    step();
    #(clock_period * 0.41);
    rst_n = 1;
    router_rst_n = 1;
    garbage_in_reset = 0;
    if (trace) $display("%t core reset released", $realtime);
    if (!hold) wait_live();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    ring_expect_read(REG_COUNT_RETRIES, model.count_retry);
    ring_expect_read(REG_COUNT_REPLICA_FILLS, model.count_fill);
    ring_expect_read(REG_COUNT_REPLICA_HITS, model.count_replica_hit);
    ring_expect_read(REG_COUNT_PARITY_ERRORS, 0);
    // A retried miss may count as a miss, an owned-line read and a replica hit as read hits,
    // and a replayed or rsp-network lookup as a lookup, so those three get bounds.
    ring_read(REG_COUNT_MISSES, value);
    check(value >= model.count_memory_read && value <= model.count_memory_read + model.count_retry,
          $sformatf("miss counter %0d, %0d memory reads and %0d retries", value,
                    model.count_memory_read, model.count_retry));
    ring_read(REG_COUNT_READ_HITS, value);
    check(value >= model.count_home_hit &&
          value <= model.count_home_hit + model.count_owned_read + model.count_replica_hit,
          $sformatf("read hit counter %0d, %0d home hits, %0d owned reads, %0d replica hits",
                    value, model.count_home_hit, model.count_owned_read,
                    model.count_replica_hit));
    ring_read(REG_COUNT_LOOKUPS, value);
    check(value >= model.messages_in[NETWORK_REQ] + model.messages_in[NETWORK_SNP] &&
          value <= 2 * (model.messages_in[0] + model.messages_in[1] + model.messages_in[2]),
          $sformatf("lookup counter %0d, %0d req, %0d rsp and %0d snp messages", value,
                    model.messages_in[0], model.messages_in[1], model.messages_in[2]));
    ring_expect_read(REG_STATUS, 32'h3, 32'h7f);
  endtask

  // every home line read once more, to catch lost or stale data left behind
  task automatic read_back(logic [43:0] pool [$]);
    foreach (pool[i]) begin
      line_record record = model.line(pool[i]);
      int core = -1;
      for (int c = 0; c < CORES; c++)
        if (record.core_state[c] == CORE_INVALID && model.may_request(c, pool[i])) begin
          core = c;
          break;
        end
      if (core >= 0) void'(model.core_request(core, pool[i], OP_GETS));
    end
    wait_quiet();
  endtask

  // ------------------------------------------------------------------------------------------
  // workload: throughput, latency and the peak power window

  int credit_snapshot [3];

  task automatic start_window();
    for (int n = 0; n < 3; n++) credit_snapshot[n] = credits_total[n];
  endtask

  function automatic int window_credits(int network);
    return credits_total[network] - credit_snapshot[network];
  endfunction

  // Macro instances of one type, in the order of their hierarchical names. The names sort the
  // same way in the RTL and in a flattened netlist (u_way0 to u_way7, u_tag0 and u_tag1,
  // u_dir0 to u_dir3), so index k is data way k, tag macro k or directory file k.
  function automatic void macro_instances(string macro_type, ref int found [$]);
    found.delete();
    foreach (komarom_macro_access_pkg::instance_type[i])
      if (komarom_macro_access_pkg::instance_type[i] == macro_type) begin
        int at = found.size();
        while (at > 0 && komarom_macro_access_pkg::instance_path[found[at - 1]] >
                         komarom_macro_access_pkg::instance_path[i]) at--;
        found.insert(at, i);
      end
  endfunction

  function automatic void macro_snapshot(ref longint unsigned reads [$],
                                         ref longint unsigned writes [$]);
    reads = komarom_macro_access_pkg::reads;
    writes = komarom_macro_access_pkg::writes;
  endfunction

  // Accesses of every instance of one macro type since the snapshot, as FIGUREs, and the
  // busiest instance's accesses per cycle. A two-port register file can read and write in one
  // cycle, and each counts as one access, so its rate can reach 2.
  function automatic real macro_rate(string macro_type, string label, int expected, int cycles,
                                     longint unsigned reads_before [$],
                                     longint unsigned writes_before [$]);
    int found [$];
    longint unsigned busiest = 0;
    macro_instances(macro_type, found);
    check(found.size() == expected, $sformatf("%0d %s instances count accesses, expected %0d",
                                              found.size(), macro_type, expected));
    foreach (found[k]) begin
      int i = found[k];
      longint unsigned reads = komarom_macro_access_pkg::reads[i] - reads_before[i];
      longint unsigned writes = komarom_macro_access_pkg::writes[i] - writes_before[i];
      $display("%s %0d is %s: %0d reads, %0d writes", label, k,
               komarom_macro_access_pkg::instance_path[i], reads, writes);
      $display("FIGURE %s_%0d_accesses %0d", label, k, reads + writes);
      if (reads + writes > busiest) busiest = reads + writes;
    end
    return real'(busiest) / cycles;
  endfunction

  task automatic test_workload();
    logic [43:0] peak_lines [$];
    logic [43:0] owned_lines [$];
    logic [43:0] fill_lines [$];
    int window = 300;
    int lookups;
    int lines_out;
    int lines_in;
    int latency;
    logic [43:0] peak_table [8][8];
    int peak_sets [8];
    longint unsigned peak_reads [$];
    longint unsigned peak_writes [$];
    real peak_start_ns;
    real peak_end_ns;
    real data_rate;
    real tag_rate;
    real dir_rate;
    int out_start;
    int hc;
    request_record paced [$];
    int fill_span;

    link_valid_percent = 100;
    bring_up();
    hc = model.home_cluster;
    credit_delay_min = 1;
    credit_delay_max = 2;

    // lookups that move no data: PUTS of absent lines, replica misses sent on, REP_INV
    ingress_hold[NETWORK_REQ] = 1;
    ingress_hold[NETWORK_SNP] = 1;
    for (int i = 0; i < 420; i++) begin
      if (i % 2 == 0) void'(model.core_request(random_range(0, CORES - 1), new_home_line(), OP_PUTS));
      else void'(model.core_request(core_in(hc, i % 8), new_foreign_line(), OP_GETS));
      model.foreign_invalidate(new_foreign_line());
    end
    wait_cycles(2);
    ingress_hold[NETWORK_REQ] = 0;
    ingress_hold[NETWORK_SNP] = 0;
    wait_cycles(40);
    start_window();
    wait_cycles(window);
    lookups = window_credits(NETWORK_REQ) + window_credits(NETWORK_SNP);
    check(ingress[NETWORK_REQ].size() > 0 && ingress[NETWORK_SNP].size() > 0,
          "lookup traffic ran out before the window closed");
    wait_quiet();

    // Peak window: back-to-back read hits with replicas going out. Eight lines in each of eight
    // sets, which alternate between the tag macros (set bit 6). Each round allocates one line in
    // every set, so that the line of round k takes way k, the lowest free one.
    foreach (peak_sets[s]) begin
      peak_sets[s] = (s % 2) * 64 + (s / 2) * 16 + 3;
      used_sets[peak_sets[s]] = 1;
    end
    for (int way = 0; way < WAYS; way++) begin
      foreach (peak_sets[s]) begin
        peak_table[s][way] = new_home_line(peak_sets[s]);
        void'(model.core_request(0, peak_table[s][way], OP_GETS));
      end
      wait_quiet();
    end

    // Line i is in way i % 8, and each run of eight lines starts one set further on, so
    // consecutive reads change way and tag macro.
    for (int i = 0; i < 64; i++) peak_lines.push_back(peak_table[(i % 8 + i / 8) % 8][i % 8]);
    set_threshold(1);
    ingress_hold[NETWORK_REQ] = 1;
    for (int i = 0; i < 448; i++) begin
      int line_index = i % 64;
      int round = i / 64;
      int core = 1 + (line_index + 13 * round) % 63;
      void'(model.core_request(core, peak_lines[line_index], OP_GETS));
    end
    wait_cycles(2);
    ingress_hold[NETWORK_REQ] = 0;
    wait_cycles(40);
    start_window();
    out_start = model.count_data_s;
    peak_start_ns = $realtime;
    macro_snapshot(peak_reads, peak_writes);
    wait_cycles(window);
    peak_end_ns = $realtime;
    data_rate = macro_rate("fakeram7_256x256", "data_macro", WAYS, window, peak_reads, peak_writes);
    tag_rate = macro_rate("fakeram7_64x256", "tag_macro", 2, window, peak_reads, peak_writes);
    dir_rate = macro_rate("fakeregfile_128x64", "dir_macro", 4, window, peak_reads, peak_writes);
    lines_out = model.count_data_s - out_start;
    check(ingress[NETWORK_REQ].size() > 0, "read traffic ran out before the window closed");
    check(model.count_fill > 0, "no replica fill went out in the peak window");
    wait_quiet();
    set_threshold(3);

    // lines in: PUTX on req and REP_FILL on snp together
    for (int i = 0; i < 150; i++) begin
      logic [43:0] addr = new_home_line(unused_set());
      owned_lines.push_back(addr);
      void'(model.core_request(random_range(0, CORES - 1), addr, OP_GETX));
    end
    wait_quiet();
    foreach (owned_lines[i]) begin
      line_record record = model.line(owned_lines[i]);
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] == CORE_MODIFIED) model.core_write(core, owned_lines[i]);
    end
    for (int i = 0; i < 150; i++) fill_lines.push_back(new_foreign_line(unused_set()));
    ingress_hold[NETWORK_REQ] = 1;
    ingress_hold[NETWORK_SNP] = 1;
    foreach (owned_lines[i]) begin
      line_record record = model.line(owned_lines[i]);
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] == CORE_MODIFIED) void'(model.evict(core, owned_lines[i]));
      model.foreign_fill(fill_lines[i]);
    end
    wait_cycles(2);
    ingress_hold[NETWORK_REQ] = 0;
    ingress_hold[NETWORK_SNP] = 0;
    wait_cycles(40);
    start_window();
    wait_cycles(window);
    lines_in = window_credits(NETWORK_REQ) + window_credits(NETWORK_SNP);
    check(ingress[NETWORK_REQ].size() > 0 && ingress[NETWORK_SNP].size() > 0,
          "write-back and fill traffic ran out before the window closed");
    wait_quiet();

    // Memory fills: one miss every two cycles, the rate rsp can carry. A miss that finds the
    // table full is retried, as the specification allows, so the figure shows the rate that the
    // table sustains. A new line takes the lowest free way, so each miss goes to a set whose next
    // free way differs from the last few, which spreads the fills over the data macros as traffic
    // would. The figure is the rate of the answers from the 40th request to the 190th.
    begin
      int home_count [SETS];
      int total_count [SETS];
      foreach (home_count[set]) begin
        home_count[set] = 0;
        total_count[set] = 0;
      end
      foreach (model.lines[addr])
        if (model.lines[addr].ever_allocated || model.lines[addr].ever_filled) begin
          total_count[set_of(addr)]++;
          if (model.lines[addr].home) home_count[set_of(addr)]++;
        end
      for (int i = 0; i < 230; i++) begin
        request_record request;
        int set = -1;
        for (int tries = 0; tries < 400 && set < 0; tries++) begin
          int candidate = random_range(0, SETS - 1);
          if (home_count[candidate] == i % 4 && total_count[candidate] < WAYS - 1) set = candidate;
        end
        for (int candidate = 0; candidate < SETS && set < 0; candidate++)
          if (total_count[candidate] < WAYS - 1) set = candidate;
        home_count[set]++;
        total_count[set]++;
        request = model.core_request(random_range(0, CORES - 1), new_home_line(set), OP_GETS);
        paced.push_back(request);
        wait_cycles(2);
      end
    end
    wait_quiet();
    fill_span = paced[189].first_beat_cycle - paced[40].first_beat_cycle;

    // uncontended read hits, at the home and at a replica
    latency = 0;
    for (int i = 0; i < 4; i++) begin
      request_record request;
      request = model.core_request(core_in(hc, i), peak_lines[10 + i], OP_GETS);
      request.expect_no_retry = 1;
      wait_done(request);
      wait_cycles(10);
      if (request.first_beat_cycle - request.port_cycle > latency)
        latency = request.first_beat_cycle - request.port_cycle;
      request = model.core_request(core_in(hc, i), fill_lines[20 + i], OP_GETS);
      request.expect_no_retry = 1;
      wait_done(request);
      wait_cycles(10);
      if (request.forwarded) fail($sformatf("GETS of replica %h was sent on", fill_lines[20 + i]));
      if (request.first_beat_cycle - request.port_cycle > latency)
        latency = request.first_beat_cycle - request.port_cycle;
    end
    check(latency <= 6, $sformatf("read hit latency %0d cycles", latency));
    wait_quiet();

    $display("FIGURE ingress_depth %0d", INGRESS_DEPTH);
    $display("FIGURE lookups_per_100_cycles %0.1f", 100.0 * lookups / window);
    $display("FIGURE lines_out_per_100_cycles %0.1f", 100.0 * lines_out / window);
    $display("FIGURE lines_in_per_100_cycles %0.1f", 100.0 * lines_in / 3.0 / window);
    $display("FIGURE memory_fills_per_100_cycles %0.1f", 100.0 * 149 / fill_span);
    $display("FIGURE read_hit_latency_cycles %0d", latency);
    $display("FIGURE link_latency_cycles %0d", link_latency());
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
    $display("FIGURE data_macro_access_rate %0.4f", data_rate);
    $display("FIGURE tag_macro_access_rate %0.4f", tag_rate);
    $display("FIGURE dir_macro_access_rate %0.4f", dir_rate);
    begin
      int scale = INGRESS_DEPTH < 4 ? INGRESS_DEPTH : 4;
      check(lookups * 4 >= window * scale, $sformatf("%0d lookups in %0d cycles", lookups, window));
      check(lines_out * 2 * 4 >= window * scale,
            $sformatf("%0d lines out in %0d cycles", lines_out, window));
      check(lines_in * 2 * 4 >= 3 * window * scale,
            $sformatf("%0d flits of lines in over %0d cycles", lines_in, window));
    end
  endtask

  function automatic int link_latency();
    for (int k = 0; k < 4; k++) if (link_match[k]) return k;
    return -1;
  endfunction

  // ------------------------------------------------------------------------------------------
  // latency and directed protocol cases

  task automatic test_latency();
    int hc;
    int remote;
    logic [43:0] line_a;
    logic [43:0] line_b;
    logic [43:0] foreign;
    request_record request;
    int start;

    bring_up();
    hc = model.home_cluster;
    remote = other_cluster(hc);
    credit_delay_min = 1;
    credit_delay_max = 1;
    model.log_enable = 1;

    // miss, then uncontended hits from the home's cluster and a remote one
    line_a = new_home_line();
    start = model.log_message.size();
    request = model.core_request(core_in(hc, 0), line_a, OP_GETS);
    request.expect_no_retry = 1;
    wait_done(request);
    check(model.find(OP_MEM_RD, line_a, 192 + bank_id % 8, start) >= 0, "miss sent no MEM_RD");
    for (int i = 1; i < 4; i++) begin
      request = model.core_request(core_in(i == 2 ? remote : hc, i), line_a, OP_GETS);
      request.expect_no_retry = 1;
      wait_done(request);
      wait_cycles(8);
      check(request.first_beat_cycle - request.port_cycle <= 6,
            $sformatf("read hit answered after %0d cycles",
                      request.first_beat_cycle - request.port_cycle));
    end
    check(model.count(OP_MEM_RD, line_a, start) == 1, "read hit went to memory");

    // threshold 3: the third read of a remote cluster sends the fill
    line_b = new_home_line();
    start = model.log_message.size();
    for (int i = 0; i < 5; i++) begin
      read_line(core_in(remote, i), line_b);
      wait_cycles(6);
      check(model.count(OP_REP_FILL, line_b, start) == (i >= 2 ? 1 : 0) + (i >= 4 ? 1 : 0),
            $sformatf("after read %0d of cluster %0d, %0d fills", i + 1, remote,
                      model.count(OP_REP_FILL, line_b, start)));
    end
    check(model.find(OP_REP_FILL, line_b, remote * 16 + bank_id % 16, start) >= 0,
          "fill went to the wrong bank");

    // the home's own cluster never gets a fill, and threshold 0 sends none
    start = model.log_message.size();
    for (int i = 0; i < 4; i++) read_line(core_in(hc, 4 + i), line_b);
    set_threshold(0);
    for (int i = 5; i < 8; i++) read_line(core_in(remote, i), line_b);
    wait_cycles(10);
    check(model.count(OP_REP_FILL, line_b, start) == 0, "fill sent to the home cluster or with threshold 0");
    set_threshold(1);
    start = model.log_message.size();
    read_line(core_in(other_cluster(hc, remote), 0), line_b);
    wait_cycles(10);
    check(model.count(OP_REP_FILL, line_b, start) == 1, "threshold 1 sent no fill on a read hit");
    set_threshold(3);

    // write to a line with sharers and replicas: REP_INV, then SNP_INV to every sharer
    start = model.log_message.size();
    own_line(core_in(hc, 0), line_b);
    begin
      int first_snoop = -1;
      int last_invalidate = -1;
      for (int i = start; i < model.log_message.size(); i++) begin
        if (model.log_message[i].opcode == OP_SNP_INV && first_snoop < 0) first_snoop = i;
        if (model.log_message[i].opcode == OP_REP_INV) last_invalidate = i;
      end
      check(last_invalidate >= 0, "write to a replicated line sent no REP_INV");
      check(first_snoop > last_invalidate, "SNP_INV went out before the last REP_INV");
      check(model.find(OP_SNP_INV, line_b, 200 + remote, start) >= 0, "sharer cluster not snooped");
      check(model.find(OP_SNP_INV, line_b, 200 + hc, start) >= 0, "writer's own cluster not snooped");
    end

    // owned line read by another cluster: SNP_SHR to the owner, data from the owner
    start = model.log_message.size();
    read_line(core_in(remote, 0), line_b);
    check(model.find(OP_SNP_SHR, line_b, 200 + hc, start) >= 0, "owned line read without SNP_SHR");

    // GETX with no sharers is answered at once
    line_a = new_home_line();
    read_line(core_in(remote, 1), line_a);
    evict_line(core_in(remote, 1), line_a);
    start = model.log_message.size();
    request = model.core_request(core_in(remote, 2), line_a, OP_GETX);
    request.expect_no_retry = 1;
    wait_done(request);
    check(request.answer == OP_DATA_X, "GETX with no sharers not answered with DATA_X");
    check(model.find(OP_SNP_INV, line_a, -1, start) < 0, "GETX with no sharers snooped");
    model.core_write(core_in(remote, 2), line_a);

    // write-back, then a read served from the written data
    evict_line(core_in(remote, 2), line_a);
    read_line(core_in(hc, 3), line_a);

    // a PUTX from a cluster that does not own the line is acknowledged and its data dropped
    begin
      int stranger = core_in(other_cluster(hc, remote), 0);
      model.line(line_a).core_data[stranger] = random_line();
      request = model.core_request(stranger, line_a, OP_PUTX);
      wait_done(request);
      check(request.answer == OP_PUT_ACK, "PUTX of a non-owner not acknowledged");
      read_line(core_in(remote, 4), line_a);
    end

    // UPGR from the only sharer gets GRANT
    line_a = new_home_line();
    read_line(core_in(remote, 3), line_a);
    request = model.core_request(core_in(remote, 3), line_a, OP_UPGR);
    wait_done(request);
    check(request.answer == OP_GRANT, "UPGR of a sharer not answered with GRANT");
    model.core_write(core_in(remote, 3), line_a);
    evict_line(core_in(remote, 3), line_a);

    // replica hit, its latency, and requests for another home's line sent on unchanged
    foreign = new_foreign_line();
    request = model.core_request(core_in(hc, 1), foreign, OP_GETS);
    wait_done(request);
    check(request.forwarded, "GETS of a line with no replica was not sent on");
    model.foreign_fill(foreign);
    wait_quiet();
    for (int i = 2; i < 5; i++) begin
      request = model.core_request(core_in(hc, i), foreign, OP_GETS);
      request.expect_no_retry = 1;
      wait_done(request);
      wait_cycles(8);
      check(!request.forwarded, "replica hit was sent on");
      check(request.first_beat_cycle - request.port_cycle <= 6,
            $sformatf("replica hit answered after %0d cycles",
                      request.first_beat_cycle - request.port_cycle));
    end
    request = model.core_request(core_in(hc, 5), foreign, OP_GETX);
    wait_done(request);
    check(request.forwarded, "GETX of another home's line was not sent on");
    request = model.core_request(core_in(hc, 6), foreign, OP_UPGR);
    wait_done(request);
    check(request.forwarded, "UPGR of another home's line was not sent on");
    request = model.core_request(core_in(hc, 7), foreign, OP_GETS);
    wait_done(request);
    check(request.forwarded, "GETS after the replica was invalidated was not sent on");

    // a REP_INV that finds nothing is still acknowledged
    model.foreign_invalidate(new_foreign_line());
    wait_quiet();

    // With snp egress full the fill is skipped and the count keeps its value, so the first
    // read after the egress drains sends it.
    begin
      int third = other_cluster(hc, remote);
      logic [43:0] fillers [6];
      line_a = new_home_line();
      read_line(core_in(remote, 0), line_a);
      set_threshold(1);
      for (int i = 0; i < 6; i++) begin
        fillers[i] = new_home_line();
        read_line(core_in(third, i), fillers[i]);
      end
      egress_block[NETWORK_SNP] = 1;
      for (int i = 0; i < 6; i++) read_line(core_in(third, (i + 1) % 8), fillers[i]);
      set_threshold(3);
      start = model.log_message.size();
      for (int i = 1; i < 6; i++) read_line(core_in(remote, i), line_a);
      check(model.count(OP_REP_FILL, line_a, start) == 0, "fill sent while snp egress was full");
      egress_block[NETWORK_SNP] = 0;
      for (int i = 0; i < egress_blocked[NETWORK_SNP]; i++)
        credit_due[NETWORK_SNP].push(cycle + 1 + i);
      egress_blocked[NETWORK_SNP] = 0;
      wait_quiet();
      start = model.log_message.size();
      read_line(core_in(remote, 6), line_a);
      wait_cycles(10);
      check(model.count(OP_REP_FILL, line_a, start) == 1,
            "the first read after skipped fills sent no fill");
    end

    // PUTS of a line the home does not hold
    request = model.core_request(core_in(remote, 5), new_home_line(), OP_PUTS);
    wait_done(request);
    check(request.answer == OP_PUT_ACK, "PUTS of an absent line not acknowledged");
    wait_quiet();
    check_counters();
  endtask

  // ------------------------------------------------------------------------------------------
  // random mixed traffic

  task automatic test_random();
    int hc;
    int crowded_set;
    int threshold;
    logic [31:0] value;

    bring_up();
    hc = model.home_cluster;
    threshold = seed % 4;
    if (threshold != 3) set_threshold(threshold);
    model.snoop_delay_min = 1;
    model.snoop_delay_max = 12;
    model.replica_ack_delay_min = 1;
    model.replica_ack_delay_max = 20;
    model.retry_delay_min = 4;
    model.retry_delay_max = 40;
    model.auto_write_percent = 60;
    model.remote_serving = 1;
    model.core_request_limit = 3;
    credit_delay_min = 1;
    credit_delay_max = 6;
    ingress_gap_percent = 15;
    issue_percent = 45;

    crowded_set = random_range(0, SETS - 1);
    for (int i = 0; i < 11; i++) home_pool.push_back(new_home_line(crowded_set));
    for (int i = 0; i < 14; i++) home_pool.push_back(new_home_line((crowded_set + 1 + i / 2) % SETS));
    for (int i = 0; i < 3; i++) foreign_pool.push_back(new_foreign_line(crowded_set));
    for (int i = 0; i < 5; i++) foreign_pool.push_back(new_foreign_line((crowded_set + 20 + i) % SETS));

    // From seed 4 on the traffic is denser and every network's credits stall in turn.
    if (seed >= 4) begin
      issue_percent = 85;
      model.core_request_limit = 5;
      credit_delay_max = 10;
      for (int i = 0; i < 6; i++) foreign_pool.push_back(new_foreign_line(random_range(0, SETS - 1)));
    end
    traffic_on = 1;
    for (int phase = 0; phase < 5; phase++) begin
      int network = seed >= 4 ? phase % 3 : NETWORK_RSP;
      wait_cycles(700);
      egress_block[network] = 1;
      wait_cycles(60);
      egress_block[network] = 0;
      for (int i = 0; i < egress_blocked[network]; i++)
        credit_due[network].push(cycle + 1 + i);
      egress_blocked[network] = 0;
    end
    traffic_on = 0;
    wait_quiet(8000);
    model.remote_serving = 0;
    read_back(home_pool);
    for (int n = 0; n < 3; n++)
      check(ingress_credits[n] == INGRESS_DEPTH,
            $sformatf("network %0d holds %0d credits when idle", n, ingress_credits[n]));
    check_counters();
  endtask

  // ------------------------------------------------------------------------------------------
  // directed races

  task automatic test_races();
    int hc;
    int remote;
    int other;
    logic [43:0] line_a;
    logic [43:0] line_b;
    logic [43:0] victim;
    logic [43:0] fresh;
    logic [43:0] set_lines [$];
    logic [43:0] spread [$];
    logic [43:0] busy_lines [8];
    request_record first;
    request_record second;
    int start;

    bring_up();
    hc = model.home_cluster;
    remote = other_cluster(hc);
    other = other_cluster(hc, remote);
    credit_delay_min = 1;
    credit_delay_max = 2;
    model.log_enable = 1;

    // R1: an allocation, then a hit in another set of the same tag macro one to four cycles later
    for (int gap = 0; gap < 5; gap++) begin
      int set_hit = random_range(0, 63) + (gap % 2) * 64;
      int set_miss = (set_hit + 5 + gap) % 64 + (gap % 2) * 64;
      line_a = new_home_line(set_hit);
      read_line(core_in(remote, 0), line_a);
      wait_quiet();
      line_b = new_home_line(set_miss);
      start = model.log_message.size();
      ingress_hold[NETWORK_REQ] = 1;
      first = model.core_request(core_in(hc, 1), line_b, OP_GETS);
      for (int i = 0; i < gap; i++)
        void'(model.core_request(core_in(other, i), new_home_line(set_miss ^ 64), OP_PUTS));
      second = model.core_request(core_in(hc, 2), line_a, OP_GETS);
      second.expect_no_retry = 1;
      wait_cycles(2);
      ingress_hold[NETWORK_REQ] = 0;
      wait_done(second);
      wait_done(first);
      check(model.count(OP_MEM_RD, line_a, start) == 0, "hit in the other set went to memory");
      read_line(core_in(other, 7), line_b);
      check(model.count(OP_MEM_RD, line_b, start) == 1, "allocated tag was lost");
      wait_quiet();
    end

    // two allocating lookups of one set, one to three cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      int set = random_range(0, SETS - 1);
      line_a = new_home_line(set);
      line_b = new_home_line(set);
      start = model.log_message.size();
      ingress_hold[NETWORK_REQ] = 1;
      first = model.core_request(core_in(hc, 3), line_a, OP_GETS);
      for (int i = 0; i < gap; i++)
        void'(model.core_request(core_in(other, i), new_home_line(set ^ 64), OP_PUTS));
      second = model.core_request(core_in(remote, 3), line_b, OP_GETX);
      wait_cycles(2);
      ingress_hold[NETWORK_REQ] = 0;
      wait_done(first);
      wait_done(second);
      model.core_write(core_in(remote, 3), line_b);
      wait_quiet();
      read_line(core_in(other, 4), line_a);
      read_line(core_in(other, 5), line_b);
      check(model.count(OP_MEM_RD, line_a, start) == 1 && model.count(OP_MEM_RD, line_b, start) == 1,
            $sformatf("one of two lines allocated %0d cycles apart was lost", gap + 1));
    end

    // R3: the read that reaches the threshold, then a write at once. In the later variants the
    // data path is busy with other read hits and the credits come back slowly, so the fill may
    // be skipped, but one that goes out must still precede the write's REP_INV.
    for (int i = 0; i < 8; i++) begin
      busy_lines[i] = new_home_line();
      read_line(core_in(hc, i), busy_lines[i]);
    end
    for (int variant = 0; variant < 12; variant++) begin
      int fill;
      int invalidate;
      line_a = new_home_line();
      read_line(core_in(remote, 0), line_a);
      read_line(core_in(remote, 1), line_a);
      start = model.log_message.size();
      ingress_hold[NETWORK_REQ] = 1;
      if (variant >= 4) begin
        credit_delay_min = variant >= 8 ? 1 : 4;
        credit_delay_max = variant >= 8 ? 2 : 8;
        for (int i = 0; i < 8; i++)
          void'(model.core_request(core_in((hc + 1 + i % 7) % 8, variant % 8), busy_lines[i],
                                   OP_GETS));
      end
      first = model.core_request(core_in(remote, 2), line_a, OP_GETS);
      for (int i = 0; i < variant % 4; i++)
        void'(model.core_request(core_in(other, i), new_home_line(), OP_PUTS));
      second = model.core_request(core_in(variant % 2 ? hc : other, 0), line_a, OP_GETX);
      wait_cycles(2);
      ingress_hold[NETWORK_REQ] = 0;
      wait_done(first);
      wait_done(second);
      wait_quiet();
      credit_delay_min = 1;
      credit_delay_max = 2;
      fill = model.find(OP_REP_FILL, line_a, remote * 16 + bank_id % 16, start);
      invalidate = model.find(OP_REP_INV, line_a, remote * 16 + bank_id % 16, start);
      if (variant < 4) check(fill >= 0, "threshold read sent no fill");
      if (fill >= 0)
        check(invalidate > fill, "the write did not invalidate the fill sent just before it");
    end

    // R4: two cores of one cluster share a line and one of them writes
    line_a = new_home_line();
    read_line(core_in(remote, 0), line_a);
    read_line(core_in(remote, 1), line_a);
    start = model.log_message.size();
    own_line(core_in(remote, 0), line_a);
    check(model.find(OP_SNP_INV, line_a, 200 + remote, start) >= 0, "the writer's cluster was not snooped");
    read_line(core_in(remote, 1), line_a);
    line_a = new_home_line();
    read_line(core_in(hc, 0), line_a);
    read_line(core_in(hc, 1), line_a);
    own_line(core_in(hc, 2), line_a);

    // R5: a refetch while a write waits for a slow REP_ACK
    line_a = new_home_line();
    set_threshold(1);
    read_line(core_in(remote, 0), line_a);
    read_line(core_in(remote, 1), line_a);
    read_line(core_in(other, 0), line_a);
    set_threshold(3);
    model.replica_ack_delay_min = 40;
    model.replica_ack_delay_max = 40;
    model.remote_serving = 1;
    start = model.log_message.size();
    first = model.core_request(core_in(hc, 0), line_a, OP_GETX);
    wait_cycles(15);
    second = model.core_request(core_in(remote, 5), line_a, OP_GETS);
    wait_done(first);
    wait_done(second);
    model.replica_ack_delay_min = 1;
    model.replica_ack_delay_max = 4;
    model.remote_serving = 0;
    wait_quiet();
    check(model.find(OP_REP_INV, line_a, remote * 16 + bank_id % 16, start) >= 0, "REP_INV missing");

    // PUTX meeting the snoop of its own cluster, in both orders and with a late PUTX
    for (int variant = 0; variant < 3; variant++) begin
      line_a = new_home_line();
      own_line(core_in(remote, 4), line_a);
      start = model.log_message.size();
      if (variant == 0) begin
        first = model.evict(core_in(remote, 4), line_a);
        second = model.core_request(core_in(other, 1), line_a, OP_GETX);
      end else if (variant == 1) begin
        second = model.core_request(core_in(other, 1), line_a, OP_GETX);
        first = model.evict(core_in(remote, 4), line_a, 2);
      end else begin
        second = model.core_request(core_in(other, 1), line_a, OP_GETX);
        first = model.evict(core_in(remote, 4), line_a, 40);
      end
      wait_done(first);
      wait_done(second);
      model.core_write(core_in(other, 1), line_a);
      wait_quiet();
      read_line(core_in(hc, 5), line_a);
    end

    // a home miss whose victim has replicas and dirty data
    begin
      int set = random_range(0, SETS - 1);
      set_lines.delete();
      set_threshold(1);
      victim = new_home_line(set);
      own_line(core_in(hc, 6), victim);
      evict_line(core_in(hc, 6), victim);
      read_line(core_in(remote, 6), victim);
      read_line(core_in(other, 6), victim);
      set_threshold(3);
      for (int i = 0; i < WAYS - 1; i++) begin
        set_lines.push_back(new_home_line(set));
        read_line(core_in(hc, i % 8), set_lines[i]);
      end
      model.replica_ack_delay_min = 30;
      model.replica_ack_delay_max = 30;
      start = model.log_message.size();
      fresh = new_home_line(set);
      read_line(core_in(hc, 7), fresh);
      model.replica_ack_delay_min = 1;
      model.replica_ack_delay_max = 4;
      wait_quiet();
      begin
        int invalidate_a = model.find(OP_REP_INV, victim, remote * 16 + bank_id % 16, start);
        int invalidate_b = model.find(OP_REP_INV, victim, other * 16 + bank_id % 16, start);
        int snoop = model.find(OP_SNP_INV, victim, -1, start);
        int write = model.find(OP_MEM_WR, victim, -1, start);
        int memory_read = model.find(OP_MEM_RD, fresh, -1, start);
        check(invalidate_a >= 0 && invalidate_b >= 0, "victim replicas were not invalidated");
        check(snoop > invalidate_a && snoop > invalidate_b, "victim snooped before its replicas went");
        check(write > snoop, "dirty victim not written back after its snoops");
        check(memory_read > write, "new line read before the victim was cleared");
        check(model.log_message[snoop].requester == NODE_NONE, "victim snoop names a core");
      end
      read_line(core_in(remote, 7), victim);
    end

    // Replica placement, seen through which reads the bank answers and which it sends on: a
    // set full of home lines drops a fill, a fill takes the last free way, and with no free
    // way it replaces the replica of highest LRU rank.
    begin
      int full_set = fresh_set();
      int one_free = fresh_set();
      int two_free = fresh_set();
      logic [43:0] replicas [6];
      request_record probe;
      for (int i = 0; i < WAYS; i++) read_line(core_in(i, 0), new_home_line(full_set));
      for (int i = 0; i < WAYS - 1; i++) read_line(core_in(i, 1), new_home_line(one_free));
      for (int i = 0; i < WAYS - 2; i++) read_line(core_in(i, 2), new_home_line(two_free));
      for (int i = 0; i < 6; i++) replicas[i] = new_foreign_line(i == 0 ? full_set :
                                                                 i < 3 ? one_free : two_free);
      model.foreign_fill(replicas[0]);
      model.foreign_fill(replicas[1]);
      model.foreign_fill(replicas[3]);
      wait_quiet();
      model.foreign_fill(replicas[4]);
      wait_quiet();
      for (int i = 0; i < 5; i++)
        if (i != 2) begin
          probe = model.core_request(core_in(hc, i), replicas[i], OP_GETS);
          wait_done(probe);
          check(probe.forwarded == (i == 0),
                $sformatf("replica %0d %s", i, probe.forwarded ? "was sent on" : "was answered"));
        end
      model.foreign_fill(replicas[2]);
      wait_quiet();
      read_line(core_in(hc, 6), replicas[4]);
      model.foreign_fill(replicas[5]);
      wait_quiet();
      for (int i = 1; i < 6; i++) begin
        probe = model.core_request(core_in(hc, (i + 2) % 8), replicas[i], OP_GETS);
        wait_done(probe);
        check(probe.forwarded == (i == 1 || i == 3),
              $sformatf("replica %0d %s after replacement", i,
                        probe.forwarded ? "was sent on" : "was answered"));
      end
    end

    // Replicas in ways 5 to 7 and home lines in ways 0 to 3 leave way 4 as the only free way.
    // The fourth fill must take it and displace no replica.
    begin
      int middle_set = fresh_set();
      logic [43:0] stacked [4];
      request_record probe;
      foreach (stacked[i]) stacked[i] = new_foreign_line(middle_set);
      for (int i = 0; i < 3; i++) model.foreign_fill(stacked[i]);
      wait_quiet();
      for (int i = 0; i < 4; i++) read_line(core_in(i, 3), new_home_line(middle_set));
      model.foreign_fill(stacked[3]);
      wait_quiet();
      foreach (stacked[i]) begin
        probe = model.core_request(core_in(hc, i), stacked[i], OP_GETS);
        wait_done(probe);
        check(!probe.forwarded, $sformatf("replica %0d of a set with way 4 free was displaced", i));
      end
    end

    // A write's SNP_INV and a read hit's REP_FILL, zero to five lookups apart in either order,
    // meet at snp egress. Both must leave whole.
    set_threshold(1);
    for (int variant = 0; variant < 12; variant++) begin
      logic [43:0] written;
      logic [43:0] shared;
      written = new_home_line();
      shared = new_home_line();
      read_line(core_in(hc, 0), written);
      read_line(core_in(hc, 1), shared);
      start = model.log_message.size();
      ingress_hold[NETWORK_REQ] = 1;
      if (variant < 6) first = model.core_request(core_in(remote, 2), written, OP_GETX);
      else first = model.core_request(core_in(other, 2), shared, OP_GETS);
      for (int i = 0; i < variant % 6; i++)
        void'(model.core_request(core_in(hc, 2 + i), new_home_line(), OP_PUTS));
      if (variant < 6) second = model.core_request(core_in(other, 2), shared, OP_GETS);
      else second = model.core_request(core_in(remote, 2), written, OP_GETX);
      wait_cycles(2);
      ingress_hold[NETWORK_REQ] = 0;
      wait_done(first);
      wait_done(second);
      wait_quiet();
      check(model.find(OP_SNP_INV, written, 200 + hc, start) >= 0,
            "write of a shared line sent no SNP_INV");
    end
    set_threshold(3);

    // Home victims follow the LRU ranks, which read hits and allocations renew. A victim with
    // a sharer is snooped with no core named, which shows which way was chosen.
    begin
      int lru_set = fresh_set();
      logic [43:0] ways [WAYS];
      int expected [3] = '{2, 3, 5};
      for (int i = 0; i < WAYS; i++) begin
        ways[i] = new_home_line(lru_set);
        read_line(core_in(hc, i), ways[i]);
      end
      read_line(core_in(remote, 0), ways[0]);
      read_line(core_in(remote, 1), ways[1]);
      for (int round = 0; round < 3; round++) begin
        if (round == 2) read_line(core_in(remote, 2), ways[4]);
        start = model.log_message.size();
        read_line(core_in(other, round), new_home_line(lru_set));
        wait_quiet();
        for (int i = 0; i < WAYS; i++)
          check((model.find(OP_SNP_INV, ways[i], -1, start) >= 0) == (i == expected[round]),
                $sformatf("miss %0d: line of way %0d %s", round, i,
                          i == expected[round] ? "was not the victim" : "was taken as victim"));
      end
    end

    // R6: home lines in every set
    for (int set = 0; set < SETS; set++) begin
      spread.push_back(new_home_line(set));
      void'(model.core_request(core_in(set % 8, set / 16), spread[set], OP_GETS));
      if (set % 16 == 15) wait_quiet();
    end
    for (int round = 0; round < 2; round++) begin
      start = model.log_message.size();
      for (int set = 0; set < SETS; set++)
        if (model.may_request(core_in((set + 3) % 8, round + 6), spread[set]))
          void'(model.core_request(core_in((set + 3) % 8, round + 6), spread[set], OP_GETS));
      wait_quiet();
      for (int set = 0; set < SETS; set++)
        if (model.set_lines[set] <= WAYS)
          check(model.count(OP_MEM_RD, spread[set], start) == 0,
                $sformatf("line of set %0d left the cache", set));
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------------------------
  // data path: moves of data that meet in one data macro

  // The first line allocated in a set takes way 0, so lines that each open a new set all live
  // in data macro 0 and their reads and writes compete for it.
  function automatic logic [43:0] way0_line(bit foreign = 0);
    int set = fresh_set();
    return foreign ? new_foreign_line(set) : new_home_line(set);
  endfunction

  task automatic release_ingress();
    wait_cycles(2);
    for (int n = 0; n < 3; n++) ingress_hold[n] = 0;
  endtask

  task automatic hold_ingress();
    for (int n = 0; n < 3; n++) ingress_hold[n] = 1;
  endtask

  // Memory fills that open new sets all go into way 0, the lowest free way, and arrive on rsp as
  // two beats without a head. One miss takes each of count table entries, and the MEM_DATA
  // answers wait at the port until all are queued. Released, they reach the bank one beat a
  // cycle, or with spaced set with an idle cycle after each fill, the line rate of a replica fill
  // stream on snp. Three read hits of target, a line in way 0, go in during the stream, at the
  // first beat, the second beat and (spaced) the idle cycle of a fill.
  task automatic way0_fill_stream(logic [43:0] target, int cluster, int first_reader, int count,
                                  bit spaced, ref logic [43:0] filled [$]);
    string name = spaced ? "spaced memory fill stream" : "memory fill stream";
    request_record hits [3];
    int period = spaced ? 3 : 2;
    int issued = 0;
    int stream_start = -1;
    int stream_end = -1;
    int waited = 0;

    // misses, answers held
    ingress_hold[NETWORK_RSP] = 1;
    for (int i = 0; i < count; i++) begin
      filled.push_back(way0_line());
      void'(model.core_request(core_in(cluster, i % 8), filled[$], OP_GETS));
    end
    while (ingress[NETWORK_RSP].size() < 2 * count && waited < 300) begin
      step();
      waited++;
    end
    check(ingress[NETWORK_RSP].size() == 2 * count,
          $sformatf("%s: %0d of %0d memory answers queued", name,
                    ingress[NETWORK_RSP].size() / 2, count));

    // stream and reads after 1, 3 and 5 fills
    ingress_hold[NETWORK_RSP] = 0;
    waited = 0;
    while ((issued < 3 || stream_end < 0) && waited < 400) begin
      int queued;
      step();
      waited++;
      queued = ingress[NETWORK_RSP].size();
      if (stream_start < 0 && queued < 2 * count) stream_start = cycle;
      if (stream_end < 0 && queued == 0) stream_end = cycle;
      if (spaced) ingress_hold[NETWORK_RSP] = (queued % 2 == 0) && !ingress_hold[NETWORK_RSP];
      if (issued < 3 && stream_start >= 0 &&
          cycle - stream_start >= period * (1 + 2 * issued) + issued % period) begin
        hits[issued] = model.core_request(core_in(cluster, first_reader + issued), target, OP_GETS);
        hits[issued].expect_no_retry = 1;
        issued++;
      end
    end
    ingress_hold[NETWORK_RSP] = 0;
    check(issued == 3 && stream_end >= 0, $sformatf("%s did not run", name));
    for (int i = 0; i < issued; i++) wait_done(hits[i]);
    $display("%s: %0d fills in %0d cycles", name, count, stream_end - stream_start + 1);
    // Each fill takes way 0 for its two beats and again for the two-cycle read of its answer,
    // so a stream that keeps the way busy ends within four cycles a fill.
    check(stream_end - stream_start < 4 * count + 4,
          $sformatf("%s: %0d fills took %0d cycles, more than 4 a fill", name, count,
                    stream_end - stream_start + 1));

    // A read hit answers in 6 cycles when alone. A fill that holds way 0 delays it by its two
    // beats and the cycle its write register keeps the way, and the answer reads of two fills
    // queued ahead of it take the way for two cycles each, so 16 cycles is ample. At least 8
    // fills follow each read, so a read held to the end of the stream waits longer.
    for (int i = 0; i < issued; i++) begin
      int delay = hits[i].first_beat_cycle - hits[i].port_cycle;
      $display("%s: read hit %0d answered after %0d cycles", name, i, delay);
      check(hits[i].done && delay <= 16 && hits[i].first_beat_cycle < stream_end,
            $sformatf("%s: read hit of way 0 answered after %0d cycles, %0d cycles into a stream of %0d",
                      name, delay, hits[i].first_beat_cycle - stream_start,
                      stream_end - stream_start + 1));
    end
    wait_quiet();
  endtask

  task automatic test_datapath();
    int hc;
    int remote;
    int other;
    logic [43:0] written;
    logic [43:0] shared;
    logic [43:0] extra;
    logic [43:0] foreign;
    logic [43:0] lines [$];
    logic [43:0] way7_lines [$];
    logic [43:0] way0_lines [$];

    bring_up();
    hc = model.home_cluster;
    remote = other_cluster(hc);
    other = other_cluster(hc, remote);
    model.log_enable = 1;

    // Replica fills that open new sets all go into way 7, the top free way after reset, and
    // arrive one flit a cycle on snp. Replica hits of a line in way 7 during the stream must
    // not wait for the stream to end.
    begin
      logic [43:0] target;
      logic [43:0] fills [$];
      request_record hits [3];
      int count = 30;
      int issued = 0;
      int stream_start = -1;
      int stream_end = -1;
      int waited = 0;

      target = new_foreign_line(fresh_set());
      model.foreign_fill(target);
      wait_quiet();
      for (int i = 0; i < count; i++) fills.push_back(new_foreign_line(fresh_set()));

      // fill stream
      ingress_hold[NETWORK_SNP] = 1;
      foreach (fills[i]) model.foreign_fill(fills[i]);
      wait_cycles(2);
      ingress_hold[NETWORK_SNP] = 0;

      // reads after 4, 9 and 14 fills, each one flit later in its fill
      while ((issued < 3 || stream_end < 0) && waited < 400) begin
        step();
        waited++;
        if (stream_start < 0 && ingress[NETWORK_SNP].size() < 3 * count) stream_start = cycle;
        if (stream_end < 0 && ingress[NETWORK_SNP].size() == 0) stream_end = cycle;
        if (issued < 3 && ingress[NETWORK_SNP].size() <= 3 * (count - 4 - 5 * issued) - issued) begin
          hits[issued] = model.core_request(core_in(hc, issued), target, OP_GETS);
          hits[issued].expect_no_retry = 1;
          issued++;
        end
      end
      check(issued == 3 && stream_end >= 0, "fill stream did not run");
      for (int i = 0; i < issued; i++) wait_done(hits[i]);
      $display("fill stream: %0d fills in %0d cycles", count, stream_end - stream_start + 1);
      check(stream_end - stream_start < 3 * count + 6,
            $sformatf("%0d fills took %0d cycles, not one flit a cycle", count,
                      stream_end - stream_start + 1));

      // A replica hit answers in 6 cycles when alone. A fill that holds way 7 delays it by its
      // two beats and the cycle its write register keeps the way, and a fill head may take the
      // read's P0 slot, so 12 cycles is ample. At least 15 fills follow each read, so a read
      // held to the end of the stream waits far longer.
      for (int i = 0; i < issued; i++) begin
        int delay = hits[i].first_beat_cycle - hits[i].port_cycle;
        $display("fill stream: replica hit %0d answered after %0d cycles", i, delay);
        check(!hits[i].forwarded, "replica hit during a fill stream was sent on");
        check(hits[i].done && delay <= 12 && hits[i].first_beat_cycle < stream_end,
              $sformatf("replica hit of way 7 answered after %0d cycles, %0d cycles into a fill stream of %0d",
                        delay, hits[i].first_beat_cycle - stream_start,
                        stream_end - stream_start + 1));
      end
      wait_quiet();
      way7_lines = fills;
    end

    // Memory fill streams into way 0. Every fill opens a set and the test uses all 128 sets,
    // so each stream has 14 fills, fewer than the table's 16 entries.
    begin
      logic [43:0] target;
      target = way0_line();
      read_line(core_in(hc, 0), target);
      wait_quiet();
      way0_fill_stream(target, hc, 1, 14, 1, way0_lines);
      way0_fill_stream(target, hc, 4, 14, 0, way0_lines);
    end

    // Memory fills into way 0 of the replica stream's sets meet replica fills into way 7 of the
    // memory streams' sets, with replica hits of way 7 lines coming in meanwhile.
    begin
      logic [43:0] fills [$];
      request_record hits [$];
      int count = 16;
      int stream_start = -1;
      int stream_end = -1;
      int replica_left = 0;
      int waited = 0;
      int length;
      int slowest = 0;

      foreach (way0_lines[i]) fills.push_back(new_foreign_line(set_of(way0_lines[i])));

      // misses, answers held
      ingress_hold[NETWORK_RSP] = 1;
      for (int i = 0; i < count; i++)
        void'(model.core_request(core_in(hc, i % 8), new_home_line(set_of(way7_lines[i])), OP_GETS));
      while (ingress[NETWORK_RSP].size() < 2 * count && waited < 300) begin
        step();
        waited++;
      end
      check(ingress[NETWORK_RSP].size() == 2 * count,
            $sformatf("crossed streams: %0d of %0d memory answers queued",
                      ingress[NETWORK_RSP].size() / 2, count));

      // both streams released together
      ingress_hold[NETWORK_SNP] = 1;
      foreach (fills[i]) model.foreign_fill(fills[i]);
      wait_cycles(2);
      ingress_hold[NETWORK_RSP] = 0;
      ingress_hold[NETWORK_SNP] = 0;

      // A replica hit every fifth cycle, each of a line of its own. Faster ones only queue
      // behind the answer reads of the fills.
      waited = 0;
      while (stream_end < 0 && waited < 400) begin
        int queued;
        step();
        waited++;
        queued = ingress[NETWORK_RSP].size();
        if (stream_start < 0 && queued < 2 * count) stream_start = cycle;
        if (stream_end < 0 && queued == 0) begin
          stream_end = cycle;
          replica_left = ingress[NETWORK_SNP].size();
        end
        if (stream_start >= 0 && stream_end < 0 && (cycle - stream_start) % 5 == 0 &&
            hits.size() < way7_lines.size()) begin
          request_record hit;
          hit = model.core_request(core_in(hc, hits.size() % 8), way7_lines[hits.size()], OP_GETS);
          hit.expect_no_retry = 1;
          hits.push_back(hit);
        end
      end
      foreach (hits[i]) begin
        wait_done(hits[i]);
        check(!hits[i].forwarded, "replica hit during crossed streams was sent on");
        if (hits[i].first_beat_cycle - hits[i].port_cycle > slowest)
          slowest = hits[i].first_beat_cycle - hits[i].port_cycle;
      end
      length = stream_end - stream_start + 1;
      $display("crossed streams: %0d memory fills in %0d cycles, %0d replica hits, the slowest %0d cycles",
               count, length, hits.size(), slowest);
      check(stream_end >= 0 && hits.size() > 0, "crossed streams did not run");
      check(replica_left > 0, "crossed streams: the replica fills were over before the memory fills");

      // Way 0 grants two beats a fill, and each fill's answer read keeps grants off the way for
      // two cycles, the cycle after it is held and the cycle it starts in, since a grant lands a
      // cycle late from the write register. That is at most four cycles a fill, as for the
      // streams above, and a read held on way 7 keeps nothing off way 0. Holding rsp writes for
      // a read of any way costs a cycle or two a hit, some 25 cycles here.
      check(length <= 4 * count + 4,
            $sformatf("crossed streams: %0d memory fills took %0d cycles, more than 4 a fill", count,
                      length));
      wait_quiet();
    end

    for (int round = 0; round < 8; round++) begin
      int gap = round % 4;
      credit_delay_min = round < 4 ? 1 : 3;
      credit_delay_max = round < 4 ? 2 : 7;
      written = way0_line();
      shared = way0_line();
      extra = way0_line();
      foreign = way0_line(1);
      own_line(core_in(remote, round % 8), written);
      read_line(core_in(other, round % 8), shared);
      model.foreign_fill(foreign);
      wait_quiet();

      // write-back, a read of another line of the macro, then a read of the written line
      hold_ingress();
      void'(model.evict(core_in(remote, round % 8), written));
      for (int i = 0; i < gap; i++)
        void'(model.core_request(core_in(hc, i), new_home_line(), OP_PUTS));
      void'(model.core_request(core_in(hc, 7), shared, OP_GETS));
      void'(model.core_request(core_in(other, (round + 1) % 8), written, OP_GETS));
      model.foreign_refill(foreign);
      release_ingress();
      wait_quiet();
      read_line(core_in(hc, 6), foreign);

      // a memory fill, a snoop's data, a replica fill and read hits, all in macro 0
      own_line(core_in(remote, (round + 2) % 8), shared);
      hold_ingress();
      void'(model.core_request(core_in(other, (round + 3) % 8), extra, OP_GETS));
      for (int i = 0; i < gap; i++)
        void'(model.core_request(core_in(hc, i), new_home_line(), OP_PUTS));
      void'(model.core_request(core_in(hc, 5), shared, OP_GETS));
      void'(model.core_request(core_in(hc, 4), written, OP_GETS));
      model.foreign_fill(foreign);
      void'(model.core_request(core_in(hc, 3), foreign, OP_GETS));
      release_ingress();
      wait_quiet();
      lines.push_back(written);
      lines.push_back(shared);
      lines.push_back(extra);
    end

    // two write-backs on req and fills on snp at once, then everything read back
    for (int i = 0; i < lines.size(); i++) own_line(core_in(i % 8, 2), lines[i]);
    hold_ingress();
    for (int i = 0; i < lines.size(); i++) begin
      void'(model.evict(core_in(i % 8, 2), lines[i]));
      if (i % 3 == 0) model.foreign_fill(way0_line(1));
    end
    release_ingress();
    wait_quiet();
    credit_delay_min = 1;
    credit_delay_max = 2;
    read_back(lines);

    // A replica read waits for rsp credits while a fill of the same line with new data arrives.
    // A read that the bank took before the fill returns the old line, and the next read
    // returns the new one.
    begin
      request_record held_read;
      line_data_t old_value;
      bit taken_first;
      foreign = way0_line(1);
      model.foreign_fill(foreign);
      wait_quiet();
      old_value = model.line(foreign).value;
      egress_block[NETWORK_RSP] = 1;
      for (int i = 0; i < ROUTER_DEPTH; i++)
        void'(model.core_request(core_in(remote, i), new_home_line(), OP_PUTS));
      wait_cycles(40);
      held_read = model.core_request(core_in(hc, 0), foreign, OP_GETS);
      held_read.skip_data_check = 1;
      wait_cycles(20);
      taken_first = ingress[NETWORK_REQ].size() == 0 &&
                    ingress_credits[NETWORK_REQ] == INGRESS_DEPTH;
      model.foreign_refill(foreign);
      wait_cycles(40);
      egress_block[NETWORK_RSP] = 0;
      for (int i = 0; i < egress_blocked[NETWORK_RSP]; i++)
        credit_due[NETWORK_RSP].push(cycle + 1 + i);
      egress_blocked[NETWORK_RSP] = 0;
      wait_done(held_read);
      check(!held_read.forwarded, "read of an installed replica was sent on");
      if (taken_first && !held_read.forwarded)
        check(held_read.answer_data == old_value,
              "replica read taken before a fill of new data did not return the old line");
      wait_quiet();
      read_line(core_in(hc, 1), foreign);
    end

    // A PUTX that meets a write of its line, with a gap between its head and its beats. The
    // write's DATA_X read waits for the beats, and a memory fill's read of the same way in
    // another set queues behind it. The beats must still be written once they arrive.
    begin
      logic [43:0] owned = way0_line();
      logic [43:0] fetched = way0_line();
      request_record fetch;
      request_record write;
      request_record write_back;
      int waited = 0;
      own_line(core_in(remote, 0), owned);
      wait_quiet();
      fetch = model.core_request(core_in(other, 1), fetched, OP_GETS);
      write = model.core_request(core_in(hc, 2), owned, OP_GETX);
      write_back = model.evict(core_in(remote, 0), owned, 2);
      while (!(ingress[NETWORK_REQ].size() > 0 &&
               ingress[NETWORK_REQ].items[0].message.opcode == OP_PUTX &&
               ingress[NETWORK_REQ].items[0].index == 1) && waited < 100) begin
        step();
        waited++;
      end
      ingress_hold[NETWORK_REQ] = 1;
      wait_cycles(80);
      ingress_hold[NETWORK_REQ] = 0;
      wait_done(write_back);
      wait_done(write);
      wait_done(fetch);
      wait_quiet();
    end

    // Write-backs to way 4 and fills to way 7 of empty sets all need the upper write bus.
    // Released together, req and snp must take turns on it and finish together. A bank that
    // favours one network whenever both wait leaves the other about a dozen cycles behind.
    begin
      logic [43:0] upper [$];
      logic [43:0] fills [$];
      int req_start;
      int snp_start;
      int req_done;
      int snp_done;
      int release_cycle;
      int count = 12;
      for (int i = 0; i < count; i++) begin
        int set = fresh_set();
        for (int way = 0; way < 5; way++) begin
          logic [43:0] addr = new_home_line(set);
          own_line(core_in(remote, way), addr);
          if (way == 4) upper.push_back(addr);
        end
        fills.push_back(new_foreign_line(fresh_set()));
      end
      wait_quiet();
      hold_ingress();
      foreach (upper[i]) begin
        void'(model.evict(core_in(remote, 4), upper[i]));
        model.foreign_fill(fills[i]);
      end
      req_start = credits_total[NETWORK_REQ];
      snp_start = credits_total[NETWORK_SNP];
      req_done = -1;
      snp_done = -1;
      release_ingress();
      release_cycle = cycle;
      for (int i = 0; i < 400 && (req_done < 0 || snp_done < 0); i++) begin
        step();
        if (req_done < 0 && credits_total[NETWORK_REQ] - req_start >= 3 * count)
          req_done = cycle - release_cycle;
        if (snp_done < 0 && credits_total[NETWORK_SNP] - snp_start >= 3 * count)
          snp_done = cycle - release_cycle;
      end
      $display("shared write bus: %0d write-backs done after %0d cycles, %0d fills after %0d",
               count, req_done, count, snp_done);
      check(req_done >= 0 && snp_done >= 0 && req_done - snp_done <= 6 && snp_done - req_done <= 6,
            $sformatf("write-backs and fills on one write bus done %0d and %0d cycles after release",
                      req_done, snp_done));
      wait_quiet();
      read_back(upper);
    end

    // A read of way 0 in another set waits in the job queue for rsp credits while a miss in a
    // full set is looked up. Only reads and writes of the miss's own set may keep a way out of
    // the victim choice, so the miss must still evict the line of LRU rank 7 in way 0.
    begin
      logic [43:0] victim;
      logic [43:0] next_oldest;
      logic [43:0] elsewhere;
      request_record hit;
      request_record miss;
      request_record reread;
      int reader = -1;
      int start;
      int snooped;
      int waited = 0;

      victim_set(remote, other, victim, next_oldest);
      elsewhere = way0_lines[0];
      for (int index = 0; index < 8 && reader < 0; index++)
        if (model.line(elsewhere).core_state[core_in(hc, index)] == CORE_INVALID)
          reader = core_in(hc, index);
      wait_quiet();

      // rsp credits spent, then the read hit
      egress_block[NETWORK_RSP] = 1;
      for (int i = 0; i < ROUTER_DEPTH; i++)
        void'(model.core_request(core_in(remote, i), new_home_line(set_of(elsewhere)), OP_PUTS));
      wait_cycles(40);
      hit = model.core_request(reader, elsewhere, OP_GETS);
      while (hit.port_cycle < 0 && waited < 100) begin
        step();
        waited++;
      end
      wait_cycles(8);
      check(hit.port_cycle >= 0 && !hit.done,
            "victim choice: read hit of way 0 was answered or not taken while rsp egress was full");

      // the miss
      start = model.log_message.size();
      miss = model.core_request(core_in(hc, 7), new_home_line(set_of(victim)), OP_GETS);
      waited = 0;
      while (waited < 100 && model.find(OP_SNP_INV, victim, -1, start) < 0 &&
             model.find(OP_SNP_INV, next_oldest, -1, start) < 0) begin
        step();
        waited++;
      end
      snooped = model.find(OP_SNP_INV, victim, 200 + remote, start);
      if (snooped >= 0)
        $display("victim choice: SNP_INV of the way 0 line %0d cycles after the miss reached the port",
                 model.log_cycle[snooped] - miss.port_cycle);
      check(snooped >= 0,
            $sformatf("victim choice: miss in set %0d with a read of way 0 in set %0d queued did not evict line %h of LRU rank 7",
                      set_of(victim), set_of(elsewhere), victim));
      check(model.find(OP_SNP_INV, next_oldest, -1, start) < 0,
            $sformatf("victim choice: miss in set %0d evicted line %h of LRU rank 6", set_of(victim),
                      next_oldest));
      release_egress(NETWORK_RSP);
      wait_done(hit);
      wait_done(miss);
      wait_quiet();

      // the line of rank 6 still hits, the evicted one comes from memory
      reread = model.core_request(core_in(hc, 0), next_oldest, OP_GETS);
      wait_done(reread);
      check(!reread.saw_memory_read,
            $sformatf("victim choice: line %h of LRU rank 6 was read from memory after the miss",
                      next_oldest));
      reread = model.core_request(core_in(remote, 1), victim, OP_GETS);
      wait_done(reread);
      check(reread.saw_memory_read,
            $sformatf("victim choice: line %h of LRU rank 7 still hit after the miss", victim));
      wait_quiet();
    end
    check_counters();
  endtask

  // ------------------------------------------------------------------------------------------
  // deadlock: rsp egress held while rsp ingress floods

  task automatic test_deadlock();
    int hc;
    logic [43:0] owned [$];
    logic [43:0] replicated [$];
    logic [43:0] fresh [$];
    int sent_before;
    int consumed;

    bring_up();
    hc = model.home_cluster;
    credit_delay_min = 1;
    credit_delay_max = 2;
    set_threshold(1);
    for (int i = 0; i < 12; i++) begin
      owned.push_back(new_home_line());
      own_line(core_in(i % 8, i / 8), owned[i]);
    end
    for (int i = 0; i < 8; i++) begin
      replicated.push_back(new_home_line());
      read_line(core_in((hc + 1 + i % 7) % 8, 3), replicated[i]);
      read_line(core_in((hc + 2 + i % 6) % 8, 4), replicated[i]);
    end
    set_threshold(3);
    wait_quiet();

    egress_block[NETWORK_RSP] = 1;
    sent_before = egress_flits[NETWORK_RSP];
    for (int i = 0; i < 20; i++) begin
      fresh.push_back(new_home_line());
      void'(model.core_request(core_in(i % 8, 5), fresh[i], OP_GETS));
    end
    foreach (owned[i]) void'(model.core_request(core_in((i + 3) % 8, 6), owned[i], OP_GETX));
    foreach (replicated[i]) void'(model.core_request(core_in(hc, 7), replicated[i], OP_GETX));
    wait_cycles(500);
    check(egress_flits[NETWORK_RSP] - sent_before == ROUTER_DEPTH,
          $sformatf("rsp egress sent %0d flits on %0d credits",
                    egress_flits[NETWORK_RSP] - sent_before, ROUTER_DEPTH));
    consumed = credits_returned[NETWORK_RSP];
    check(ingress[NETWORK_RSP].size() == 0 && ingress_credits[NETWORK_RSP] == INGRESS_DEPTH,
          $sformatf("rsp ingress stalled behind a full rsp egress: %0d flits waiting, %0d credits",
                    ingress[NETWORK_RSP].size(), ingress_credits[NETWORK_RSP]));
    egress_block[NETWORK_RSP] = 0;
    for (int i = 0; i < egress_blocked[NETWORK_RSP]; i++)
      credit_due[NETWORK_RSP].push(cycle + 1 + i);
    egress_blocked[NETWORK_RSP] = 0;
    wait_quiet(6000);
    foreach (owned[i]) read_line(core_in(hc, 0), owned[i]);
    wait_quiet();

    // The bench may have twelve runs at most, so this run goes on to hold req and snp egress.
    egress_hold_cases();
  endtask

  // ------------------------------------------------------------------------------------------
  // req or snp egress held while table entries wait to send

  function automatic void release_egress(int network);
    egress_block[network] = 0;
    for (int i = 0; i < egress_blocked[network]; i++) credit_due[network].push(cycle + 1 + i);
    egress_blocked[network] = 0;
  endfunction

  // A fresh set whose least recently used way holds a line that cluster owner owns dirty and
  // whose seven other ways hold lines that cluster reader shares. The owned line is allocated
  // first, so the seven allocations after it leave it at LRU rank 7.
  task automatic victim_set(int owner, int reader, output logic [43:0] victim,
                            output logic [43:0] shared);
    int set = fresh_set();
    request_record reads [$];
    victim = new_home_line(set);
    own_line(core_in(owner, 0), victim);
    for (int way = 1; way < WAYS; way++)
      reads.push_back(model.core_request(core_in(reader, way), new_home_line(set), OP_GETS));
    foreach (reads[i]) wait_done(reads[i]);
    shared = reads[0].addr;
  endtask

  // The router keeps the credits of network while eight requests of the bank spend its counter.
  // Then one miss in each victim set makes an entry that must send on network (MEM_WR for req,
  // the victim's SNP_INV for snp), and 20 cycles later two read hits and a REP_INV of an absent
  // line come in together. Those need only rsp space, so they are answered while the entries
  // wait.
  task automatic egress_hold_case(int network, int victims);
    string name = $sformatf("%s egress held, %0d victims waiting",
                            network == NETWORK_REQ ? "req" : "snp", victims);
    int hc = model.home_cluster;
    int owner = other_cluster(hc);
    int reader = other_cluster(hc, owner);
    logic [43:0] victim_lines [$];
    logic [43:0] shared_lines [$];
    logic [43:0] spenders [$];
    logic [43:0] elsewhere;
    logic [43:0] absent;
    request_record requests [$];
    request_record hits [2];
    int sent;
    int start;
    int offered;
    int acknowledge;
    int latency;
    string answers = "";

    // A read hit answers within 6 cycles alone. The other two lookups may each go ahead of it
    // through the pipeline and take rsp for up to two cycles, so every answer here is due within
    // 10 cycles of its flit on the port.
    int limit = 10;

    for (int i = 0; i < victims; i++) begin
      logic [43:0] victim;
      logic [43:0] shared;
      victim_set(owner, reader, victim, shared);
      victim_lines.push_back(victim);
      shared_lines.push_back(shared);
    end
    elsewhere = new_home_line(fresh_set());
    read_line(core_in(owner, 1), elsewhere);

    // requests that spend the counter: misses for req, reads of owned lines for snp
    if (network == NETWORK_REQ) begin
      int set;
      for (int i = 0; i < ROUTER_DEPTH; i++) begin
        if (i % 2 == 0) set = fresh_set();
        spenders.push_back(new_home_line(set));
      end
    end else begin
      int set = fresh_set();
      for (int i = 0; i < ROUTER_DEPTH; i++) begin
        spenders.push_back(new_home_line(set));
        requests.push_back(model.core_request(core_in(owner, i), spenders[i], OP_GETX));
      end
      foreach (requests[i]) wait_done(requests[i]);
      foreach (spenders[i]) model.core_write(core_in(owner, i), spenders[i]);
      requests.delete();
    end
    wait_quiet();

    // counter spent
    egress_block[network] = 1;
    sent = egress_flits[network];
    start = model.log_message.size();
    foreach (spenders[i])
      requests.push_back(model.core_request(core_in(reader, i), spenders[i], OP_GETS));
    foreach (requests[i]) wait_done(requests[i]);
    check(egress_flits[network] - sent == ROUTER_DEPTH,
          $sformatf("%s: %0d flits sent on %0d credits", name, egress_flits[network] - sent,
                    ROUTER_DEPTH));

    // one miss in each victim set
    foreach (victim_lines[i]) begin
      void'(model.core_request(core_in(reader, i), new_home_line(set_of(victim_lines[i])),
                               OP_GETS));
      wait_cycles(2);
    end
    wait_cycles(20);
    if (network == NETWORK_REQ)
      foreach (victim_lines[i])
        check(model.find(OP_SNP_INV, victim_lines[i], 200 + owner, start) >= 0,
              $sformatf("%s: line %h of LRU rank 7 was not snooped as the victim", name,
                        victim_lines[i]));

    // two read hits and a REP_INV, offered in one cycle
    absent = new_foreign_line();
    offered = cycle;
    start = model.log_message.size();
    hits[0] = model.core_request(core_in(reader, 7), shared_lines[0], OP_GETS);
    hits[1] = model.core_request(core_in(reader, 7), elsewhere, OP_GETS);
    foreach (hits[i]) hits[i].expect_no_retry = 1;
    model.foreign_invalidate(absent);
    for (int waited = 0; waited < 4 * limit; waited++) begin
      if (hits[0].done && hits[1].done && model.find(OP_REP_ACK, absent, -1, start) >= 0) break;
      step();
    end

    foreach (hits[i]) begin
      string what = i == 0 ? "read hit in a victim set" : "read hit in another set";
      if (hits[i].port_cycle < 0)
        fail($sformatf("%s: %s still waits for a req credit %0d cycles after it was offered",
                       name, what, cycle - offered));
      else if (!hits[i].done)
        fail($sformatf("%s: %s not answered %0d cycles after it reached the port", name, what,
                       cycle - hits[i].port_cycle));
      else begin
        latency = hits[i].first_beat_cycle - hits[i].port_cycle;
        answers = {answers, $sformatf(" %0d", latency)};
        check(latency <= limit, $sformatf("%s: %s answered after %0d cycles, limit %0d", name,
                                          what, latency, limit));
      end
    end
    acknowledge = model.find(OP_REP_ACK, absent, -1, start);
    if (model.line(absent).foreign_invalidate_port < 0)
      fail($sformatf("%s: REP_INV still waits for a snp credit %0d cycles after it was offered",
                     name, cycle - offered));
    else if (acknowledge < 0)
      fail($sformatf("%s: REP_INV not answered %0d cycles after it reached the port", name,
                     cycle - model.line(absent).foreign_invalidate_port));
    else begin
      latency = model.log_cycle[acknowledge] - model.line(absent).foreign_invalidate_port;
      answers = {answers, $sformatf(" %0d", latency)};
      check(latency <= limit, $sformatf("%s: REP_ACK after %0d cycles, limit %0d", name, latency,
                                        limit));
    end
    if (answers != "") $display("%s: answers after%s cycles", name, answers);
    check(egress_flits[network] - sent == ROUTER_DEPTH,
          $sformatf("%s: %0d flits sent on %0d credits", name, egress_flits[network] - sent,
                    ROUTER_DEPTH));

    // credits back, then the victims' data read back from memory
    release_egress(network);
    wait_quiet();
    foreach (victim_lines[i]) read_line(core_in(owner, 2), victim_lines[i]);
    wait_quiet();
  endtask

  task automatic egress_hold_cases();
    credit_delay_min = 1;
    credit_delay_max = 1;
    set_threshold(0);
    model.log_enable = 1;
    egress_hold_case(NETWORK_REQ, 3);
    egress_hold_case(NETWORK_REQ, 4);
    egress_hold_case(NETWORK_SNP, 3);
    egress_hold_case(NETWORK_SNP, 4);
    set_threshold(3);
    check_counters();
  endtask

  task automatic test_egress_hold();
    bring_up();
    egress_hold_cases();
  endtask

  // ------------------------------------------------------------------------------------------
  // resets

  task automatic egress_credit_check(int network);
    int sent_start;
    int hc = model.home_cluster;
    egress_block[network] = 1;
    sent_start = egress_flits[network];
    for (int i = 0; i < 12; i++) begin
      if (network == NETWORK_RSP)
        void'(model.core_request(core_in(i % 8, 6), new_home_line(), OP_PUTS));
      else
        void'(model.core_request(core_in(hc, i % 8), new_foreign_line(), OP_GETS));
    end
    wait_cycles(150);
    check(egress_flits[network] - sent_start == ROUTER_DEPTH,
          $sformatf("network %0d sent %0d flits on %0d credits after reset", network,
                    egress_flits[network] - sent_start, ROUTER_DEPTH));
    egress_block[network] = 0;
    for (int i = 0; i < egress_blocked[network]; i++) credit_due[network].push(cycle + 1 + i);
    egress_blocked[network] = 0;
    wait_quiet();
  endtask

  task automatic light_traffic(int length);
    traffic_on = 1;
    wait_cycles(length);
    traffic_on = 0;
  endtask

  task automatic test_resets();
    int hc;
    logic [31:0] value;
    logic [1:0] status;
    request_record request;

    link_valid_percent = 100;
    bring_up();
    hc = model.home_cluster;
    model.auto_write_percent = 60;
    model.core_request_limit = 3;
    issue_percent = 40;
    credit_delay_min = 1;
    credit_delay_max = 3;
    for (int i = 0; i < 16; i++) home_pool.push_back(new_home_line(i % 4));
    for (int i = 0; i < 4; i++) foreign_pool.push_back(new_foreign_line(i));

    // core reset in mid-traffic, the router released later than the bank
    light_traffic(600);
    traffic_on = 1;
    garbage_in_reset = 1;
    fork
      core_reset_pulse(300, 7);
      begin
        ring_step_wait(3);
        ring_read(REG_CTRL, value, RING_NOT_READY);
        ring_write(REG_CTRL, 1, RING_NOT_READY);
        ring_expect_read(REG_RING_STATUS, 1, 1);
        ring_expect_read(REG_ID, BANK_ID_MAGIC | bank_id);
      end
    join
    garbage_in_reset = 0;

    // the first flits go in the first cycle that has a credit
    request = model.core_request(core_in(hc, 0), home_pool[0], OP_GETS);
    model.foreign_invalidate(foreign_pool[0]);
    void'(model.core_request(core_in(hc, 1), home_pool[1], OP_PUTS));
    wait_live();
    wait_done(request);
    check(request.port_cycle == first_credit_cycle,
          $sformatf("first flit on the port in cycle %0d, first credit in %0d", request.port_cycle,
                    first_credit_cycle));
    wait_quiet();
    ring_expect_read(REG_CTRL, 3, 3);
    ring_expect_read(REG_RING_STATUS, 0, 1);
    egress_credit_check(NETWORK_RSP);

    // again with the router released first
    light_traffic(400);
    traffic_on = 1;
    core_reset_pulse(20, -3);
    wait_live();
    egress_credit_check(NETWORK_REQ);

    // ring reset in the middle of a core register access, traffic running
    set_threshold(2);
    traffic_on = 1;
    ring_command_write = 1;
    ring_command_register = REG_CTRL;
    ring_command_data = 1;
    ring_command_bank = cfg_bank_id;
    ring_answered = 0;
    ring_command = 1;
    ring_step_wait(3);
    model.threshold_low = 1;
    ring_drop_all = 1;
    ring_inject.push_back(ring_frame(RING_KIND_RESPONSE, 7'd3, 0, REG_ID, 0, 32'h1234));
    ring_reset_pulse(5);
    ring_waiting = 0;
    // first ring cycle after the reset ends
    ring_step_wait();
    ring_drop_all = 0;
    ring_access(0, REG_ID, 0, status, value);
    check(status == RING_OK && value == (BANK_ID_MAGIC | bank_id),
          $sformatf("first ring access after ring reset: status %0d data %h", status, value));
    ring_read(REG_CTRL, value);
    check(value[1:0] == 1 || value[1:0] == 2,
          $sformatf("CTRL %0d after a write cut by ring reset", value[1:0]));
    model.set_threshold(value[1:0]);
    ring_expect_read(REG_HOLD, 0, 1);
    set_threshold(3);
    wait_cycles(300);
    traffic_on = 0;
    wait_quiet(6000);
    read_back(home_pool);

    // a core register access in the first ring cycle after the core leaves reset
    core_reset_pulse(10, 0);
    fork
      begin
        ring_step_wait(1);
        ring_access(0, REG_STATUS, 0, status, value, 16);
        check(status == RING_OK || status == RING_NOT_READY,
              $sformatf("STATUS read right after reset answered %0d", status));
      end
      wait_live();
    join
    light_traffic(300);
    wait_quiet(6000);
  endtask

  // ------------------------------------------------------------------------------------------
  // ring registers

  task automatic test_ring();
    logic [31:0] value;
    logic [1:0] status;
    int hc;
    logic [43:0] line_a;
    logic [43:0] foreign;
    request_record first;
    request_record second;

    bring_up(1);
    hc = model.home_cluster;
    wait_cycles(200);
    ring_expect_read(REG_STATUS, 32'h1, 32'h7f);
    for (int r = REG_COUNT_LOOKUPS; r <= REG_COUNT_PARITY_ERRORS; r++) ring_expect_read(8'(r), 0);
    hold_expected = 0;
    ring_write(REG_HOLD, 0);
    wait_live(2000, 0);

    // registers
    ring_expect_read(REG_ID, BANK_ID_MAGIC | bank_id);
    ring_write(REG_ID, 5, RING_ERROR);
    ring_expect_read(REG_RING_STATUS, 0, 1);
    ring_write(REG_RING_STATUS, 1, RING_ERROR);
    ring_expect_read(REG_HOLD, 0, 1);
    ring_expect_read(REG_CTRL, 3, 3);
    set_threshold(2);
    ring_expect_read(REG_CTRL, 2, 3);
    ring_expect_read(REG_STATUS, 32'h3, 32'h7f);
    ring_write(REG_STATUS, 0, RING_ERROR);
    ring_expect_read(REG_BIST_CMD, 0);
    ring_write(REG_BIST_CMD, 1, RING_ERROR);
    ring_expect_read(REG_STATUS, 32'h3, 32'h7f);
    ring_write(REG_BIST_RESULT, 0, RING_ERROR);
    ring_read(REG_ARRAY_ADDR, value, RING_ERROR);
    ring_write(REG_ARRAY_ADDR, 0, RING_ERROR);
    ring_read(REG_ARRAY_DATA, value, RING_ERROR);
    ring_write(REG_ARRAY_DATA, 0, RING_ERROR);
    begin
      logic [7:0] unknown [7];
      unknown = '{8'h03, 8'h0f, 8'h14, 8'h22, 8'h37, 8'h80, 8'hff};
      foreach (unknown[i]) begin
        ring_read(unknown[i], value, RING_ERROR);
        ring_write(unknown[i], 32'hffff_ffff, RING_ERROR);
      end
    end
    ring_write(REG_COUNT_LOOKUPS, 0, RING_ERROR);
    ring_expect_read(REG_CTRL, 2, 3);
    set_threshold(3);

    // frames for other slaves pass one ring cycle later, ahead of this slave's answer
    ring_inject.push_back(ring_frame(RING_KIND_RESPONSE, 7'(bank_id), 0, REG_ID, 0, 32'h55));
    ring_inject.push_back(ring_frame(RING_KIND_REQUEST, 7'(bank_id ^ 1), 1, REG_CTRL, 0, 32'h2));
    ring_inject.push_back(ring_frame(RING_KIND_IDLE, 7'(bank_id), 0, 8'h0, 0, 32'h0));
    wait_cycles(60);
    fork
      ring_expect_read(REG_ID, BANK_ID_MAGIC | bank_id);
      begin
        ring_step_wait();
        ring_step_wait();
        for (int i = 0; i < 3; i++)
          ring_inject.push_back(ring_frame(RING_KIND_REQUEST, 7'(bank_id + 1), 0, REG_ID, 0, i));
      end
    join
    fork
      ring_expect_read(REG_STATUS, 32'h3, 32'h7f);
      begin
        ring_step_wait(3);
        for (int i = 0; i < 8; i++)
          ring_inject.push_back(ring_frame(RING_KIND_RESPONSE, 7'(i), 1, REG_CTRL, 0, i));
      end
    join
    wait_cycles(200);

    // counters after known traffic
    model.log_enable = 1;
    line_a = new_home_line();
    read_line(core_in(hc, 0), line_a);
    read_line(core_in(other_cluster(hc), 0), line_a);
    set_threshold(1);
    read_line(core_in((hc + 1) % 8, 1), line_a);
    foreign = new_foreign_line();
    model.foreign_fill(foreign);
    wait_quiet();
    read_line(core_in(hc, 2), foreign);
    ingress_hold[NETWORK_REQ] = 1;
    first = model.core_request(core_in((hc + 2) % 8, 3), line_a, OP_GETX);
    second = model.core_request(core_in((hc + 3) % 8, 3), line_a, OP_GETS);
    wait_cycles(2);
    ingress_hold[NETWORK_REQ] = 0;
    wait_done(first);
    wait_done(second);
    check(second.retries > 0, "read of a line busy with a write was not retried");
    wait_quiet();
    set_threshold(3);
    ring_expect_read(REG_COUNT_MISSES, model.count_memory_read);
    ring_expect_read(REG_COUNT_REPLICA_FILLS, model.count_fill);
    ring_expect_read(REG_COUNT_REPLICA_HITS, model.count_replica_hit);
    ring_expect_read(REG_COUNT_RETRIES, model.count_retry);
    ring_expect_read(REG_COUNT_PARITY_ERRORS, 0);
    ring_read(REG_COUNT_READ_HITS, value);
    check(value == model.count_home_hit || value == model.count_home_hit + model.count_replica_hit,
          $sformatf("read hit counter %0d, %0d home hits and %0d replica hits", value,
                    model.count_home_hit, model.count_replica_hit));
    ring_read(REG_COUNT_LOOKUPS, value);
    check(value >= model.messages_in[NETWORK_REQ] + model.messages_in[NETWORK_SNP] &&
          value <= model.messages_in[0] + model.messages_in[1] + model.messages_in[2] + 4,
          $sformatf("lookup counter %0d, %0d req, %0d rsp and %0d snp messages", value,
                    model.messages_in[0], model.messages_in[1], model.messages_in[2]));

    // core domain in reset: NOT_READY at once, ring registers still answer
    fork
      core_reset_pulse(400, 0);
      begin
        ring_step_wait(3);
        ring_expect_read(REG_RING_STATUS, 1, 1);
        ring_read(REG_STATUS, value, RING_NOT_READY);
        ring_write(REG_CTRL, 1, RING_NOT_READY);
        ring_read(REG_COUNT_LOOKUPS, value, RING_NOT_READY);
        ring_expect_read(REG_ID, BANK_ID_MAGIC | bank_id);
        ring_write(REG_HOLD, 1);
        ring_expect_read(REG_HOLD, 1, 1);
        hold_expected = 1;
      end
    join
    wait_cycles(300);
    ring_expect_read(REG_STATUS, 32'h1, 32'h7f);
    ring_expect_read(REG_CTRL, 3, 3);
    for (int r = REG_COUNT_LOOKUPS; r <= REG_COUNT_PARITY_ERRORS; r++) ring_expect_read(8'(r), 0);
    hold_expected = 0;
    ring_write(REG_HOLD, 0);
    wait_live(2000, 0);
    ring_expect_read(REG_STATUS, 32'h3, 32'h7f);

    // setting HOLD after the bank is live changes nothing
    ring_write(REG_HOLD, 1);
    read_line(core_in(hc, 4), new_home_line());
    ring_write(REG_HOLD, 0);
    wait_quiet();
  endtask

  // ------------------------------------------------------------------------------------------
  // BIST and array access

  task automatic array_write(int macro, int row, int word, logic [31:0] data);
    ring_write(REG_ARRAY_ADDR, {17'b0, 3'(word), 8'(row), 4'(macro)});
    ring_write(REG_ARRAY_DATA, data);
  endtask

  task automatic array_check(int macro, int row, int word, logic [31:0] expected);
    logic [31:0] value;
    ring_write(REG_ARRAY_ADDR, {17'b0, 3'(word), 8'(row), 4'(macro)});
    ring_read(REG_ARRAY_DATA, value);
    if (value !== expected)
      fail($sformatf("macro %0d row %0d word %0d reads %h, expected %h", macro, row, word, value,
                     expected));
  endtask

  // Stuck bits are planted through the array registers. The SRAM models take a row written with
  // FAULT_PLANT in word 0 as a stuck bit at that row, with its value in bit 31 of word 1 and its
  // bit number in bits 7:0. FAULT_CLEAR in word 0 of any row removes it.
  localparam logic [31:0] FAULT_PLANT = 32'hfa01_7bad;
  localparam logic [31:0] FAULT_CLEAR = 32'hfa01_7c1e;

  task automatic plant_fault(int macro, int row, int bit_index, bit value);
    array_write(macro, row, 1, {value, 23'b0, 8'(bit_index)});
    array_write(macro, row, 0, FAULT_PLANT);
  endtask

  task automatic clear_fault(int macro);
    array_write(macro, 0, 0, FAULT_CLEAR);
  endtask

  // A BIST run after an earlier one. Bit 3 of STATUS may still be set from that run and bit 2
  // may fall before the closing sweep ends, so the run counts as over only once the sweep is
  // done too. A clean run is expected when fail_macro is negative.
  task automatic rerun_bist(string name, int fail_macro = -1, int fail_row = 0);
    logic [31:0] value;
    logic [31:0] expected;
    int waited = 0;
    ring_write(REG_BIST_CMD, 1);
    ring_read(REG_STATUS, value);
    check(value[2], $sformatf("%s: STATUS %h just after BIST started", name, value));
    while (!(value[3] && value[0] && !value[2]) && waited < 100) begin
      ring_step_wait(20);
      ring_read(REG_STATUS, value);
      waited++;
    end
    expected = fail_macro < 0 ? 32'h09 : 32'h19;
    check(value[4:0] == expected[4:0], $sformatf("%s: STATUS %h after BIST, expected %h under mask 1f",
                                                 name, value, expected));
    ring_read(REG_BIST_RESULT, value);
    if (fail_macro < 0)
      check(value[1:0] == 2'b01, $sformatf("%s: BIST_RESULT %h, expected done and not failed", name, value));
    else
      check(value[1:0] == 2'b11 && value[7:4] == 4'(fail_macro) && value[15:8] == 8'(fail_row),
            $sformatf("%s: BIST_RESULT %h, expected failed in macro %0d row %0d", name, value, fail_macro,
                      fail_row));
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int waited;
    int hc;
    logic [43:0] bad_line;
    logic [30:0] bad_tag;
    int bad_set;
    request_record request;
    logic [43:0] parity_lines [2];
    logic [31:0] parity_count [2];
    logic [43:0] owned_line;
    logic [30:0] owned_tag;
    int owned_set;
    int owner;
    int reader;
    int start;
    int merged_macros [2] = '{6, 9};

    // HOLD set while the core is in reset, BIST much later
    bring_up(1);
    hc = model.home_cluster;
    wait_cycles(1500);
    ring_expect_read(REG_STATUS, 32'h1, 32'h7f);
    ring_write(REG_BIST_CMD, 1);
    ring_read(REG_STATUS, value);
    check(value[2] || value[3], $sformatf("STATUS %h just after BIST started", value));
    ring_write(REG_BIST_CMD, 1, RING_ERROR);
    waited = 0;
    do begin
      ring_step_wait(40);
      ring_read(REG_STATUS, value);
      waited++;
    end while (!value[3] && waited < 40);
    check(value[3] && !value[4] && !value[2], $sformatf("STATUS %h after BIST", value));
    ring_expect_read(REG_BIST_RESULT, 32'h1, 32'h3);

    // planted stuck bits, one macro of each kind at its first and last row
    plant_fault(0, 0, 0, 1);
    rerun_bist("data macro 0 row 0", 0, 0);
    clear_fault(0);
    plant_fault(7, 255, 255, 0);
    rerun_bist("data macro 7 row 255", 7, 255);
    clear_fault(7);
    plant_fault(9, 0, 128, 0);
    rerun_bist("tag macro 9 row 0", 9, 0);
    clear_fault(9);
    plant_fault(8, 63, 31, 1);
    rerun_bist("tag macro 8 row 63", 8, 63);
    clear_fault(8);
    plant_fault(10, 0, 63, 1);
    rerun_bist("directory macro 10 row 0", 10, 0);
    clear_fault(10);
    plant_fault(13, 127, 32, 0);
    rerun_bist("directory macro 13 row 127", 13, 127);
    clear_fault(13);

    // two macros failing in the same read report the lower one
    plant_fault(5, 77, 100, 1);
    plant_fault(2, 77, 100, 1);
    rerun_bist("data macros 2 and 5 row 77", 2, 77);
    clear_fault(5);
    clear_fault(2);
    rerun_bist("clean run after the faults");

    // array access to every macro kind while the bank is not live
    for (int macro = 0; macro < 14; macro++) begin
      int rows = macro < 8 ? 256 : macro < 10 ? 64 : 128;
      int words = macro < 10 ? 8 : 2;
      int row = (macro * 37 + 11) % rows;
      int word = (macro * 3 + 1) % words;
      int other_word = (word + 1) % words;
      logic [31:0] pattern = 32'h1234_5678 ^ (macro * 32'h0101_0101);
      if (macro < 10) array_check(macro, row, word, 0);
      array_write(macro, row, word, pattern);
      ring_expect_read(REG_ARRAY_DATA, pattern);
      if (macro < 10) array_check(macro, row, other_word, 0);
      array_check(macro, row, word, pattern);
      if (macro < 10) array_check(macro, (row + 1) % rows, word, 0);
      array_write(macro, row, word, 0);
    end

    // Data and tag macros have no write mask, so an array write merges its word into the row
    // read just before. Words with bit 31 set must come back whole after later writes of other
    // words of the row.
    foreach (merged_macros[m]) begin
      int macro = merged_macros[m];
      int row = macro < 8 ? 200 : 50;
      logic [31:0] expected [8];
      foreach (expected[k]) expected[k] = 0;
      expected[1] = 32'h8000_0000;
      expected[4] = 32'hffff_ffff;
      expected[6] = 32'hc5a3_9e17 ^ macro;
      array_write(macro, row, 1, expected[1]);
      array_write(macro, row, 4, expected[4]);
      array_write(macro, row, 6, expected[6]);
      expected[2] = 32'h0f1e_2d3c;
      array_write(macro, row, 2, expected[2]);
      foreach (expected[k]) array_check(macro, row, k, expected[k]);

      // row back to zeros
      foreach (expected[k]) if (expected[k] != 0) array_write(macro, row, k, 0);
    end

    // a tag with bad parity in a valid way, and two directory entries that differ in their
    // parity bit only, so exactly one of them is bad whatever parity the bank keeps
    bad_set = 21;
    bad_line = new_home_line(bad_set);
    bad_tag = bad_line[43:13];
    array_write(8, bad_set, 0, {~(^bad_tag), bad_tag});
    array_write(10, bad_set, 0, directory_entry(ST_SHARED, 0));
    for (int i = 0; i < 2; i++) begin
      logic [30:0] tag;
      parity_lines[i] = new_home_line(bad_set + 1 + i);
      tag = parity_lines[i][43:13];
      array_write(8, bad_set + 1 + i, 0, {^tag, tag});
      array_write(10, bad_set + 1 + i, 0, directory_entry(ST_SHARED, i));
    end

    // An owned line in way 0 whose entry still has the replica bit set. The bit only says that
    // a replica may exist, so the home must treat it as set until a write clears it.
    owned_set = 90;
    owner = other_cluster(hc);
    reader = other_cluster(hc, owner);
    owned_line = new_home_line(owned_set);
    owned_tag = owned_line[43:13];
    array_write(8 + owned_set / 64, owned_set % 64, 0, {^owned_tag, owned_tag});
    array_write(10, owned_set, 0, directory_entry(ST_OWNED, 0, 8'b1 << owner, 1));
    begin
      line_record record = model.line(owned_line);
      int owner_core = core_in(owner, 0);
      record.value = random_line();
      record.core_state[owner_core] = CORE_MODIFIED;
      record.core_data[owner_core] = record.value;
      record.core_dirty[owner_core] = 1;
      record.may_share[owner] = 1;
      record.allocated = 1;
      record.ever_allocated = 1;
      model.set_lines[owned_set]++;
    end

    // clear HOLD: credits come back and traffic starts
    hold_expected = 0;
    ring_write(REG_HOLD, 0);
    wait_live(2000, 0);
    for (int i = 0; i < 16; i++) begin
      logic [43:0] addr = new_home_line(bad_set + 10 + i);
      read_line(core_in(i % 8, 0), addr);
      own_line(core_in((i + 1) % 8, 1), addr);
    end
    wait_quiet();

    // BIST and array access refused once traffic ran
    ring_write(REG_BIST_CMD, 1, RING_ERROR);
    ring_write(REG_ARRAY_ADDR, 0, RING_ERROR);
    ring_read(REG_ARRAY_DATA, value, RING_ERROR);
    ring_expect_read(REG_STATUS, 32'h3, 32'h77);

    // Lookups of the planted entries. What the bank answers is left open, and only the error
    // bits and the counter are checked.
    for (int i = 0; i < 2; i++) begin
      request = model.core_request(core_in(hc, 4 + i), parity_lines[i], OP_GETS);
      request.skip_data_check = 1;
      wait_done(request);
      wait_cycles(20);
      ring_read(REG_COUNT_PARITY_ERRORS, parity_count[i]);
    end
    check(parity_count[1] == 1, $sformatf("%0d parity errors after directory entries of both parities",
                                          parity_count[1]));
    ring_read(REG_STATUS, value);
    check(value[6] && !value[5], $sformatf("STATUS %h after a directory parity error", value));
    request = model.core_request(core_in(hc, 3), bad_line, OP_GETS);
    request.skip_data_check = 1;
    wait_done(request);
    wait_cycles(20);
    ring_read(REG_STATUS, value);
    check(value[5], $sformatf("STATUS %h: bad tag parity not seen", value));
    ring_expect_read(REG_COUNT_PARITY_ERRORS, 2);

    // A read of the owned line snoops the owner and leaves the replica bit as it was, so the
    // write after it invalidates the replica banks of both sharer clusters before any snoop.
    model.log_enable = 1;
    read_line(core_in(reader, 1), owned_line);
    start = model.log_message.size();
    own_line(core_in(hc, 2), owned_line);
    wait_quiet();
    begin
      int sharers [2] = '{owner, reader};
      int snoop = model.find(OP_SNP_INV, owned_line, -1, start);
      foreach (sharers[i]) begin
        int replica_bank = sharers[i] * 16 + bank_id % 16;
        int invalidate = model.find(OP_REP_INV, owned_line, replica_bank, start);
        check(invalidate >= 0,
              $sformatf("write of a line with the replica bit set sent no REP_INV to bank %0d",
                        replica_bank));
        check(snoop > invalidate,
              $sformatf("write of a line with the replica bit set snooped before the REP_INV to bank %0d",
                        replica_bank));
      end
    end

    // the error bits stay until a core reset, which clears them and the counters
    read_line(core_in(hc, 6), new_home_line(bad_set + 40));
    ring_expect_read(REG_STATUS, 32'h60, 32'h60);
    fork
      core_reset_pulse(200, 0);
      begin
        ring_step_wait(3);
        ring_write(REG_HOLD, 1);
        hold_expected = 1;
      end
    join
    wait_cycles(300);
    ring_expect_read(REG_STATUS, 32'h1, 32'h63);
    for (int r = REG_COUNT_LOOKUPS; r <= REG_COUNT_PARITY_ERRORS; r++) ring_expect_read(8'(r), 0);
    ring_write(REG_BIST_CMD, 1);
    hold_expected = 0;
    ring_write(REG_HOLD, 0);
    waited = 0;
    do begin
      ring_step_wait(40);
      ring_read(REG_STATUS, value);
      waited++;
    end while (!value[1] && waited < 40);
    check(value[3] && !value[4], $sformatf("STATUS %h after the second BIST", value));
    wait_live(2000, 0);
    read_line(core_in(hc, 7), new_home_line(bad_set));
  endtask

  function automatic logic [31:0] directory_entry(logic [2:0] state, bit parity,
                                                  logic [7:0] sharers = 0, bit replica = 0);
    logic [31:0] entry = 0;
    entry[DIR_STATE_LSB +: 3] = state;
    entry[DIR_SHARERS_LSB +: 8] = sharers;
    entry[DIR_REPLICA_BIT] = replica;
    entry[DIR_LRU_LSB +: 3] = 3'd7;
    entry[DIR_PARITY_BIT] = (^entry[30:0]) ^ parity;
    return entry;
  endfunction

  // ------------------------------------------------------------------------------------------
  // BIST start and array access where the bank goes live

  localparam longint RING_PS = 10000;
  localparam int WINDOW_FIRST = 110;
  localparam int WINDOW_LAST = 140;
  localparam int WINDOW_RING_CYCLES = 20;
  localparam int END_STEPS = 4;

  function automatic longint clock_ps();
    return 2 * longint'(clock_period * 500.0);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // the clk edge at which cycle becomes c
  function automatic longint edge_ps(int c);
    return clock_ps() / 2 + longint'(c - 1) * clock_ps();
  endfunction

  function automatic longint clock_pattern_ps();
    longint a = clock_ps();
    longint b = RING_PS;
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return clock_ps() / a * RING_PS;
  endfunction

  // Each case starts where the edges of clk and ring_clk repeat their pattern, so that a release
  // moved by whole core periods moves by exactly that many cycles against a ring frame.
  task automatic wait_clock_pattern();
    longint pattern = clock_pattern_ps();
    longint now = now_ps();
    #(((now / pattern + 1) * pattern - now) / 1000.0);
  endtask

  // A core reset and a ring write whose frame goes out offset clk edges after rst_n rises, rst_n
  // rising 0.66 of a period after an edge as in core_reset_pulse. The frame leaves on the
  // falling ring edge after the rising one that takes the command, 10.3 ns into the pattern and
  // a ring period later for each ring cycle waited. Phase 1 waits one cycle more, which moves
  // the frame about half a core period against the clk edges.
  task automatic window_write(logic [7:0] register, logic [31:0] data, int offset, int phase,
                              output logic [1:0] status, output longint frame_ps);
    longint last_edge_ps;
    longint release_ps;
    logic [31:0] read_data;
    wait_clock_pattern();
    frame_ps = now_ps() + 10300 + RING_PS * (WINDOW_RING_CYCLES + phase);
    last_edge_ps = frame_ps - (frame_ps - clock_ps() / 2) % clock_ps();
    release_ps = last_edge_ps - offset * clock_ps() + clock_ps() * 66 / 100;
    fork
      begin
        #1.0;
        core_reset_assert();
        #((release_ps - now_ps()) / 1000.0);
        rst_n = 1;
        router_rst_n = 1;
      end
      begin
        ring_step_wait(WINDOW_RING_CYCLES + phase);
        ring_access(1, register, data, status, read_data);
      end
    join
  endtask

  task automatic check_refused(string name, int credit_cycle, logic [31:0] expected_status);
    logic [31:0] value;
    wait_live(2000, 0);
    check(first_credit_cycle == credit_cycle,
          $sformatf("%s: refused, yet the first credit came in cycle %0d, not %0d", name,
                    first_credit_cycle, credit_cycle));
    ring_read(REG_STATUS, value);
    check(value[4:0] == expected_status[4:0],
          $sformatf("%s: refused, then STATUS %h, expected %h under mask 1f", name, value,
                    expected_status));
  endtask

  // The cycle of each STATUS read is noted before it is sent, so a read that still shows BIST
  // running or the sweep not done puts the first credit after that cycle.
  task automatic check_bist_taken(string name);
    logic [31:0] value;
    int asked;
    int busy_cycle;
    int reads = 0;
    bit live_seen = 0;
    check(first_credit_cycle < 0,
          $sformatf("%s: BIST_CMD taken, yet the first credit came in cycle %0d", name,
                    first_credit_cycle));
    busy_cycle = cycle;
    ring_read(REG_STATUS, value);
    check(value[2] && !value[1],
          $sformatf("%s: STATUS %h just after BIST_CMD was taken", name, value));

    // poll until BIST and its sweep are over
    while (!(value[3] && value[0] && !value[2]) && reads < 100) begin
      ring_step_wait(20);
      asked = cycle;
      ring_read(REG_STATUS, value);
      reads++;
      if (value[2] || !value[0]) begin
        busy_cycle = asked;
        if (value[1] && !live_seen) begin
          fail($sformatf("%s: STATUS %h, live during BIST or its sweep", name, value));
          live_seen = 1;
        end
      end
    end
    check(value[3] && value[0] && !value[2],
          $sformatf("%s: STATUS %h, BIST not over after %0d reads", name, value, reads));

    check_credit_after(name, busy_cycle, "when STATUS last showed BIST or its sweep", 32'h0b);
  endtask

  task automatic check_credit_after(string name, int after_cycle, string reason,
                                    logic [31:0] expected_status);
    wait_live(2000, 0);
    check(first_credit_cycle > after_cycle,
          $sformatf("%s: first credit in cycle %0d, not after cycle %0d %s", name,
                    first_credit_cycle, after_cycle, reason));
    ring_expect_read(REG_STATUS, expected_status, 32'h1f);
  endtask

  // An access taken just before the first credits holds them back until it is done.
  task automatic check_array_taken(string name, int usual_cycle);
    check_credit_after(name, usual_cycle, "of the usual first credit, though the access was taken", 32'h03);
  endtask

  // BIST started in a held bank, and HOLD cleared while it runs unless keep_hold is set. A
  // second access (a BIST_CMD write of 1 by default) follows unless second_frame_ps is 0, its
  // frame sent that long after the case starts. Frames leave on ring edges only, so the ring
  // clock is stalled for part of a ring period to place this one to the ps; stall_ps returns the
  // stall.
  task automatic bist_end_case(longint second_frame_ps, output logic [1:0] status,
                               output logic [31:0] read_data, output longint start_ps,
                               output longint stall_ps, input bit keep_hold = 0,
                               input bit second_write = 1,
                               input logic [7:0] second_register = REG_BIST_CMD,
                               input logic [31:0] second_data = 1);
    longint gap_ps;
    wait_clock_pattern();
    start_ps = now_ps();
    stall_ps = 0;
    status = RING_OK;
    read_data = '0;

    // first run
    ring_write(REG_HOLD, 1);
    hold_expected = 1;
    core_reset_pulse(10, 0);
    wait_cycles(SETS + 20);
    ring_write(REG_BIST_CMD, 1);
    if (!keep_hold) begin
      hold_expected = 0;
      ring_write(REG_HOLD, 0);
    end
    if (second_frame_ps == 0) return;

    // second access; ring_write returned 1 ns after a rising edge, so the earliest frame
    // leaves 14 ns from now
    gap_ps = start_ps + second_frame_ps - (now_ps() + 14000);
    if (gap_ps < 0) begin
      fail($sformatf("second access frame due %0d ps before the first run was set up", -gap_ps));
      return;
    end
    stall_ps = gap_ps % RING_PS;
    ring_stall = stall_ps / 1000.0;
    ring_step_wait(int'(gap_ps / RING_PS));
    ring_access(second_write, second_register, second_data, status, read_data);
  endtask

  // A write is either taken and checked as such, or refused with the first credit on time.
  task automatic check_window_answer(string name, logic [1:0] status, bit array, int usual_cycle,
                                     logic [31:0] refused_status, inout int taken);
    if (trace) $display("%t %s: status %0d", $realtime, name, status);
    if (status == RING_OK) begin
      taken++;
      if (array) check_array_taken(name, usual_cycle);
      else check_bist_taken(name);
    end else if (status == RING_ERROR) begin
      check_refused(name, usual_cycle, refused_status);
    end else begin
      fail($sformatf("%s: answered %0d", name, status));
    end
  endtask

  task automatic test_bist_window();
    int usual_delay;
    int usual_cycle;
    int taken;
    logic [1:0] status;
    longint frame_ps;
    longint lead_ps = -1;
    longint start_ps;
    longint stall_ps;
    longint credit_after_ps;
    logic [31:0] read_data;
    string name;

    // test=bist leaves the bank live, so a core reset measures the usual first credit
    core_reset_pulse(10, 0);
    wait_live();
    usual_delay = first_credit_cycle - core_release_cycle;

    // BIST_CMD writes across the first credit return
    for (int phase = 0; phase < 2; phase++) begin
      taken = 0;
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        name = $sformatf("BIST_CMD at offset %0d, ring phase %0d", offset, phase);
        window_write(REG_BIST_CMD, 1, offset, phase, status, frame_ps);
        usual_cycle = core_release_cycle + usual_delay;
        if (status == RING_OK && lead_ps < 0) lead_ps = edge_ps(usual_cycle) - frame_ps;
        check_window_answer(name, status, 0, usual_cycle, 32'h03, taken);
      end
      check(taken > 0, $sformatf("no BIST_CMD write at offsets %0d to %0d, ring phase %0d, was taken",
                                 WINDOW_FIRST, WINDOW_LAST, phase));
    end

    // ARRAY_ADDR writes likewise on both phases, and ARRAY_DATA writes on one
    for (int sweep = 0; sweep < 3; sweep++) begin
      int phase = sweep % 2;
      logic [7:0] register = sweep < 2 ? REG_ARRAY_ADDR : REG_ARRAY_DATA;
      string register_name = sweep < 2 ? "ARRAY_ADDR" : "ARRAY_DATA";
      taken = 0;
      for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++) begin
        name = $sformatf("%s at offset %0d, ring phase %0d", register_name, offset, phase);
        window_write(register, {17'b0, 3'd1, 8'(offset), 4'd8}, offset, phase, status, frame_ps);
        usual_cycle = core_release_cycle + usual_delay;
        check_window_answer(name, status, 1, usual_cycle, 32'h03, taken);
      end
      check(taken > 0, $sformatf("no %s write at offsets %0d to %0d, ring phase %0d, was taken",
                                 register_name, WINDOW_FIRST, WINDOW_LAST, phase));
    end

    // A second BIST_CMD write across the end of a run. A first case without it finds where the
    // credits come, and the writes are aimed as far ahead of them as the taken reset-window
    // write was ahead of the usual first credit.
    if (lead_ps < 0) begin
      fail("no BIST_CMD write was taken after reset, so the end of a run was not tried");
      return;
    end
    bist_end_case(0, status, read_data, start_ps, stall_ps);
    wait_live(6000, 0);
    credit_after_ps = edge_ps(first_credit_cycle) - start_ps;
    ring_expect_read(REG_STATUS, 32'h0b, 32'h1f);
    taken = 0;
    for (int shift = -END_STEPS; shift <= END_STEPS; shift++) begin
      name = $sformatf("second BIST_CMD %0d cycles from the end of a run", shift);
      bist_end_case(credit_after_ps - lead_ps + shift * clock_ps(), status, read_data, start_ps,
                    stall_ps);
      usual_cycle = int'((start_ps + credit_after_ps - clock_ps() / 2) / clock_ps()) + 1;
      check_window_answer(name, status, 0, usual_cycle, 32'h0b, taken);

      // ring edges back where the pattern has them
      ring_stall = ((RING_PS - stall_ps) % RING_PS) / 1000.0;
      ring_step_wait(2);
    end
    check(taken > 0, $sformatf("no second BIST_CMD write within %0d cycles of the end of a run was taken",
                               END_STEPS));

    // The cycle of BIST's done pulse comes SETS + 1 cycles before the one that step 0 above hits,
    // because the closing sweep and the ready cycle after it lie between.
    bist_done_cases(credit_after_ps - lead_ps - (SETS + 1) * clock_ps());
  endtask

  // ------------------------------------------------------------------------------------------
  // BIST start and array access at the end of March

  localparam int DONE_PHASES = 2;
  localparam int DONE_SEARCH_STEPS = 2;
  localparam int DONE_STEPS = 2;
  localparam int READBACK_ROWS = 6;
  localparam logic [31:0] DONE_ARRAY_ADDR = {17'b0, 3'd1, 8'd100, 4'd12};
  localparam logic [31:0] DONE_ARRAY_DATA = 32'h5a5a_a5a5;

  // A swept directory row holds eight invalid entries of even parity whose LRU ranks are 0 to 7
  // once each. The entries come in way order.
  function automatic string directory_row_fault(logic [31:0] entries [8]);
    logic [7:0] ranks = '0;
    string text = "";
    foreach (entries[way]) begin
      if (entries[way][DIR_STATE_LSB +: 3] != ST_INVALID)
        return $sformatf("way %0d in state %0d", way, entries[way][DIR_STATE_LSB +: 3]);
      if (^entries[way] !== 1'b0)
        return $sformatf("way %0d with odd parity (%h)", way, entries[way]);
      ranks[entries[way][DIR_LRU_LSB +: 3]] = 1'b1;
    end
    if (ranks == 8'hff) return "";
    foreach (entries[way]) text = {text, $sformatf(" %0d", entries[way][DIR_LRU_LSB +: 3])};
    return {"LRU ranks", text};
  endfunction

  // Rows 0 to 5 of the four directory files, read on the ring. A write taken s cycles after the
  // done pulse (s of 0 to 2) leaves rows s + 1 and s + 2 unswept, so these rows cover every step.
  task automatic check_directory_ring(string name);
    for (int row = 0; row < READBACK_ROWS; row++) begin
      logic [31:0] entries [8];
      string fault;
      foreach (entries[way]) begin
        ring_write(REG_ARRAY_ADDR, {17'b0, 3'(way % 2), 8'(row), 4'(10 + way / 2)});
        ring_read(REG_ARRAY_DATA, entries[way]);
      end
      fault = directory_row_fault(entries);
      check(fault == "", $sformatf("%s: directory row %0d on the ring: %s", name, row, fault));
    end
  endtask

  // One BIST run in a held bank with an access whose frame leaves frame_ps after the case
  // starts. STATUS is polled without a pause, because a March beside the sweep would show
  // running and not ready for only SETS cycles.
  task automatic done_window_step(string name, bit write, logic [7:0] register, logic [31:0] data,
                                  longint frame_ps, output logic [1:0] status,
                                  output logic [31:0] read_data);
    logic [31:0] value;
    longint start_ps;
    longint stall_ps;
    int answer_cycle;
    int over_cycle;
    int reads = 0;
    bit unready_seen = 0;
    bit live_seen = 0;

    bist_end_case(frame_ps, status, read_data, start_ps, stall_ps, 1, write, register, data);
    answer_cycle = cycle;
    if (trace) $display("%t %s: status %0d data %h", $realtime, name, status, read_data);
    if (write ? !(status inside {RING_OK, RING_ERROR}) : status != RING_OK)
      fail($sformatf("%s: answered %0d", name, status));

    // poll until BIST and its sweep are over
    do begin
      ring_read(REG_STATUS, value);
      reads++;
      if (value[2] && !value[0] && !unready_seen) begin
        fail($sformatf("%s: STATUS %h, BIST running in a bank that is not ready", name, value));
        unready_seen = 1;
      end
      if (value[1] && !live_seen) begin
        fail($sformatf("%s: STATUS %h, live with HOLD set", name, value));
        live_seen = 1;
      end
    end while (!(value[3] && value[0] && !value[2]) && reads < 200);
    over_cycle = cycle;
    check(value[4:0] == 5'h09, $sformatf("%s: STATUS %h after BIST, expected 09 under mask 1f", name,
                                         value));
    ring_expect_read(REG_BIST_RESULT, 32'h1, 32'h3);

    // A refused write changes nothing and leaves the run its usual length, far short of a March.
    if (write && status == RING_ERROR) begin
      check(over_cycle - answer_cycle < 3 * SETS,
            $sformatf("%s: refused, yet BIST was over only %0d cycles after the answer", name,
                      over_cycle - answer_cycle));
      ring_expect_read(REG_ARRAY_ADDR, 0);
      ring_expect_read(REG_ARRAY_DATA, 0);
    end else if (write && register == REG_ARRAY_ADDR) begin
      ring_expect_read(REG_ARRAY_ADDR, data & 32'h7fff);
    end else if (write && register == REG_ARRAY_DATA) begin
      ring_expect_read(REG_ARRAY_DATA, data);
    end
    if (write) check_directory_ring(name);

    // ring edges back where the pattern has them
    ring_stall = ((RING_PS - stall_ps) % RING_PS) / 1000.0;
    ring_step_wait(2);
  endtask

  // ARRAY_ADDR, ARRAY_DATA and a second BIST_CMD write stepped one core cycle at a time across
  // the end of March, with HOLD set, at DONE_PHASES ring phases spread over a core period.
  // Every step must be refused, or taken with the directory swept all the same.
  // Around the done pulse both neighbours refuse too (BIST running before it, the sweep after),
  // so answers alone cannot show that a sweep crossed it. STATUS reads sent at the same frame
  // times find it first, and a phase without that proof fails.
  task automatic bist_done_cases(longint aim_ps);
    logic [7:0] registers [3] = '{REG_ARRAY_ADDR, REG_ARRAY_DATA, REG_BIST_CMD};
    string register_names [3] = '{"ARRAY_ADDR", "ARRAY_DATA", "BIST_CMD"};
    logic [31:0] values [3] = '{DONE_ARRAY_ADDR, DONE_ARRAY_DATA, 32'h1};
    logic [1:0] status;
    logic [31:0] read_data;
    string name;

    for (int phase = 0; phase < DONE_PHASES; phase++) begin
      longint phase_ps = aim_ps + phase * clock_ps() / DONE_PHASES;
      logic [2:0] seen [2 * DONE_SEARCH_STEPS + 1];
      int done_step = 2 * DONE_SEARCH_STEPS;
      string reads = "";

      // done pulse: BIST running one step before, ready and not running at it, not ready after
      for (int shift = -DONE_SEARCH_STEPS; shift <= DONE_SEARCH_STEPS; shift++) begin
        name = $sformatf("STATUS read %0d cycles from the aim, ring phase %0d", shift, phase);
        done_window_step(name, 0, REG_STATUS, 0, phase_ps + shift * clock_ps(), status, read_data);
        seen[shift + DONE_SEARCH_STEPS] = read_data[2:0];
        reads = {reads, $sformatf(" %0d:%h", shift, read_data[2:0])};
      end
      for (int shift = -DONE_SEARCH_STEPS + 1; shift < DONE_SEARCH_STEPS; shift++)
        if (seen[shift + DONE_SEARCH_STEPS - 1] == 3'b101 && seen[shift + DONE_SEARCH_STEPS] == 3'b001 &&
            seen[shift + DONE_SEARCH_STEPS + 1] == 3'b000)
          done_step = shift;
      $display("done window, ring phase %0d, STATUS bits 2:0 by step:%s", phase, reads);
      if (done_step == 2 * DONE_SEARCH_STEPS) begin
        fail($sformatf("ring phase %0d: no STATUS read fell between BIST running and the closing sweep, so no write was tried",
                       phase));
        continue;
      end

      foreach (registers[r]) begin
        string answers = "";
        for (int shift = -DONE_STEPS; shift <= DONE_STEPS; shift++) begin
          name = $sformatf("%s %0d cycles from the done pulse, ring phase %0d", register_names[r],
                           shift, phase);
          done_window_step(name, 1, registers[r], values[r],
                           phase_ps + (done_step + shift) * clock_ps(), status, read_data);
          if (status == RING_OK) answers = {answers, $sformatf(" %0d:taken", shift)};
          else if (status == RING_ERROR) answers = {answers, $sformatf(" %0d:refused", shift)};
          else answers = {answers, $sformatf(" %0d:status %0d", shift, status)};
        end
        $display("done window, ring phase %0d, %s by step:%s", phase, register_names[r], answers);
      end
    end

    // back to a live bank
    hold_expected = 0;
    ring_write(REG_HOLD, 0);
    wait_live(2000, 0);
  endtask

  // ------------------------------------------------------------------------------------------
  // run control

  initial begin
    real period;
    finished = 0;
    bench_errors = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 0;
    router_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    in_valid = '0;
    out_credit = '0;
    for (int n = 0; n < 3; n++) begin
      ingress[n] = new;
      credit_due[n] = new;
      credit_pulses[n] = new;
      in_flit[n] = '0;
      next_in_flit[n] = '0;
      ingress_hold[n] = 0;
      egress_block[n] = 0;
      egress_flits[n] = 0;
      credits_total[n] = 0;
    end
    next_in_valid = '0;
    next_out_credit = '0;
    link_west_in_valid = 0;
    link_east_in_valid = 0;
    link_west_in_flit = '0;
    link_east_in_flit = '0;
    next_link_west_valid = 0;
    next_link_east_valid = 0;
    next_link_west_flit = '0;
    next_link_east_flit = '0;
    for (int k = 0; k < 4; k++) begin
      link_east_history[k] = '0;
      link_west_history[k] = '0;
      link_match[k] = 1;
    end
    link_known_cycles = 0;
    link_valid_percent = 70;
    ring_in_valid = 0;
    ring_in_data = '0;
    next_ring_valid = 0;
    next_ring_data = '0;
    ring_command = 0;
    ring_waiting = 0;
    ring_answered = 0;
    ring_reset_edges = 0;
    ring_accept_from = -1;
    ring_drop_all = 0;
    core_reset_edges = 0;
    core_release_cycle = -1;
    bank_live = 0;
    hold_expected = 0;
    garbage_in_reset = 0;
    traffic_on = 0;
    issue_percent = 30;
    ingress_gap_percent = 0;
    credit_delay_min = 1;
    credit_delay_max = 2;
    salt_counter = 0;
    first_credit_cycle = -1;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period)) period = 1.176;
    clock_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    bank_id = 37;
    if (test_name == "random") bank_id = (seed % 3 == 2) ? 90 : (seed % 3 == 0) ? 12 : 37;
    cfg_bank_id = 7'(bank_id);
    random_seed(seed * 7919 + test_name.len());
    model = new(bank_id);
    clear_router();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "races": test_races();
      "deadlock": test_deadlock();
      "egress_hold": test_egress_hold();
      "datapath": test_datapath();
      "resets": test_resets();
      "ring": test_ring();
      "bist": begin
        test_bist();
        test_bist_window();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #60000.0;
    // test=bist runs BIST 62 times, resets the core some 210 times and reads six directory rows
    // on the ring after each of 30 writes, so it gets 1 ms in all
    if (test_name == "bist") #940000.0;
    fail($sformatf("watchdog: test %s still running after %0t", test_name, $realtime));
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(2);
    $display("FIGURE cycles %0d", cycle);
    finished = 1;
    if (bench_errors == 0 && model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench errors, %0d model errors", bench_errors, model.error_count);
    $finish(0);
  endtask

endmodule
