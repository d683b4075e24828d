// Core-domain registers behind the ring crossing. A request from the ring
// slave is synchronized, its held fields are copied, and the access is decoded
// and carried out here; array accesses wait for the BIST block. The answer is
// held on cross_status and cross_rdata while the acknowledge is up. Counters
// are split into 16-bit halves with a registered carry, and we read the upper
// half one cycle after the lower so that a read always sees one count.
module komarom_core_regs
  import komarom_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [7:0]  cross_reg,
  input  logic [31:0] cross_wdata,
  output logic        cross_acknowledge,
  output logic [1:0]  cross_status,
  output logic [31:0] cross_rdata,
  input  logic        hold_async,
  output logic        hold,
  output logic [1:0]  threshold,
  input  logic        ready,
  input  logic        live,
  input  logic        count_lookup,
  input  logic        count_read_hit,
  input  logic        count_miss,
  input  logic        count_replica_fill,
  input  logic        count_replica_hit,
  input  logic        count_retry,
  input  logic        tag_parity_error,
  input  logic        dir_parity_error,
  output logic        bist_start,
  output logic        array_read,
  output logic        array_write,
  output logic [14:0] array_addr,
  output logic [31:0] array_wdata,
  output logic        claim,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_failed,
  input  logic [3:0]  bist_fail_macro,
  input  logic [7:0]  bist_fail_row,
  input  logic        array_busy,
  input  logic [31:0] array_rdata
);

  localparam int COUNTERS = 7;

  typedef enum logic [2:0] {
    REGS_IDLE,
    REGS_DECODE,
    REGS_ARRAY,
    REGS_COMPLETE,
    REGS_ACKNOWLEDGE
  } regs_state_t;

  regs_state_t state_q;

  logic                request_synced;
  logic                armed_q;
  logic                access_write_q;
  logic [7:0]          access_reg_q;
  logic [31:0]         access_data_q;
  logic                acknowledge_q;
  logic [1:0]          response_status_q;
  logic [31:0]         response_data_q;
  logic [1:0]          threshold_q;
  logic                bist_start_q;
  logic                array_read_q;
  logic                array_write_q;
  logic [14:0]         array_addr_q;
  logic [31:0]         array_wdata_q;
  logic                done_q;
  logic                tag_parity_q;
  logic                dir_parity_q;
  logic [COUNTERS-1:0] event_q;
  logic [COUNTERS-1:0] carry_q;
  logic [15:0]         count_low_q [COUNTERS];
  logic [15:0]         count_high_q [COUNTERS];
  logic                maintenance;
  logic                done_visible;
  logic                failed_visible;
  logic                counter_read;
  logic [2:0]          counter_index;
  logic [1:0]          decode_status;
  logic [31:0]         decode_read_data;
  logic                accepted;

  // synchronizers
  // The request synchronizer has no reset, so that after a core reset we can tell a request that was already up.
  komarom_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (cross_request),
    .data_out (request_synced)
  );

  komarom_sync u_hold_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (hold_async),
    .data_out (hold)
  );

  // A request found up after a core reset began while the core was in reset, so it is answered RING_NOT_READY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!request_synced) begin
      armed_q <= 1'b1;
    end
  end

  // request fields from the ring
  always_ff @(posedge clk) begin
    if (state_q == REGS_IDLE && request_synced) begin
      access_write_q <= cross_write;
      access_reg_q <= cross_reg;
      access_data_q <= cross_wdata;
    end
  end

  // decode
  // Not in the cycle of BIST's done pulse, in which the sequencer starts the closing sweep.
  assign maintenance = ready && !live && !bist_running && !bist_done;
  assign done_visible = done_q && ready;
  assign failed_visible = done_visible && bist_failed;
  assign counter_read = !access_write_q && access_reg_q >= REG_COUNT_LOOKUPS && access_reg_q <= REG_COUNT_PARITY_ERRORS;
  assign counter_index = access_reg_q[2:0];

  always_comb begin
    decode_status = RING_OK;
    decode_read_data = '0;
    case (access_reg_q)
      REG_CTRL: begin
        decode_read_data = {30'b0, threshold_q};
      end
      REG_STATUS: begin
        decode_read_data = {25'b0, dir_parity_q, tag_parity_q, failed_visible, done_visible, bist_running, live, ready};
        if (access_write_q) begin
          decode_status = RING_ERROR;
        end
      end
      REG_BIST_CMD: begin
        if (access_write_q && !maintenance) begin
          decode_status = RING_ERROR;
        end
      end
      REG_BIST_RESULT: begin
        decode_read_data = {16'b0, failed_visible ? {bist_fail_row, bist_fail_macro} : 12'b0, 2'b0, failed_visible, done_visible};
        if (access_write_q) begin
          decode_status = RING_ERROR;
        end
      end
      REG_ARRAY_ADDR: begin
        decode_read_data = {17'b0, array_addr_q};
        if (!maintenance) begin
          decode_status = RING_ERROR;
        end
      end
      REG_ARRAY_DATA: begin
        decode_read_data = array_rdata;
        if (!maintenance) begin
          decode_status = RING_ERROR;
        end
      end
      default: begin
        if (counter_read) begin
          decode_read_data = {16'b0, count_low_q[counter_index]};
        end else begin
          decode_status = RING_ERROR;
        end
      end
    endcase
  end

  assign accepted = state_q == REGS_DECODE && access_write_q && decode_status == RING_OK;

  // A BIST start or array access from its acceptance until BIST runs or the access is done. The
  // sequencer does not go live meanwhile, so taking one and going live never fall in one cycle.
  assign claim = (accepted && ((access_reg_q == REG_BIST_CMD && access_data_q[0]) ||
                               access_reg_q == REG_ARRAY_ADDR || access_reg_q == REG_ARRAY_DATA)) ||
                 state_q == REGS_ARRAY || bist_start_q;

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= REGS_IDLE;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        REGS_IDLE: begin
          if (request_synced && armed_q) begin
            state_q <= REGS_DECODE;
          end else if (request_synced) begin
            acknowledge_q <= 1'b1;
            state_q <= REGS_ACKNOWLEDGE;
          end
        end
        REGS_DECODE: begin
          if (accepted && (access_reg_q == REG_ARRAY_ADDR || access_reg_q == REG_ARRAY_DATA)) begin
            state_q <= REGS_ARRAY;
          end else begin
            state_q <= REGS_COMPLETE;
          end
        end
        REGS_ARRAY: begin
          if (!array_read_q && !array_write_q && !array_busy) begin
            state_q <= REGS_COMPLETE;
          end
        end
        REGS_COMPLETE: begin
          // A ring reset can take the request away in mid-access, and then no acknowledge is due.
          if (request_synced) begin
            acknowledge_q <= 1'b1;
            state_q <= REGS_ACKNOWLEDGE;
          end else begin
            state_q <= REGS_IDLE;
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge_q <= 1'b0;
            state_q <= REGS_IDLE;
          end
        end
      endcase
    end
  end

  // answer, held while the acknowledge is up
  // These registers have no reset, so a core reset cannot change an answer that the ring is taking.
  always_ff @(posedge clk) begin
    if (state_q == REGS_IDLE && request_synced && !armed_q) begin
      response_status_q <= RING_NOT_READY;
      response_data_q <= '0;
    end else if (state_q == REGS_DECODE) begin
      response_status_q <= decode_status;
      response_data_q <= decode_status == RING_OK ? decode_read_data : 32'b0;
    end else if (state_q == REGS_COMPLETE && counter_read) begin
      response_data_q[31:16] <= count_high_q[counter_index];
    end
  end

  assign cross_acknowledge = acknowledge_q;
  assign cross_status = response_status_q;
  assign cross_rdata = response_data_q;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= 2'd3;
    end else if (accepted && access_reg_q == REG_CTRL) begin
      threshold_q <= access_data_q[1:0];
    end
  end

  assign threshold = threshold_q;

  // BIST and array commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      array_read_q <= 1'b0;
      array_write_q <= 1'b0;
      array_addr_q <= '0;
      array_wdata_q <= '0;
    end else begin
      bist_start_q <= accepted && access_reg_q == REG_BIST_CMD && access_data_q[0];
      array_read_q <= accepted && access_reg_q == REG_ARRAY_ADDR;
      array_write_q <= accepted && access_reg_q == REG_ARRAY_DATA;
      if (accepted && access_reg_q == REG_ARRAY_ADDR) begin
        array_addr_q <= access_data_q[14:0];
      end
      if (accepted && access_reg_q == REG_ARRAY_DATA) begin
        array_wdata_q <= access_data_q;
      end
    end
  end

  assign bist_start = bist_start_q;
  assign array_read = array_read_q;
  assign array_write = array_write_q;
  assign array_addr = array_addr_q;
  assign array_wdata = array_wdata_q;

  // BIST completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (bist_start_q) begin
      done_q <= 1'b0;
    end else if (bist_done) begin
      done_q <= 1'b1;
    end
  end

  // sticky parity errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_parity_q <= 1'b0;
      dir_parity_q <= 1'b0;
    end else begin
      tag_parity_q <= tag_parity_q || tag_parity_error;
      dir_parity_q <= dir_parity_q || dir_parity_error;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      carry_q <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        count_low_q[index] <= '0;
        count_high_q[index] <= '0;
      end
    end else begin
      event_q <= {tag_parity_error || dir_parity_error, count_retry, count_replica_hit, count_replica_fill, count_miss, count_read_hit, count_lookup};
      for (int index = 0; index < COUNTERS; index++) begin
        carry_q[index] <= event_q[index] && count_low_q[index] == 16'hffff;
        if (event_q[index]) begin
          count_low_q[index] <= count_low_q[index] + 16'd1;
        end
        if (carry_q[index]) begin
          count_high_q[index] <= count_high_q[index] + 16'd1;
        end
      end
    end
  end

endmodule
