// Shared sizes, field layouts and opcodes of the bank
package komarom_pkg;

  // sizing
  parameter int INGRESS_DEPTH = 3;
  parameter int EGRESS_DEPTH = 2;
  parameter int ROUTER_DEPTH = 8;
  parameter int TABLE_ENTRIES = 16;
  parameter int WAYS = 8;
  parameter int SETS = 128;
  parameter int RING_WIDTH = 52;
  parameter int SCAN_CHAINS = 16;

  // flit
  parameter int FLIT_WIDTH = 288;
  parameter int BODY_WIDTH = 256;
  parameter int HEADER_WIDTH = 32;
  parameter int ADDR_WIDTH = 44;
  parameter int TAG_WIDTH = 31;
  parameter int SET_WIDTH = 7;

  // header fields, counted within the 32-bit header (flit bits 287:256)
  parameter int HDR_DEST_LSB = 24;
  parameter int HDR_SRC_LSB = 16;
  parameter int HDR_OPCODE_LSB = 10;
  parameter int HDR_TXN_LSB = 2;
  parameter int HDR_SEQ_LSB = 0;

  // head flit body fields
  parameter int BODY_ADDR_LSB = 0;
  parameter int BODY_REQUESTER_LSB = 44;
  parameter int BODY_REQ_TXN_LSB = 52;

  // node numbers
  parameter logic [7:0] NODE_CORE_BASE = 8'd128;
  parameter logic [7:0] NODE_MEMORY_BASE = 8'd192;
  parameter logic [7:0] NODE_AGENT_BASE = 8'd200;
  parameter logic [7:0] NODE_NONE = 8'hff;

  // sequence numbers
  parameter logic [1:0] SEQ_HEAD = 2'd0;
  parameter logic [1:0] SEQ_BEAT0 = 2'd1;
  parameter logic [1:0] SEQ_BEAT1 = 2'd2;

  // opcodes on req
  parameter logic [5:0] OP_GETS = 6'd1;
  parameter logic [5:0] OP_GETX = 6'd2;
  parameter logic [5:0] OP_UPGR = 6'd3;
  parameter logic [5:0] OP_PUTX = 6'd4;
  parameter logic [5:0] OP_PUTS = 6'd5;
  parameter logic [5:0] OP_MEM_RD = 6'd8;
  parameter logic [5:0] OP_MEM_WR = 6'd9;

  // opcodes on rsp
  parameter logic [5:0] OP_DATA_S = 6'd16;
  parameter logic [5:0] OP_DATA_X = 6'd17;
  parameter logic [5:0] OP_GRANT = 6'd18;
  parameter logic [5:0] OP_RETRY = 6'd19;
  parameter logic [5:0] OP_PUT_ACK = 6'd20;
  parameter logic [5:0] OP_MEM_DATA = 6'd21;
  parameter logic [5:0] OP_SNP_ACK = 6'd22;
  parameter logic [5:0] OP_SNP_DATA = 6'd23;
  parameter logic [5:0] OP_SNP_ACK_WB = 6'd24;
  parameter logic [5:0] OP_REP_ACK = 6'd25;

  // opcodes on snp
  parameter logic [5:0] OP_SNP_SHR = 6'd32;
  parameter logic [5:0] OP_SNP_INV = 6'd33;
  parameter logic [5:0] OP_REP_FILL = 6'd34;
  parameter logic [5:0] OP_REP_INV = 6'd35;

  // directory line states
  parameter logic [2:0] ST_INVALID = 3'd0;
  parameter logic [2:0] ST_REPLICA = 3'd1;
  parameter logic [2:0] ST_SHARED = 3'd2;
  parameter logic [2:0] ST_SHARED_DIRTY = 3'd3;
  parameter logic [2:0] ST_OWNED = 3'd4;
  parameter logic [2:0] ST_OWNED_DIRTY = 3'd5;

  // directory entry fields, within one way's 32 bits
  parameter int DIR_STATE_LSB = 0;
  parameter int DIR_SHARERS_LSB = 3;
  parameter int DIR_REPLICA_BIT = 11;
  parameter int DIR_REUSE_LSB = 12;
  parameter int DIR_LRU_LSB = 28;
  parameter int DIR_PARITY_BIT = 31;

  // ring frame fields
  parameter int RING_DATA_LSB = 0;
  parameter int RING_STATUS_LSB = 32;
  parameter int RING_REG_LSB = 34;
  parameter int RING_WRITE_BIT = 42;
  parameter int RING_BANK_LSB = 43;
  parameter int RING_KIND_LSB = 50;
  parameter logic [1:0] RING_KIND_IDLE = 2'd0;
  parameter logic [1:0] RING_KIND_REQUEST = 2'd1;
  parameter logic [1:0] RING_KIND_RESPONSE = 2'd2;
  parameter logic [1:0] RING_OK = 2'd0;
  parameter logic [1:0] RING_NOT_READY = 2'd1;
  parameter logic [1:0] RING_ERROR = 2'd2;

  // registers
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_HOLD = 8'h01;
  parameter logic [7:0] REG_RING_STATUS = 8'h02;
  parameter logic [7:0] REG_CTRL = 8'h10;
  parameter logic [7:0] REG_STATUS = 8'h11;
  parameter logic [7:0] REG_BIST_CMD = 8'h12;
  parameter logic [7:0] REG_BIST_RESULT = 8'h13;
  parameter logic [7:0] REG_ARRAY_ADDR = 8'h20;
  parameter logic [7:0] REG_ARRAY_DATA = 8'h21;
  parameter logic [7:0] REG_COUNT_LOOKUPS = 8'h30;
  parameter logic [7:0] REG_COUNT_READ_HITS = 8'h31;
  parameter logic [7:0] REG_COUNT_MISSES = 8'h32;
  parameter logic [7:0] REG_COUNT_REPLICA_FILLS = 8'h33;
  parameter logic [7:0] REG_COUNT_REPLICA_HITS = 8'h34;
  parameter logic [7:0] REG_COUNT_RETRIES = 8'h35;
  parameter logic [7:0] REG_COUNT_PARITY_ERRORS = 8'h36;
  parameter logic [31:0] BANK_ID_MAGIC = 32'h4b4c0000;

endpackage
