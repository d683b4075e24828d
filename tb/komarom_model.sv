`timescale 1ns/1ps
// Reference model of the bank's surroundings and the checks on its answers
package komarom_model_pkg;
  import komarom_pkg::*;

  // networks
  localparam int NETWORK_REQ = 0;
  localparam int NETWORK_RSP = 1;
  localparam int NETWORK_SNP = 2;

  localparam int CORES = 64;
  localparam int CLUSTERS = 8;

  // core copy states
  localparam int CORE_INVALID = 0;
  localparam int CORE_SHARED = 1;
  localparam int CORE_MODIFIED = 2;

  // a reuse count the model cannot know, taken as the highest value
  localparam int REUSE_UNKNOWN = 4;

  typedef logic [511:0] line_data_t;

  typedef struct packed {
    logic [7:0]   dest;
    logic [7:0]   src;
    logic [5:0]   opcode;
    logic [7:0]   txn;
    logic [7:0]   requester;
    logic [7:0]   request_txn;
    logic [43:0]  addr;
    logic [511:0] data;
  } message_t;

  // flits waiting in the router, one queue a network
  typedef struct packed {
    logic [287:0] flit;
    message_t message;
    logic [1:0] index;
    logic [1:0] count;
  } ingress_entry_t;

  // Queues sit inside small classes because arrays of queues indexed by a variable are
  // miscompiled by the Verilator release in use.
  class ingress_queue;
    ingress_entry_t items[$];
    function void push(ingress_entry_t entry);
      items.push_back(entry);
    endfunction
    function ingress_entry_t pop();
      return items.pop_front();
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  class number_queue;
    int items[$];
    function void push(int value);
      items.push_back(value);
    endfunction
    function int pop();
      return items.pop_front();
    endfunction
    function int front();
      return items[0];
    endfunction
    function int back();
      return items[$];
    endfunction
    function int get(int index);
      return items[index];
    endfunction
    function int size();
      return items.size();
    endfunction
    function void clear();
      items.delete();
    endfunction
  endclass

  // Read hits of one cluster on one line since its reuse count was last set, in lookup
  // order (the cycle the GETS was on the port) with the reading core and transaction.
  class read_list;
    int ports[$];
    int keys[$];
    function void add(int port, int key);
      ports.push_back(port);
      keys.push_back(key);
    endfunction
    function void remove_key(int key);
      for (int i = 0; i < keys.size(); i++)
        if (keys[i] == key) begin
          ports.delete(i);
          keys.delete(i);
          return;
        end
    endfunction
    function int port_of(int key);
      foreach (keys[i]) if (keys[i] == key) return ports[i];
      return -1;
    endfunction
    function int count_before(int port);
      int count = 0;
      foreach (ports[i]) if (ports[i] < port) count++;
      return count;
    endfunction
    function void keep_from(int port);
      for (int i = 0; i < ports.size(); )
        if (ports[i] < port) begin
          ports.delete(i);
          keys.delete(i);
        end else i++;
    endfunction

    function void keep_after(int port);
      for (int i = 0; i < ports.size(); )
        if (ports[i] <= port) begin
          ports.delete(i);
          keys.delete(i);
        end else i++;
    endfunction
    function void clear();
      ports.delete();
      keys.delete();
    endfunction
  endclass

  // random numbers
  // The bench keeps its own generator so that every run repeats exactly from its seed,
  // whatever the simulator does to $urandom.
  logic [63:0] random_state;

  function automatic void random_seed(int unsigned seed);
    random_state = {32'h9e3779b9, seed} ^ 64'h2545f4914f6cdd1d;
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // message shapes
  function automatic int network_of(logic [5:0] opcode);
    if (opcode < 6'd16) return NETWORK_REQ;
    if (opcode < 6'd32) return NETWORK_RSP;
    return NETWORK_SNP;
  endfunction

  function automatic bit has_head(logic [5:0] opcode);
    return !(opcode inside {OP_DATA_S, OP_DATA_X, OP_MEM_DATA, OP_SNP_DATA});
  endfunction

  function automatic bit has_beats(logic [5:0] opcode);
    return opcode inside {OP_PUTX, OP_MEM_WR, OP_REP_FILL, OP_DATA_S, OP_DATA_X, OP_MEM_DATA,
                          OP_SNP_DATA};
  endfunction

  function automatic int flit_count(logic [5:0] opcode);
    return (has_head(opcode) ? 1 : 0) + (has_beats(opcode) ? 2 : 0);
  endfunction

  function automatic bit known_opcode(logic [5:0] opcode);
    return opcode inside {OP_GETS, OP_GETX, OP_UPGR, OP_PUTX, OP_PUTS, OP_MEM_RD, OP_MEM_WR,
                          OP_DATA_S, OP_DATA_X, OP_GRANT, OP_RETRY, OP_PUT_ACK, OP_MEM_DATA,
                          OP_SNP_ACK, OP_SNP_DATA, OP_SNP_ACK_WB, OP_REP_ACK, OP_SNP_SHR,
                          OP_SNP_INV, OP_REP_FILL, OP_REP_INV};
  endfunction

  function automatic string opcode_name(logic [5:0] opcode);
    case (opcode)
      OP_GETS: return "GETS";
      OP_GETX: return "GETX";
      OP_UPGR: return "UPGR";
      OP_PUTX: return "PUTX";
      OP_PUTS: return "PUTS";
      OP_MEM_RD: return "MEM_RD";
      OP_MEM_WR: return "MEM_WR";
      OP_DATA_S: return "DATA_S";
      OP_DATA_X: return "DATA_X";
      OP_GRANT: return "GRANT";
      OP_RETRY: return "RETRY";
      OP_PUT_ACK: return "PUT_ACK";
      OP_MEM_DATA: return "MEM_DATA";
      OP_SNP_ACK: return "SNP_ACK";
      OP_SNP_DATA: return "SNP_DATA";
      OP_SNP_ACK_WB: return "SNP_ACK_WB";
      OP_REP_ACK: return "REP_ACK";
      OP_SNP_SHR: return "SNP_SHR";
      OP_SNP_INV: return "SNP_INV";
      OP_REP_FILL: return "REP_FILL";
      OP_REP_INV: return "REP_INV";
      default: return $sformatf("op%0d", opcode);
    endcase
  endfunction

  function automatic string describe(message_t message);
    return $sformatf("%s dest %0d src %0d txn %0d addr %h requester %0d request_txn %0d",
                     opcode_name(message.opcode), message.dest, message.src, message.txn,
                     message.addr, message.requester, message.request_txn);
  endfunction

  // addresses
  function automatic logic [6:0] home_of(logic [43:0] addr);
    return addr[19:13] ^ addr[26:20] ^ addr[33:27] ^ addr[40:34] ^ {4'b0, addr[43:41]};
  endfunction

  function automatic logic [6:0] set_of(logic [43:0] addr);
    return addr[12:6];
  endfunction

  // A line address with the given home and set, the other tag bits from salt.
  function automatic logic [43:0] make_addr(logic [6:0] home, logic [6:0] set, logic [23:0] salt);
    logic [43:0] addr;
    addr = '0;
    addr[43:20] = salt;
    addr[19:13] = home ^ addr[26:20] ^ addr[33:27] ^ addr[40:34] ^ {4'b0, addr[43:41]};
    addr[12:6] = set;
    return addr;
  endfunction

  // flits
  function automatic logic [287:0] make_flit(message_t message, int index);
    logic [1:0] seq;
    logic [255:0] body;
    int beat;
    body = '0;
    if (has_head(message.opcode) && index == 0) begin
      seq = SEQ_HEAD;
      body[BODY_ADDR_LSB +: ADDR_WIDTH] = message.addr;
      body[BODY_REQUESTER_LSB +: 8] = message.requester;
      body[BODY_REQ_TXN_LSB +: 8] = message.request_txn;
    end else begin
      beat = has_head(message.opcode) ? index - 1 : index;
      seq = (beat == 0) ? SEQ_BEAT0 : SEQ_BEAT1;
      body = message.data[256*beat +: 256];
    end
    return {message.dest, message.src, message.opcode, message.txn, seq, body};
  endfunction

  // A reproducible first content for every line of memory.
  function automatic line_data_t initial_value(logic [43:0] addr);
    line_data_t value;
    logic [63:0] state;
    state = {20'h5a5a5, addr} ^ 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 16; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[32*i +: 32] = state[63:32];
    end
    return value;
  endfunction

  class request_record;
    int id;
    int core;
    logic [43:0] addr;
    logic [5:0] opcode;
    logic [7:0] txn;
    bit foreign;
    bit outstanding;
    bit done;
    bit waiting_resend;
    bit remote_served;
    int resend_cycle;
    int port_cycle;
    int first_beat_cycle;
    int retries;
    bit saw_memory_read;
    bit memory_read_shared;
    bit saw_shared_snoop;
    bit saw_invalidate;
    bit filled;
    bit forwarded;
    logic [5:0] answer;
    line_data_t answer_data;
    bit expect_no_retry;
    bit skip_data_check;

    function new();
      port_cycle = -1;
      first_beat_cycle = -1;
    endfunction
  endclass

  class line_record;
    logic [43:0] addr;
    bit home;
    logic [6:0] home_bank;
    line_data_t value;
    int core_state[CORES];
    line_data_t core_data[CORES];
    bit core_dirty[CORES];

    // cluster write-backs and evictions under way
    bit put_pending[CLUSTERS];
    bit put_dirty[CLUSTERS];
    int putx_undelivered;
    bit ack_wb_given[CLUSTERS];

    // replicas in other banks of this bank's own lines
    bit replica[CLUSTERS];
    line_data_t replica_data[CLUSTERS];
    int replica_ack_pending;
    int snoops_at_agents;

    // directory view
    bit allocated;
    bit ever_allocated;
    int reuse[CLUSTERS];
    read_list reads[CLUSTERS];
    bit may_share[CLUSTERS];

    // lines of other homes, as replicas in the bank under test
    bit bank_may_hold;
    bit ever_filled;
    bit foreign_busy;
    bit foreign_invalidate_pending;
    logic [7:0] foreign_invalidate_txn;
    int foreign_invalidate_port;
    int foreign_write_request;
  endclass

  class snoop_record;
    int cluster;
    logic [43:0] addr;
    logic [5:0] opcode;
    logic [7:0] txn;
    logic [7:0] requester;
    int ready_cycle;
    int waits_for[$];
  endclass

  class delivery_record;
    int due;
    int core;
    logic [7:0] txn;
    logic [5:0] opcode;
    int source_cluster;
  endclass

  class bank_model;
    // configuration
    int bank_id;
    int home_cluster;
    int bank_index;
    int threshold;
    int threshold_low;
    int cycle;

    // behaviour of the outside agents
    int snoop_delay_min = 1;
    int snoop_delay_max = 6;
    int replica_ack_delay_min = 1;
    int replica_ack_delay_max = 4;
    int memory_delay = 20;
    int retry_delay_min = 6;
    int retry_delay_max = 30;
    int foreign_delay = 4;
    int auto_write_percent = 0;
    bit remote_serving = 0;
    int core_request_limit = 8;

    // results
    int error_count;
    int error_limit = 25;

    // world state
    line_record lines[logic [43:0]];
    request_record requests[int];
    request_record active[$];
    int next_txn[CORES];
    int next_request_id;
    snoop_record snoops[$];
    delivery_record deliveries[$];
    line_data_t memory[logic [43:0]];
    int answer_pending[16];
    logic [43:0] answer_line[16];
    logic [7:0] answer_requester[16];
    int set_lines[128];
    int foreign_txn;

    // messages to the bank, with the cycle they enter the mesh
    message_t outbox[$];
    int outbox_due[$];
    int last_due[int];

    // counts for the final comparison with the bank's counters
    int count_retry;
    int count_fill;
    int count_replica_hit;
    int count_memory_read;
    int count_home_hit;
    int count_owned_read;
    int count_data_s;
    int messages_in[3];

    // message log for directed tests
    bit log_enable;
    message_t log_message[$];
    int log_cycle[$];

    function new(int bank);
      bank_id = bank;
      home_cluster = bank / 16;
      bank_index = bank % 16;
      threshold = 3;
      threshold_low = 3;
      reset_state();
    endfunction

    function void error(string text);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // A core reset of the bank loses its directory and dirty lines, so the model starts over
    // from the memory image, as the rest of the chip would after a reset.
    function void reset_state();
      foreach (lines[addr]) begin
        line_record line = lines[addr];
        if (line.home) line.value = memory_value(addr);
        for (int core = 0; core < CORES; core++) begin
          line.core_state[core] = CORE_INVALID;
          line.core_dirty[core] = 0;
        end
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          line.put_pending[cluster] = 0;
          line.put_dirty[cluster] = 0;
          line.ack_wb_given[cluster] = 0;
          line.replica[cluster] = 0;
          line.reuse[cluster] = 0;
          line.reads[cluster].clear();
          line.may_share[cluster] = 0;
        end
        line.putx_undelivered = 0;
        line.replica_ack_pending = 0;
        line.snoops_at_agents = 0;
        line.allocated = 0;
        line.ever_allocated = 0;
        line.bank_may_hold = 0;
        line.ever_filled = 0;
        line.foreign_busy = 0;
        line.foreign_invalidate_pending = 0;
        line.foreign_write_request = -1;
      end
      requests.delete();
      active.delete();
      snoops.delete();
      deliveries.delete();
      outbox.delete();
      outbox_due.delete();
      last_due.delete();
      for (int i = 0; i < 16; i++) answer_pending[i] = 0;
      for (int i = 0; i < 128; i++) set_lines[i] = 0;
      count_retry = 0;
      count_fill = 0;
      count_replica_hit = 0;
      count_memory_read = 0;
      count_home_hit = 0;
      count_owned_read = 0;
      for (int n = 0; n < 3; n++) messages_in[n] = 0;
      count_data_s = 0;
    endfunction

    function line_data_t memory_value(logic [43:0] addr);
      if (!memory.exists(addr)) memory[addr] = initial_value(addr);
      return memory[addr];
    endfunction

    function line_record line(logic [43:0] addr);
      if (!lines.exists(addr)) begin
        line_record created = new;
        created.addr = addr;
        created.home_bank = home_of(addr);
        created.home = (created.home_bank == bank_id);
        created.value = memory_value(addr);
        created.foreign_write_request = -1;
        for (int cluster = 0; cluster < CLUSTERS; cluster++) created.reads[cluster] = new;
        lines[addr] = created;
      end
      return lines[addr];
    endfunction

    function bit must_be_present(line_record record);
      return record.allocated && set_lines[set_of(record.addr)] <= WAYS;
    endfunction

    function void set_threshold(int value);
      threshold = value;
      threshold_low = value;
    endfunction

    // sending to the bank
    function void schedule(message_t message, int delay);
      int key = message.src * 4 + network_of(message.opcode);
      int due = cycle + delay;
      if (last_due.exists(key) && last_due[key] > due) due = last_due[key];
      last_due[key] = due;
      outbox.push_back(message);
      outbox_due.push_back(due);
    endfunction

    function message_t head_message(logic [5:0] opcode, int dest, int src, logic [7:0] txn,
                                    logic [43:0] addr, logic [7:0] requester,
                                    logic [7:0] request_txn);
      message_t message;
      message = '0;
      message.opcode = opcode;
      message.dest = dest[7:0];
      message.src = src[7:0];
      message.txn = txn;
      message.addr = addr;
      message.requester = requester;
      message.request_txn = request_txn;
      return message;
    endfunction

    // cores
    function int cluster_of_core(int core);
      return core / 8;
    endfunction

    function int outstanding_count(int core);
      int count = 0;
      foreach (active[i]) if (active[i].core == core && !active[i].done) count++;
      return count;
    endfunction

    function bit core_busy_on(int core, logic [43:0] addr);
      foreach (active[i])
        if (active[i].core == core && active[i].addr == addr && !active[i].done) return 1;
      return 0;
    endfunction

    function bit cluster_busy_on(int cluster, logic [43:0] addr);
      foreach (active[i])
        if (cluster_of_core(active[i].core) == cluster && active[i].addr == addr &&
            !active[i].done) return 1;
      return 0;
    endfunction

    function bit cluster_holds(int cluster, logic [43:0] addr, int except_core);
      line_record record = line(addr);
      for (int core = cluster * 8; core < cluster * 8 + 8; core++)
        if (core != except_core && record.core_state[core] != CORE_INVALID) return 1;
      return 0;
    endfunction

    // The agent serializes its cluster: a snoop it holds is answered before the cluster sends
    // a new request on that line. Without this, a core whose UPGR is resent could lose its copy
    // to the held snoop and then get a GRANT for data it no longer has.
    function bit snoop_pending(int cluster, logic [43:0] addr);
      foreach (snoops[i]) if (snoops[i].cluster == cluster && snoops[i].addr == addr) return 1;
      return 0;
    endfunction

    // A core may ask for a line unless it already waits on it or its cluster is putting it back.
    function bit may_request(int core, logic [43:0] addr);
      line_record record = line(addr);
      if (core_busy_on(core, addr)) return 0;
      if (record.put_pending[cluster_of_core(core)]) return 0;
      if (snoop_pending(cluster_of_core(core), addr)) return 0;
      if (outstanding_count(core) >= core_request_limit) return 0;
      if (!record.home && cluster_of_core(core) != home_cluster) return 0;
      return 1;
    endfunction

    // Evictions wait until the cluster has nothing outstanding on the line.
    function bit may_evict(int core, logic [43:0] addr);
      line_record record = line(addr);
      int cluster = cluster_of_core(core);
      if (!record.home) return 0;
      if (record.core_state[core] == CORE_INVALID) return 0;
      if (cluster_busy_on(cluster, addr)) return 0;
      if (record.put_pending[cluster]) return 0;
      if (outstanding_count(core) >= core_request_limit) return 0;
      return 1;
    endfunction

    function request_record new_request(int core, logic [43:0] addr, logic [5:0] opcode);
      request_record request = new;
      request.id = next_request_id++;
      request.core = core;
      request.addr = addr;
      request.opcode = opcode;
      request.foreign = !line(addr).home;
      active.push_back(request);
      return request;
    endfunction

    function logic [7:0] take_txn(int core);
      int key;
      for (int tries = 0; tries < 256; tries++) begin
        next_txn[core] = (next_txn[core] + 1) % 256;
        key = core * 256 + next_txn[core];
        if (!requests.exists(key)) return next_txn[core][7:0];
      end
      error($sformatf("core %0d has no free transaction number", core));
      return 0;
    endfunction

    // Send one attempt of a request: straight to the bank, through the local bank of a remote
    // cluster, or answered by that local bank's replica.
    function void send_request(request_record request, int delay);
      line_record record = line(request.addr);
      int cluster = cluster_of_core(request.core);
      int src;
      message_t message;
      request.txn = take_txn(request.core);
      request.outstanding = 1;
      request.waiting_resend = 0;
      request.saw_memory_read = 0;
      request.memory_read_shared = 0;
      request.saw_shared_snoop = 0;
      request.saw_invalidate = 0;
      request.filled = 0;
      request.forwarded = 0;
      request.remote_served = 0;
      request.port_cycle = -1;
      request.first_beat_cycle = -1;
      requests[request.core * 256 + request.txn] = request;
      if (request.opcode == OP_GETS && record.home && cluster != home_cluster &&
          remote_serving && record.replica[cluster]) begin
        delivery_record delivery = new;
        request.remote_served = 1;
        delivery.due = cycle + delay + 3;
        delivery.core = request.core;
        delivery.txn = request.txn;
        delivery.opcode = OP_DATA_S;
        delivery.source_cluster = cluster;
        deliveries.push_back(delivery);
        return;
      end
      src = 128 + request.core;
      if (record.home && cluster != home_cluster &&
          request.opcode inside {OP_GETS, OP_GETX, OP_UPGR})
        src = cluster * 16 + bank_index;
      message = head_message(request.opcode, bank_id, src, request.txn, request.addr,
                             8'(128 + request.core), request.txn);
      if (request.opcode == OP_PUTX) message.data = record.core_data[request.core];
      if (request.opcode == OP_PUTX) record.putx_undelivered++;
      schedule(message, delay);
    endfunction

    function request_record core_request(int core, logic [43:0] addr, logic [5:0] opcode,
                                         int delay = 0);
      line_record record = line(addr);
      int cluster = cluster_of_core(core);
      request_record request = new_request(core, addr, opcode);
      if (opcode == OP_PUTX || opcode == OP_PUTS) begin
        record.put_pending[cluster] = 1;
        record.put_dirty[cluster] = (opcode == OP_PUTX);
        record.ack_wb_given[cluster] = 0;
        record.core_state[core] = CORE_INVALID;
        record.core_dirty[core] = 0;
      end
      send_request(request, delay);
      return request;
    endfunction

    // Choose the eviction message from the core's copy.
    function request_record evict(int core, logic [43:0] addr, int delay = 0);
      line_record record = line(addr);
      if (record.core_state[core] == CORE_MODIFIED && record.core_dirty[core])
        return core_request(core, addr, OP_PUTX, delay);
      if (record.core_state[core] == CORE_MODIFIED ||
          !cluster_holds(cluster_of_core(core), addr, core))
        return core_request(core, addr, OP_PUTS, delay);
      record.core_state[core] = CORE_INVALID;
      return null;
    endfunction

    function void core_write(int core, logic [43:0] addr);
      line_record record = line(addr);
      if (record.core_state[core] != CORE_MODIFIED) begin
        error($sformatf("core %0d writes line %h without ownership", core, addr));
        return;
      end
      check_single_owner(record, core, "write");
      record.value = random_line();
      record.core_data[core] = record.value;
      record.core_dirty[core] = 1;
    endfunction

    function void check_single_owner(line_record record, int owner, string where);
      for (int core = 0; core < CORES; core++)
        if (core != owner && record.core_state[core] != CORE_INVALID)
          error($sformatf("%s: line %h owned by core %0d while core %0d holds a copy (state %0d)",
                          where, record.addr, owner, core, record.core_state[core]));
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        if (record.replica[cluster])
          error($sformatf("%s: line %h owned by core %0d while bank %0d keeps a replica", where,
                          record.addr, owner, cluster * 16 + bank_index));
    endfunction

    function int line_answers_pending(logic [43:0] addr);
      int count = 0;
      for (int i = 0; i < 16; i++) if (answer_pending[i] > 0 && answer_line[i] == addr) count++;
      return count;
    endfunction

    function void home_request_txn(logic [7:0] txn, logic [43:0] addr, string what);
      if (txn > 15) begin
        error($sformatf("%s for line %h carries table index %0d", what, addr, txn));
        return;
      end
      if (answer_pending[txn] > 0 && answer_line[txn] != addr)
        error($sformatf("%s for line %h reuses table index %0d still waiting on line %h", what,
                        addr, txn, answer_line[txn]));
    endfunction

    // Table entries waiting for answers, with the core each one works for (REP_INV and
    // MEM_RD leave that open).
    function void expect_answer(logic [7:0] txn, logic [43:0] addr, logic [7:0] requester);
      if (txn > 15) return;
      answer_pending[txn]++;
      answer_line[txn] = addr;
      answer_requester[txn] = requester;
    endfunction

    function int effective_reuse(int value);
      return (value >= 3) ? 3 : value;
    endfunction

    // Clusters that may sit in the sharer vector: every cluster with a request on the line,
    // and the owner, since the last write or allocation.
    function void narrow_sharers(line_record record, int keep);
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        record.may_share[cluster] = (cluster == keep) || cluster_busy_on(cluster, record.addr);
    endfunction

    // flits that enter the bank

    function void ingress_start(message_t message, int network, int port_cycle);
      messages_in[network]++;
      if (message.opcode == OP_REP_INV) line(message.addr).foreign_invalidate_port = port_cycle;
      if (message.opcode inside {OP_GETS, OP_GETX, OP_UPGR} && line(message.addr).home)
        line(message.addr).may_share[cluster_of_core(int'(message.requester) - 128)] = 1;
      if (message.opcode inside {OP_GETS, OP_GETX, OP_UPGR, OP_PUTX, OP_PUTS}) begin
        int key = (int'(message.requester) - 128) * 256 + message.request_txn;
        if (requests.exists(key)) begin
          requests[key].port_cycle = port_cycle;
          if (message.opcode == OP_GETS && line(message.addr).home)
            line(message.addr).reads[cluster_of_core(int'(message.requester) - 128)].add(port_cycle,
                                                                                        key);
        end
      end
    endfunction

    function void ingress_end(message_t message, int network, int port_cycle);
      line_record record;
      case (message.opcode)
        OP_SNP_ACK, OP_SNP_DATA, OP_SNP_ACK_WB, OP_MEM_DATA, OP_REP_ACK: begin
          if (message.txn < 16 && answer_pending[message.txn] > 0)
            answer_pending[message.txn]--;
          if (message.opcode == OP_REP_ACK) begin
            record = line(message.addr);
            if (record.replica_ack_pending > 0) record.replica_ack_pending--;
          end
        end
        OP_PUTX: begin
          record = line(message.addr);
          if (record.putx_undelivered > 0) record.putx_undelivered--;
        end
        default: ;
      endcase
    endfunction

    // messages from the bank
    function void bank_message(message_t message, int network, int first_cycle);
      if (log_enable) begin
        message_t logged = message;
        int key = (int'(message.dest) - 128) * 256 + message.txn;
        if (!has_head(message.opcode) && requests.exists(key)) logged.addr = requests[key].addr;
        log_message.push_back(logged);
        log_cycle.push_back(first_cycle);
      end
      if (message.src != bank_id)
        error($sformatf("message with source %0d: %s", message.src, describe(message)));
      if (!known_opcode(message.opcode)) begin
        error($sformatf("unknown opcode: %s", describe(message)));
        return;
      end
      if (network_of(message.opcode) != network)
        error($sformatf("%s sent on network %0d", opcode_name(message.opcode), network));
      case (message.opcode)
        OP_DATA_S, OP_DATA_X, OP_GRANT, OP_RETRY, OP_PUT_ACK: answer_to_core(message, first_cycle);
        OP_REP_ACK: replica_ack_to_home(message);
        OP_GETS, OP_GETX, OP_UPGR: forwarded_request(message);
        OP_MEM_RD: memory_read(message);
        OP_MEM_WR: memory_write(message);
        OP_SNP_SHR, OP_SNP_INV: snoop(message);
        OP_REP_FILL: replica_fill(message);
        OP_REP_INV: replica_invalidate(message);
        default: error($sformatf("the bank sent %s", describe(message)));
      endcase
    endfunction

    function void answer_to_core(message_t message, int first_cycle);
      int core = int'(message.dest) - 128;
      int key;
      request_record request;
      line_record record;
      if (message.dest < 128 || message.dest > 191) begin
        error($sformatf("answer to a node that is not a core: %s", describe(message)));
        return;
      end
      key = core * 256 + message.txn;
      if (!requests.exists(key) || !requests[key].outstanding || requests[key].remote_served) begin
        error($sformatf("answer for no outstanding request: %s", describe(message)));
        return;
      end
      request = requests[key];
      record = line(request.addr);
      if (has_head(message.opcode) &&
          (message.addr != request.addr || message.requester != 8'(128 + core) ||
           message.request_txn != request.txn))
        error($sformatf("%s body does not name the request (addr %h core %0d txn %0d): %s",
                        opcode_name(message.opcode), request.addr, 128 + core, request.txn,
                        describe(message)));
      request.first_beat_cycle = first_cycle;
      case (message.opcode)
        OP_RETRY: begin
          if (!(request.opcode inside {OP_GETS, OP_GETX, OP_UPGR}))
            error($sformatf("RETRY for %s of line %h", opcode_name(request.opcode), request.addr));
          if (request.expect_no_retry)
            error($sformatf("RETRY for uncontended %s of line %h by core %0d",
                            opcode_name(request.opcode), request.addr, core));
          count_retry++;
          if (request.opcode == OP_GETS && record.home)
            record.reads[cluster_of_core(core)].remove_key(key);
          close_attempt(request, key);
          request.retries++;
          request.waiting_resend = 1;
          request.resend_cycle = cycle + random_range(retry_delay_min, retry_delay_max);
          return;
        end
        OP_PUT_ACK: begin
          int cluster = cluster_of_core(core);
          if (!(request.opcode inside {OP_PUTX, OP_PUTS}))
            error($sformatf("PUT_ACK for %s of line %h", opcode_name(request.opcode),
                            request.addr));
          record.put_pending[cluster] = 0;
          record.put_dirty[cluster] = 0;
          record.ack_wb_given[cluster] = 0;
        end
        OP_DATA_S: begin
          if (request.opcode != OP_GETS)
            error($sformatf("DATA_S for %s of line %h", opcode_name(request.opcode),
                            request.addr));
          count_data_s++;
          request.answer_data = message.data;
          if (record.home) home_read_answer(request, record, message);
          else replica_read_answer(request, record, message);
        end
        OP_DATA_X, OP_GRANT: begin
          if (message.opcode == OP_DATA_X && !(request.opcode inside {OP_GETX, OP_UPGR}))
            error($sformatf("DATA_X for %s of line %h", opcode_name(request.opcode),
                            request.addr));
          if (message.opcode == OP_GRANT && request.opcode != OP_UPGR)
            error($sformatf("GRANT for %s of line %h", opcode_name(request.opcode),
                            request.addr));
          if (!record.home)
            error($sformatf("%s from the bank for line %h of home %0d",
                            opcode_name(message.opcode), request.addr, record.home_bank));
          else home_write_answer(request, record, message);
        end
        default: ;
      endcase
      request.answer = message.opcode;
      close_attempt(request, key);
      request.done = 1;
      retire(request);
    endfunction

    function void close_attempt(request_record request, int key);
      request.outstanding = 0;
      requests.delete(key);
    endfunction

    function void retire(request_record request);
      foreach (active[i])
        if (active[i] == request) begin
          active.delete(i);
          break;
        end
    endfunction

    function void home_read_answer(request_record request, line_record record, message_t message);
      int cluster = cluster_of_core(request.core);
      if (!record.ever_allocated && !request.skip_data_check)
        error($sformatf("DATA_S for line %h that was never read from memory", record.addr));
      if (!request.skip_data_check && message.data != record.value)
        error($sformatf("DATA_S to core %0d line %h carries stale data", request.core,
                        record.addr));
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] == CORE_MODIFIED)
          error($sformatf("DATA_S to core %0d line %h while core %0d owns it", request.core,
                          record.addr, core));
      record.core_state[request.core] = CORE_SHARED;
      record.core_data[request.core] = message.data;
      record.core_dirty[request.core] = 0;

      // Reuse counts: the count of a cluster is its base plus its reads in the list. A hit
      // stays in the list, an owned-line read leaves it, and a miss starts the counts from 0
      // with its own read counted, or from 1 when its fill has already gone out.
      if (request.saw_shared_snoop) begin
        count_owned_read++;
        record.reads[cluster].remove_key(request.core * 256 + request.txn);
      end else if (request.saw_memory_read) begin
        for (int other = 0; other < CLUSTERS; other++) begin
          record.reuse[other] = request.memory_read_shared ? REUSE_UNKNOWN : 0;
          if (other != cluster) record.reads[other].keep_after(request.port_cycle);
        end
        if (request.memory_read_shared) begin
        end else if (request.filled) begin
          record.reuse[cluster] = 1;
          record.reads[cluster].keep_after(request.port_cycle);
        end else begin
          record.reads[cluster].keep_from(request.port_cycle);
        end
      end else begin
        count_home_hit++;
      end
    endfunction

    function void replica_read_answer(request_record request, line_record record,
                                      message_t message);
      count_replica_hit++;
      if (!record.bank_may_hold)
        error($sformatf("DATA_S to core %0d for line %h of home %0d with no replica installed",
                        request.core, record.addr, record.home_bank));
      else if (!request.skip_data_check && message.data != record.value)
        error($sformatf("DATA_S to core %0d from the replica of line %h carries stale data",
                        request.core, record.addr));
    endfunction

    function void home_write_answer(request_record request, line_record record,
                                    message_t message);
      int cluster = cluster_of_core(request.core);
      if (!record.ever_allocated)
        error($sformatf("%s for line %h that was never read from memory",
                        opcode_name(message.opcode), record.addr));
      // The next write of the line may already snoop the new owner, so only the snoops that
      // name this core count here.
      for (int i = 0; i < 16; i++)
        if (answer_pending[i] > 0 && answer_line[i] == record.addr &&
            answer_requester[i] == 8'(128 + request.core))
          error($sformatf("%s to core %0d for line %h before its snoops were answered",
                          opcode_name(message.opcode), request.core, record.addr));
      foreach (snoops[i])
        if (snoops[i].addr == record.addr && snoops[i].requester == 8'(128 + request.core))
          error($sformatf("%s to core %0d for line %h while an agent still holds its snoop",
                          opcode_name(message.opcode), request.core, record.addr));
      for (int other = 0; other < CLUSTERS; other++)
        if (record.ack_wb_given[other] && record.putx_undelivered > 0)
          error($sformatf("%s for line %h before the announced PUTX arrived",
                          opcode_name(message.opcode), record.addr));
      if (message.opcode == OP_DATA_X) begin
        if (message.data != record.value)
          error($sformatf("DATA_X to core %0d line %h carries stale data", request.core,
                          record.addr));
        record.core_data[request.core] = message.data;
      end else begin
        if (record.core_state[request.core] != CORE_SHARED)
          error($sformatf("GRANT to core %0d for line %h that it does not hold", request.core,
                          record.addr));
        else if (record.core_data[request.core] != record.value)
          error($sformatf("GRANT to core %0d for line %h whose copy is stale", request.core,
                          record.addr));
      end
      record.core_state[request.core] = CORE_SHARED;
      check_single_owner(record, request.core, opcode_name(message.opcode));
      record.core_state[request.core] = CORE_MODIFIED;
      record.core_dirty[request.core] = 0;
      // A write that had to invalidate clears the other clusters' counts, and one answered at
      // once leaves every count as it is.
      if (request.saw_invalidate)
        for (int other = 0; other < CLUSTERS; other++)
          if (other != cluster) begin
            record.reuse[other] = 0;
            record.reads[other].clear();
          end
      narrow_sharers(record, cluster);
      if (request.saw_memory_read) record.reuse[cluster] = REUSE_UNKNOWN;
      if (auto_write_percent > 0 && chance(auto_write_percent)) core_write(request.core,
                                                                              request.addr);
    endfunction

    // The bank as local bank sends a request on to another home.
    function void forwarded_request(message_t message);
      line_record record = line(message.addr);
      int core = int'(message.requester) - 128;
      int key = core * 256 + message.request_txn;
      request_record request;
      delivery_record delivery;
      if (record.home) begin
        error($sformatf("request for its own line sent on: %s", describe(message)));
        return;
      end
      if (message.dest != {1'b0, record.home_bank})
        error($sformatf("request sent to bank %0d, home is %0d: %s", message.dest,
                        record.home_bank, describe(message)));
      if (message.txn != message.request_txn)
        error($sformatf("sent-on request does not carry the core's number: %s",
                        describe(message)));
      if (!requests.exists(key) || !requests[key].outstanding) begin
        error($sformatf("sent-on request matches no outstanding request: %s", describe(message)));
        return;
      end
      request = requests[key];
      if (request.opcode != message.opcode || request.addr != message.addr)
        error($sformatf("sent-on request differs from core %0d's %s of %h: %s", core,
                        opcode_name(request.opcode), request.addr, describe(message)));
      if (request.forwarded)
        error($sformatf("request sent on twice: %s", describe(message)));
      request.forwarded = 1;
      if (message.opcode == OP_GETS) begin
        delivery = new;
        delivery.due = cycle + foreign_delay;
        delivery.core = core;
        delivery.txn = message.request_txn;
        delivery.opcode = OP_DATA_S;
        delivery.source_cluster = -1;
        deliveries.push_back(delivery);
      end else begin
        foreign_write(record.addr, request.id);
      end
    endfunction

    function void memory_read(message_t message);
      line_record record = line(message.addr);
      int count = 0;
      if (!record.home) begin
        error($sformatf("memory read for a line of another home: %s", describe(message)));
        return;
      end
      if (message.dest != 8'(192 + bank_id % 8))
        error($sformatf("memory read to node %0d: %s", message.dest, describe(message)));
      home_request_txn(message.txn, message.addr, "MEM_RD");
      if (must_be_present(record))
        error($sformatf("MEM_RD for line %h that the bank must still hold", record.addr));
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] != CORE_INVALID)
          error($sformatf("MEM_RD for line %h while core %0d holds it", record.addr, core));
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        if (record.replica[cluster])
          error($sformatf("MEM_RD for line %h while bank %0d keeps a replica", record.addr,
                          cluster * 16 + bank_index));
      if (line_answers_pending(record.addr) > 0)
        error($sformatf("MEM_RD for line %h before its snoops were answered", record.addr));
      begin
        bit named = 0;
        foreach (active[i])
          if (active[i].outstanding && active[i].addr == record.addr &&
              8'(128 + active[i].core) == message.requester) named = 1;
        if (!named)
          error($sformatf("MEM_RD names core %0d, which has no request on the line: %s",
                          message.requester, describe(message)));
      end
      expect_answer(message.txn, message.addr, 8'hfd);
      narrow_sharers(record, -1);
      count_memory_read++;
      if (!record.ever_allocated) set_lines[set_of(record.addr)]++;
      record.ever_allocated = 1;
      record.allocated = 1;
      foreach (active[i])
        if (active[i].addr == record.addr && active[i].outstanding &&
            active[i].opcode inside {OP_GETS, OP_GETX, OP_UPGR}) count++;
      foreach (active[i])
        if (active[i].addr == record.addr && active[i].outstanding) begin
          active[i].saw_memory_read = 1;
          active[i].memory_read_shared = (count > 1);
        end
      begin
        message_t answer;
        answer = head_message(OP_MEM_DATA, bank_id, message.dest, message.txn, message.addr, 0, 0);
        answer.data = memory_value(message.addr);
        schedule(answer, memory_delay - 1);
      end
    endfunction

    function void memory_write(message_t message);
      line_record record = line(message.addr);
      if (!record.home) begin
        error($sformatf("memory write for a line of another home: %s", describe(message)));
        return;
      end
      if (message.dest != 8'(192 + bank_id % 8))
        error($sformatf("memory write to node %0d: %s", message.dest, describe(message)));
      if (message.txn < 16 && answer_pending[message.txn] > 0 &&
          answer_line[message.txn] != message.addr && answer_requester[message.txn] == 8'hfd)
        error($sformatf("MEM_RD of line %h went out before the MEM_WR of its victim %h",
                        answer_line[message.txn], message.addr));
      else home_request_txn(message.txn, message.addr, "MEM_WR");
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] != CORE_INVALID)
          error($sformatf("MEM_WR for line %h while core %0d holds it", record.addr, core));
      if (line_answers_pending(record.addr) > 0 || record.snoops_at_agents > 0)
        error($sformatf("MEM_WR for line %h before its snoops were answered", record.addr));
      if (message.data != record.value)
        error($sformatf("MEM_WR of line %h carries stale data", record.addr));
      if (message.requester != NODE_NONE || message.request_txn != 0)
        error($sformatf("MEM_WR body does not carry requester none and transaction 0: %s",
                        describe(message)));
      memory[message.addr] = message.data;
      record.allocated = 0;
    endfunction

    function void snoop(message_t message);
      line_record record = line(message.addr);
      snoop_record entry;
      int cluster = int'(message.dest) - 200;
      if (message.dest < 200 || message.dest > 207) begin
        error($sformatf("snoop to a node that is not an agent: %s", describe(message)));
        return;
      end
      if (!record.home) begin
        error($sformatf("snoop for a line of another home: %s", describe(message)));
        return;
      end
      home_request_txn(message.txn, message.addr, opcode_name(message.opcode));
      if (!record.may_share[cluster])
        error($sformatf("%s to cluster %0d, which does not hold line %h",
                        opcode_name(message.opcode), cluster, record.addr));
      if (message.opcode == OP_SNP_INV) begin
        if (record.replica_ack_pending > 0)
          error($sformatf("SNP_INV for line %h before every REP_ACK arrived", record.addr));
        for (int other = 0; other < CLUSTERS; other++)
          if (record.replica[other])
            error($sformatf("SNP_INV for line %h while bank %0d keeps a replica", record.addr,
                            other * 16 + bank_index));
        if (message.requester != NODE_NONE) begin
          bit found = 0;
          foreach (active[i])
            if (active[i].outstanding && active[i].addr == record.addr &&
                active[i].core == int'(message.requester) - 128 &&
                active[i].opcode inside {OP_GETX, OP_UPGR}) begin
              found = 1;
              active[i].saw_invalidate = 1;
            end
          if (!found)
            error($sformatf("SNP_INV names core %0d with no write outstanding: %s",
                            message.requester, describe(message)));
        end else begin
          record.allocated = 0;
          if (message.request_txn != 0)
            error($sformatf("victim SNP_INV body carries transaction %0d: %s", message.request_txn,
                            describe(message)));
        end
      end else begin
        bit found = 0;
        foreach (active[i])
          if (active[i].outstanding && active[i].addr == record.addr &&
              active[i].core == int'(message.requester) - 128 && active[i].opcode == OP_GETS) begin
            found = 1;
            active[i].saw_shared_snoop = 1;
          end
        if (!found)
          error($sformatf("SNP_SHR names core %0d with no read outstanding: %s",
                          message.requester, describe(message)));
      end
      expect_answer(message.txn, message.addr, message.requester);
      entry = new;
      entry.cluster = cluster;
      entry.addr = message.addr;
      entry.opcode = message.opcode;
      entry.txn = message.txn;
      entry.requester = message.requester;
      entry.ready_cycle = cycle + random_range(snoop_delay_min, snoop_delay_max);
      // the cluster's requests already sent on this line, except the named core's own
      foreach (active[i])
        if (active[i].outstanding && active[i].addr == entry.addr &&
            cluster_of_core(active[i].core) == cluster &&
            active[i].core != int'(entry.requester) - 128 &&
            active[i].opcode inside {OP_GETS, OP_GETX, OP_UPGR})
          entry.waits_for.push_back(active[i].core * 256 + active[i].txn);
      snoops.push_back(entry);
      record.snoops_at_agents++;
    endfunction

    function bit replica_bank(message_t message, output int cluster);
      cluster = int'(message.dest) / 16;
      if (message.dest > 127 || int'(message.dest) % 16 != bank_index ||
          cluster == home_cluster) begin
        error($sformatf("%s to node %0d, not a replica bank of this bank's lines",
                        opcode_name(message.opcode), message.dest));
        return 0;
      end
      return 1;
    endfunction

    function void replica_fill(message_t message);
      line_record record = line(message.addr);
      int cluster;
      int reads;
      if (!record.home) begin
        error($sformatf("REP_FILL for a line of another home: %s", describe(message)));
        return;
      end
      if (!replica_bank(message, cluster)) return;
      count_fill++;
      if (threshold == 0 && threshold_low == 0)
        error($sformatf("REP_FILL with replication off: %s", describe(message)));
      // The fill names the read that sent it, so its count is the count before the earlier
      // reads plus one.
      begin
        int key = (int'(message.requester) - 128) * 256 + message.request_txn;
        int port = record.reads[cluster].port_of(key);
        if (message.requester < 128 || message.requester > 191 || port < 0) begin
          error($sformatf("REP_FILL names no read hit of cluster %0d: %s", cluster,
                          describe(message)));
          record.reuse[cluster] = REUSE_UNKNOWN;
          record.reads[cluster].clear();
        end else begin
          if (requests.exists(key)) requests[key].filled = 1;
          reads = record.reads[cluster].count_before(port) + 1;
          if (effective_reuse(record.reuse[cluster]) + reads < threshold_low)
            error($sformatf("REP_FILL of line %h to cluster %0d below the threshold (count %0d, reads %0d, threshold %0d)",
                            record.addr, cluster, record.reuse[cluster], reads, threshold_low));
          record.reuse[cluster] = 1;
          record.reads[cluster].keep_after(port);
        end
      end
      if (message.data != record.value)
        error($sformatf("REP_FILL of line %h to bank %0d carries stale data", record.addr,
                        message.dest));
      for (int core = 0; core < CORES; core++)
        if (record.core_state[core] == CORE_MODIFIED)
          error($sformatf("REP_FILL of line %h while core %0d owns it", record.addr, core));
      record.replica[cluster] = 1;
      record.replica_data[cluster] = message.data;
    endfunction

    function void replica_invalidate(message_t message);
      line_record record = line(message.addr);
      int cluster;
      message_t answer;
      if (!record.home) begin
        error($sformatf("REP_INV for a line of another home: %s", describe(message)));
        return;
      end
      if (!replica_bank(message, cluster)) return;
      home_request_txn(message.txn, message.addr, "REP_INV");
      if (message.requester == NODE_NONE && message.request_txn != 0)
        error($sformatf("victim REP_INV body carries transaction %0d: %s", message.request_txn,
                        describe(message)));
      expect_answer(message.txn, message.addr, 8'hfe);
      record.replica[cluster] = 0;
      record.replica_ack_pending++;
      answer = head_message(OP_REP_ACK, bank_id, message.dest, message.txn, message.addr,
                            message.requester, message.request_txn);
      schedule(answer, random_range(replica_ack_delay_min, replica_ack_delay_max));
    endfunction

    // The bank acknowledges an invalidation of its replica of another home's line.
    function void replica_ack_to_home(message_t message);
      line_record record = line(message.addr);
      if (record.home || message.dest != {1'b0, record.home_bank}) begin
        error($sformatf("REP_ACK to the wrong node: %s", describe(message)));
        return;
      end
      if (!record.foreign_invalidate_pending) begin
        error($sformatf("REP_ACK with no REP_INV outstanding: %s", describe(message)));
        return;
      end
      if (message.txn != record.foreign_invalidate_txn)
        error($sformatf("REP_ACK does not echo the REP_INV number %0d: %s",
                        record.foreign_invalidate_txn, describe(message)));
      if (message.requester != NODE_NONE || message.request_txn != 0)
        error($sformatf("REP_ACK does not echo the REP_INV body: %s", describe(message)));
      record.foreign_invalidate_pending = 0;
      record.bank_may_hold = 0;
      if (record.foreign_busy) finish_foreign_write(record);
    endfunction

    // another home's lines
    function void foreign_fill(logic [43:0] addr);
      line_record record = line(addr);
      message_t message;
      if (record.home || record.foreign_busy || record.foreign_invalidate_pending) return;
      message = head_message(OP_REP_FILL, bank_id, record.home_bank, 8'(foreign_txn++ % 16),
                             addr, NODE_NONE, 0);
      message.data = record.value;
      schedule(message, 0);
      record.bank_may_hold = 1;
      if (!record.ever_filled) set_lines[set_of(addr)]++;
      record.ever_filled = 1;
    endfunction

    function void foreign_invalidate(logic [43:0] addr);
      line_record record = line(addr);
      message_t message;
      if (record.home || record.foreign_invalidate_pending) return;
      record.foreign_invalidate_txn = 8'(foreign_txn++ % 16);
      record.foreign_invalidate_pending = 1;
      record.foreign_invalidate_port = -1;
      message = head_message(OP_REP_INV, bank_id, record.home_bank, record.foreign_invalidate_txn,
                             addr, NODE_NONE, 0);
      schedule(message, 0);
    endfunction

    // A fill with new data over a replica the bank may hold, which the bank must take as is.
    function void foreign_refill(logic [43:0] addr);
      line_record record = line(addr);
      if (record.home || record.foreign_busy || record.foreign_invalidate_pending) return;
      record.value = random_line();
      record.bank_may_hold = 0;
      foreign_fill(addr);
    endfunction

    // A write elsewhere: the bank's replica goes first, then the value changes.
    function bit foreign_write(logic [43:0] addr, int request_id = -1);
      line_record record = line(addr);
      if (record.home) return 0;
      if (record.foreign_busy) begin
        if (request_id >= 0) begin
          foreach (active[i])
            if (active[i].id == request_id) begin
              delivery_record delivery = new;
              delivery.due = cycle + foreign_delay;
              delivery.core = active[i].core;
              delivery.txn = active[i].txn;
              delivery.opcode = OP_RETRY;
              delivery.source_cluster = -1;
              deliveries.push_back(delivery);
            end
        end
        return 0;
      end
      record.foreign_busy = 1;
      record.foreign_write_request = request_id;
      if (record.foreign_invalidate_pending) return 1;
      foreign_invalidate(addr);
      return 1;
    endfunction

    function void finish_foreign_write(line_record record);
      record.foreign_busy = 0;
      record.value = random_line();
      if (record.foreign_write_request >= 0) begin
        foreach (active[i])
          if (active[i].id == record.foreign_write_request) begin
            delivery_record delivery = new;
            delivery.due = cycle + foreign_delay;
            delivery.core = active[i].core;
            delivery.txn = active[i].txn;
            delivery.opcode = (active[i].opcode == OP_UPGR) ? OP_GRANT : OP_DATA_X;
            delivery.source_cluster = -1;
            deliveries.push_back(delivery);
          end
      end
      record.foreign_write_request = -1;
    endfunction

    // answers that reach cores without passing the bank
    function void deliver(delivery_record delivery);
      int key = delivery.core * 256 + delivery.txn;
      request_record request;
      line_record record;
      if (!requests.exists(key)) return;
      request = requests[key];
      record = line(request.addr);
      if (delivery.opcode == OP_RETRY) begin
        close_attempt(request, key);
        request.waiting_resend = 1;
        request.resend_cycle = cycle + random_range(retry_delay_min, retry_delay_max);
        return;
      end
      if (delivery.source_cluster >= 0) begin
        if (!record.replica[delivery.source_cluster]) begin
          close_attempt(request, key);
          request.remote_served = 0;
          request.waiting_resend = 1;
          request.resend_cycle = cycle + 1;
          return;
        end
        if (record.replica_data[delivery.source_cluster] != record.value)
          error($sformatf("replica of line %h in bank %0d is stale when read by core %0d",
                          record.addr, delivery.source_cluster * 16 + bank_index, request.core));
        record.core_state[request.core] = CORE_SHARED;
        record.core_data[request.core] = record.replica_data[delivery.source_cluster];
        record.core_dirty[request.core] = 0;
      end
      request.answer = delivery.opcode;
      close_attempt(request, key);
      request.done = 1;
      retire(request);
    endfunction

    // agents
    // A snoop waits for the answers of the requests its cluster had sent before it arrived.
    // Later requests find the line busy at the home and are retried, so they never hold it.
    function bit snoop_held(snoop_record entry);
      foreach (entry.waits_for[i])
        if (requests.exists(entry.waits_for[i]) && requests[entry.waits_for[i]].outstanding)
          return 1;
      return 0;
    endfunction

    function void answer_snoop(snoop_record entry);
      line_record record = line(entry.addr);
      int cluster = entry.cluster;
      int dirty_core = -1;
      message_t answer;
      for (int core = cluster * 8; core < cluster * 8 + 8; core++)
        if (record.core_state[core] == CORE_MODIFIED && record.core_dirty[core]) dirty_core = core;
      answer = head_message(OP_SNP_ACK, bank_id, 200 + cluster, entry.txn, entry.addr,
                            entry.requester, 0);
      if (record.put_pending[cluster] && record.put_dirty[cluster]) begin
        answer.opcode = OP_SNP_ACK_WB;
        record.ack_wb_given[cluster] = 1;
      end else if (dirty_core >= 0) begin
        answer.opcode = OP_SNP_DATA;
        answer.data = record.core_data[dirty_core];
      end
      for (int core = cluster * 8; core < cluster * 8 + 8; core++) begin
        if (entry.opcode == OP_SNP_SHR) begin
          if (record.core_state[core] == CORE_MODIFIED) record.core_state[core] = CORE_SHARED;
        end else if (core != int'(entry.requester) - 128) begin
          record.core_state[core] = CORE_INVALID;
        end
        record.core_dirty[core] = 0;
      end
      if (record.snoops_at_agents > 0) record.snoops_at_agents--;
      schedule(answer, 0);
    endfunction

    function void tick();
      // deliveries
      for (int i = 0; i < deliveries.size(); ) begin
        if (deliveries[i].due <= cycle) begin
          delivery_record delivery = deliveries[i];
          deliveries.delete(i);
          deliver(delivery);
        end else i++;
      end

      // snoops, in arrival order for each agent and line
      for (int i = 0; i < snoops.size(); ) begin
        bit blocked = 0;
        for (int j = 0; j < i; j++)
          if (snoops[j].cluster == snoops[i].cluster && snoops[j].addr == snoops[i].addr)
            blocked = 1;
        if (!blocked && snoops[i].ready_cycle <= cycle && !snoop_held(snoops[i])) begin
          snoop_record entry = snoops[i];
          snoops.delete(i);
          answer_snoop(entry);
        end else i++;
      end

      // retried requests
      foreach (active[i]) begin
        request_record request = active[i];
        if (request.waiting_resend && request.resend_cycle <= cycle) begin
          line_record record = line(request.addr);
          if (record.put_pending[cluster_of_core(request.core)]) continue;
          if (snoop_pending(cluster_of_core(request.core), request.addr)) continue;
          if (request.opcode == OP_UPGR && record.core_state[request.core] != CORE_SHARED)
            request.opcode = OP_GETX;
          send_request(request, 0);
        end
      end
    endfunction

    function bit quiet();
      if (active.size() != 0 || snoops.size() != 0 || deliveries.size() != 0 ||
          outbox.size() != 0) return 0;
      for (int i = 0; i < 16; i++) if (answer_pending[i] != 0) return 0;
      foreach (lines[addr])
        if (lines[addr].foreign_busy || lines[addr].foreign_invalidate_pending) return 0;
      return 1;
    endfunction

    function string pending_summary();
      string text = $sformatf("%0d requests, %0d snoops, %0d deliveries, %0d queued", active.size(),
                              snoops.size(), deliveries.size(), outbox.size());
      foreach (active[i])
        if (i < 4)
          text = {text, $sformatf("; core %0d %s %h outstanding %0d resend %0d",
                                  active[i].core, opcode_name(active[i].opcode), active[i].addr,
                                  active[i].outstanding, active[i].waiting_resend)};
      for (int i = 0; i < 16; i++)
        if (answer_pending[i] != 0)
          text = {text, $sformatf("; entry %0d waits %0d answers for %h", i, answer_pending[i],
                                  answer_line[i])};
      return text;
    endfunction

    // log searches for directed tests
    function int find(logic [5:0] opcode, logic [43:0] addr, int dest = -1, int from = 0);
      for (int i = from; i < log_message.size(); i++)
        if (log_message[i].opcode == opcode && log_message[i].addr == addr &&
            (dest < 0 || log_message[i].dest == dest)) return i;
      return -1;
    endfunction

    function int count(logic [5:0] opcode, logic [43:0] addr, int from = 0);
      int total = 0;
      for (int i = from; i < log_message.size(); i++)
        if (log_message[i].opcode == opcode && log_message[i].addr == addr) total++;
      return total;
    endfunction
  endclass

endpackage
