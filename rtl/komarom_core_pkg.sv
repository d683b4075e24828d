// Record formats passed between the pipeline, the transaction table and the data path
package komarom_core_pkg;

  import komarom_pkg::*;

  parameter int JOB_DEPTH = 2;
  parameter int LINE_WIDTH = TAG_WIDTH + SET_WIDTH;

  // where a lookup came from
  parameter logic [1:0] SOURCE_REQ = 2'd0;
  parameter logic [1:0] SOURCE_SNP = 2'd1;
  parameter logic [1:0] SOURCE_TABLE = 2'd2;

  // transaction table entry kinds
  parameter logic [1:0] ENTRY_FORWARD = 2'd0;
  parameter logic [1:0] ENTRY_SHARE = 2'd1;
  parameter logic [1:0] ENTRY_WRITE = 2'd2;
  parameter logic [1:0] ENTRY_MISS = 2'd3;

  // how P2 rewrites the directory word of the way it works on
  parameter logic [3:0] WORD_KEEP = 4'd0;
  parameter logic [3:0] WORD_READ_SHARE = 4'd1;
  parameter logic [3:0] WORD_OWN = 4'd2;
  parameter logic [3:0] WORD_PUTX = 4'd3;
  parameter logic [3:0] WORD_PUTS_OWNER = 4'd4;
  parameter logic [3:0] WORD_PUTS_SHARER = 4'd5;
  parameter logic [3:0] WORD_REPLICA = 4'd6;
  parameter logic [3:0] WORD_INVALID = 4'd7;
  parameter logic [3:0] WORD_FINAL_SHARE = 4'd8;
  parameter logic [3:0] WORD_FINAL_WRITE = 4'd9;
  parameter logic [3:0] WORD_FINAL_FILL_SHARE = 4'd10;
  parameter logic [3:0] WORD_FINAL_FILL_OWN = 4'd11;

  // what a lookup sends
  parameter logic [2:0] REPLY_NONE = 3'd0;
  parameter logic [2:0] REPLY_RETRY = 3'd1;
  parameter logic [2:0] REPLY_PUT_ACK = 3'd2;
  parameter logic [2:0] REPLY_REP_ACK = 3'd3;
  parameter logic [2:0] REPLY_GRANT = 3'd4;
  parameter logic [2:0] REPLY_DATA_S = 3'd5;
  parameter logic [2:0] REPLY_DATA_X = 3'd6;
  parameter logic [2:0] REPLY_FORWARD = 3'd7;

  // one directory entry, bit for bit as stored
  typedef struct packed {
    logic        parity;
    logic [2:0]  lru;
    logic [15:0] reuse;
    logic        replica;
    logic [7:0]  sharers;
    logic [2:0]  state;
  } directory_word_t;

  // a lookup as it moves from P0 to P2 (and waits in the replay register)
  typedef struct packed {
    logic [1:0]           source;
    logic [5:0]           opcode;
    logic [7:0]           source_node;
    logic [7:0]           header_txn;
    logic [TAG_WIDTH-1:0] tag;
    logic [SET_WIDTH-1:0] set;
    logic [7:0]           requester;
    logic [7:0]           requester_txn;
    logic                 is_home;
    // table operations only
    logic                 final_step;
    logic [3:0]           entry;
    logic [1:0]           entry_kind;
    logic [2:0]           way;
    logic                 grant;
    logic                 dirty_seen;
    logic                 owner_leaves;
    logic [2:0]           owner;
  } lookup_t;

  // the decision of P1, carried out by P2
  typedef struct packed {
    logic       directory_write;
    logic [3:0] word_operation;
    logic       lru_touch;
    logic [2:0] way;
    logic       tag_write;
    logic [2:0] reply;
    logic       entry_allocate;
    logic [1:0] entry_kind;
    logic       entry_free;
    logic       entry_writeback;
    logic [3:0] entry;
    logic       context_create;
    logic       context_drop;
    logic       memory_write;
    logic       count_read_hit;
    logic       count_miss;
    logic       count_replica_hit;
  } action_t;

  // output of one line read or one single flit, queued for the data path engine: a read sends
  // DATA_S or DATA_X on rsp, a replica fill on snp, or a write-back to memory on req; the
  // entry is the transaction number of the write-back and of a fill after a miss
  typedef struct packed {
    logic                  read;
    logic [2:0]            way;
    logic [SET_WIDTH-1:0]  set;
    logic                  rsp_valid;
    logic [5:0]            rsp_opcode;
    logic [7:0]            rsp_dest;
    logic [7:0]            rsp_txn;
    logic                  snp_valid;
    logic                  req_valid;
    logic [5:0]            req_opcode;
    logic [3:0]            entry;
    logic [LINE_WIDTH-1:0] line;
    logic [7:0]            requester;
    logic [7:0]            requester_txn;
  } job_t;

  // BIST controls shared by the fourteen macro wrappers: the row, whether reads are March reads
  // and their expected value, and the word of an array access or the March write pattern
  typedef struct packed {
    logic [7:0]  row;
    logic        march;
    logic        expected;
    logic [7:0]  word_select;
    logic [31:0] word;
  } macro_test_t;

  // even parity over the 31 data bits of a directory word
  function automatic directory_word_t with_parity(directory_word_t word);
    directory_word_t result;
    result = word;
    result.parity = ^word[30:0];
    return result;
  endfunction

  // the chip's home hash of a line, from its tag
  function automatic logic [6:0] home_of(logic [TAG_WIDTH-1:0] tag);
    return tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21] ^ {4'b0, tag[30:28]};
  endfunction

  // a flit header
  function automatic logic [HEADER_WIDTH-1:0] make_header(logic [7:0] dest, logic [7:0] source, logic [5:0] opcode, logic [7:0] txn, logic [1:0] seq);
    return {dest, source, opcode, txn, seq};
  endfunction

  // the body of a head flit
  function automatic logic [BODY_WIDTH-1:0] make_head_body(logic [LINE_WIDTH-1:0] line, logic [7:0] requester, logic [7:0] requester_txn);
    logic [BODY_WIDTH-1:0] body;
    body = '0;
    body[ADDR_WIDTH-1:0] = {line, 6'b0};
    body[BODY_REQUESTER_LSB +: 8] = requester;
    body[BODY_REQ_TXN_LSB +: 8] = requester_txn;
    return body;
  endfunction

endpackage
