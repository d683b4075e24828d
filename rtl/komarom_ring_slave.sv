// Configuration ring slave. Frames that are not requests to this bank pass
// through one ring cycle later. A request to a ring-domain register, or to any
// register while the core is in reset, is answered in the next cycle. Other
// requests go to the core by a four-phase request and acknowledge handshake
// with held data, and we send their response once the handshake is back to
// idle and the ring slot is free.
module komarom_ring_slave
  import komarom_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [6:0]            bank_id,
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,
  input  logic                  core_in_reset,
  output logic                  hold,
  output logic                  cross_request,
  output logic                  cross_write,
  output logic [7:0]            cross_reg,
  output logic [31:0]           cross_wdata,
  input  logic                  cross_acknowledge,
  input  logic [1:0]            cross_status,
  input  logic [31:0]           cross_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REQUEST,
    ACCESS_RELEASE,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state_q;

  logic        core_reset_synced;
  logic        acknowledge_synced;
  logic [1:0]  in_kind;
  logic [6:0]  in_bank;
  logic        in_write;
  logic [7:0]  in_reg;
  logic [31:0] in_data;
  logic        own_request;
  logic        forward;
  logic        ring_register;
  logic        answer_now;
  logic        start_access;
  logic        response_sent;
  logic [1:0]  answer_status;
  logic [31:0] answer_read_data;
  logic [31:0] answer_data;
  logic        access_write_q;
  logic [7:0]  access_reg_q;
  logic [31:0] access_data_q;
  logic        request_q;
  logic        aborted_q;
  logic [1:0]  response_status_q;
  logic [31:0] response_data_q;
  logic [1:0]  core_answer_status;
  logic [31:0] core_answer_data;
  logic        hold_q;

  // synchronizers
  // The core reset indication is kept out of the ring reset, so that it is valid in the first cycle after a ring reset.
  komarom_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_in_reset),
    .data_out (core_reset_synced)
  );

  komarom_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_synced)
  );

  // incoming frame
  assign in_kind = ring_in_data[RING_KIND_LSB +: 2];
  assign in_bank = ring_in_data[RING_BANK_LSB +: 7];
  assign in_write = ring_in_data[RING_WRITE_BIT];
  assign in_reg = ring_in_data[RING_REG_LSB +: 8];
  assign in_data = ring_in_data[RING_DATA_LSB +: 32];

  assign own_request = ring_in_valid && in_kind == RING_KIND_REQUEST && in_bank == bank_id;
  assign forward = ring_in_valid && !own_request;
  assign ring_register = in_reg == REG_ID || in_reg == REG_HOLD || in_reg == REG_RING_STATUS;
  assign answer_now = own_request && (ring_register || core_reset_synced);
  assign start_access = own_request && !answer_now && access_state_q == ACCESS_IDLE;

  // answers given at once
  always_comb begin
    answer_status = RING_OK;
    answer_read_data = '0;
    case (in_reg)
      REG_ID: begin
        answer_read_data = BANK_ID_MAGIC | {25'b0, bank_id};
        if (in_write) begin
          answer_status = RING_ERROR;
        end
      end
      REG_HOLD: begin
        answer_read_data = {31'b0, hold_q};
      end
      REG_RING_STATUS: begin
        answer_read_data = {31'b0, core_reset_synced};
        if (in_write) begin
          answer_status = RING_ERROR;
        end
      end
      default: begin
        answer_status = RING_NOT_READY;
      end
    endcase
  end

  assign answer_data = in_write ? in_data : answer_read_data;

  // HOLD register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_q <= 1'b0;
    end else if (answer_now && in_write && in_reg == REG_HOLD) begin
      hold_q <= in_data[0];
    end
  end

  assign hold = hold_q;

  // core access handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_state_q <= ACCESS_IDLE;
      request_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (start_access) begin
            request_q <= 1'b1;
            aborted_q <= 1'b0;
            access_state_q <= ACCESS_REQUEST;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_synced) begin
            request_q <= 1'b0;
            access_state_q <= ACCESS_RELEASE;
          end else if (core_reset_synced) begin
            request_q <= 1'b0;
            aborted_q <= 1'b1;
            access_state_q <= ACCESS_RELEASE;
          end
        end
        ACCESS_RELEASE: begin
          if (!acknowledge_synced) begin
            access_state_q <= ACCESS_RESPOND;
          end
        end
        default: begin
          if (response_sent) begin
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held until the next access
  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      access_write_q <= in_write;
      access_reg_q <= in_reg;
      access_data_q <= in_data;
    end
  end

  assign cross_request = request_q;
  assign cross_write = access_write_q;
  assign cross_reg = access_reg_q;
  assign cross_wdata = access_data_q;

  // core answer, taken while the acknowledge holds it
  always_ff @(posedge ring_clk) begin
    if (access_state_q == ACCESS_REQUEST && acknowledge_synced) begin
      response_status_q <= cross_status;
      response_data_q <= cross_rdata;
    end
  end

  assign core_answer_status = aborted_q ? RING_NOT_READY : response_status_q;
  assign core_answer_data = access_write_q ? access_data_q : aborted_q ? 32'b0 : response_data_q;

  // outgoing frame, forwarding first
  assign response_sent = access_state_q == ACCESS_RESPOND && !forward && !answer_now;

  // The valid bit is cleared asynchronously, so the ring sees no frame from the moment the ring
  // reset is asserted. Like the mesh valid and credit bits, it has no scan twin.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || answer_now || response_sent;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else if (forward) begin
      ring_out_data <= ring_in_data;
    end else if (answer_now) begin
      ring_out_data <= {RING_KIND_RESPONSE, in_bank, in_write, in_reg, answer_status, answer_data};
    end else if (response_sent) begin
      ring_out_data <= {RING_KIND_RESPONSE, bank_id, access_write_q, access_reg_q, core_answer_status, core_answer_data};
    end
  end

endmodule
