// Memory BIST sequencer and direct array access. March C- runs on all fourteen macros together,
// one operation a cycle over rows 0 to 255, where a tag macro takes part only in rows below 64
// and a directory register file below 128. Each macro wrapper compares its own read data and
// returns a registered fail bit two cycles after the read, and we record the first failing macro
// and row from those bits. Array accesses use the word register beside the addressed macro, so
// only 32 bits of read data come to the centre.
module komarom_bist
  import komarom_core_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_start,
  input  logic                 array_read,
  input  logic                 array_write,
  input  logic [14:0]          array_addr,
  input  logic [31:0]          array_wdata,
  output logic                 bist_running,
  output logic                 bist_done,
  output logic                 bist_failed,
  output logic [3:0]           bist_fail_macro,
  output logic [7:0]           bist_fail_row,
  output logic                 array_busy,
  output logic [31:0]          array_rdata,
  output logic                 test_select,
  output macro_test_t          test,
  output logic [7:0]           data_test_ce,
  output logic [7:0]           data_test_we,
  output logic [1:0]           tag_test_ce,
  output logic [1:0]           tag_test_we,
  output logic [3:0]           dir_test_read_enable,
  output logic [3:0]           dir_test_write_enable,
  input  logic [13:0]          macro_fail,
  input  logic [13:0][31:0]    macro_word
);

  localparam int MACROS = 14;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_ARRAY_READ,
    STATE_ARRAY_CAPTURE,
    STATE_ARRAY_MERGE,
    STATE_ARRAY_WRITE
  } bist_state_t;

  bist_state_t state_q;

  logic                bist_select_q;
  logic                march_q;
  logic [2:0]          element_q;
  logic [7:0]          row_q;
  logic                write_phase_q;
  logic [31:0]         test_word_q;
  logic [7:0]          word_select_q;
  logic                done_q;
  logic                failed_q;
  logic [3:0]          fail_macro_q;
  logic [7:0]          fail_row_q;
  logic                array_cleared_q;
  logic [31:0]         array_rdata_q;
  logic [31:0]         target_word;
  logic [7:0]          issued_row_q;
  logic                read_pending_q;
  logic [7:0]          compared_row_q;
  logic                compare_pending_q;
  logic                descending;
  logic                row_complete;
  logic [2:0]          next_element;
  bist_state_t         state_next;
  logic [2:0]          element_next;
  logic [7:0]          row_next;
  logic                write_phase_next;
  logic [7:0]          array_row;
  logic [MACROS-1:0]   array_macro;
  logic                march_next;
  logic                descending_next;
  logic                element_end_next;
  logic                element_end_q;
  logic                write_next;
  logic                tag_row_next;
  logic                dir_row_next;
  logic                array_read_next;
  logic                array_write_next;
  logic                march_read;
  logic [MACROS-1:0]   array_target_q;
  logic [3:0]          first_fail;

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  assign descending = element_q >= 3'd3;
  assign row_complete = element_q == 3'd0 || element_q == LAST_ELEMENT || write_phase_q;
  assign next_element = element_q + 3'd1;

  // sequencer, next operation
  assign array_row = array_addr[11:4];

  always_comb begin
    state_next = state_q;
    element_next = element_q;
    row_next = row_q;
    write_phase_next = write_phase_q;
    case (state_q)
      STATE_IDLE: begin
        if (bist_start) begin
          element_next = '0;
          row_next = '0;
          write_phase_next = 1'b0;
          state_next = STATE_MARCH;
        end else if (array_read) begin
          row_next = array_row;
          state_next = STATE_ARRAY_READ;
        end else if (array_write) begin
          row_next = array_row;
          state_next = STATE_ARRAY_MERGE;
        end
      end
      STATE_MARCH: begin
        write_phase_next = !row_complete;
        if (element_end_q && element_q == LAST_ELEMENT) begin
          state_next = STATE_DRAIN;
        end else if (element_end_q) begin
          element_next = next_element;
          row_next = next_element >= 3'd3 ? 8'd255 : 8'd0;
        end else if (row_complete && descending) begin
          row_next = row_q - 8'd1;
        end else if (row_complete) begin
          row_next = row_q + 8'd1;
        end
      end
      STATE_DRAIN: begin
        if (!read_pending_q && !compare_pending_q) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ARRAY_READ: begin
        state_next = STATE_ARRAY_CAPTURE;
      end
      STATE_ARRAY_MERGE: begin
        state_next = STATE_ARRAY_WRITE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // macro controls of the next operation
  // The controls leave from flops because they cross the block to the macros.
  // The last operation of an element is flagged a cycle ahead, because it loads the write pattern.
  // An array write reads its row in the merge cycle, because the data and tag macros take whole rows.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_array_macro
    assign array_macro[macro] = array_addr[3:0] == 4'(macro);
  end

  assign march_next = state_next == STATE_MARCH;
  assign descending_next = element_next >= 3'd3;
  assign element_end_next = march_next && (element_next == 3'd0 || element_next == LAST_ELEMENT || write_phase_next) && row_next == (descending_next ? 8'd0 : 8'd255);
  assign write_next = element_next == 3'd0 || (element_next != LAST_ELEMENT && write_phase_next);
  assign tag_row_next = row_next[7:6] == 2'b00;
  assign dir_row_next = !row_next[7];
  assign array_read_next = state_next == STATE_ARRAY_READ || state_next == STATE_ARRAY_MERGE;
  assign array_write_next = state_next == STATE_ARRAY_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      bist_select_q <= 1'b0;
      march_q <= 1'b0;
      element_q <= '0;
      row_q <= '0;
      write_phase_q <= 1'b0;
      done_q <= 1'b0;
      element_end_q <= 1'b0;
      data_test_ce <= '0;
      data_test_we <= '0;
      tag_test_ce <= '0;
      tag_test_we <= '0;
      dir_test_read_enable <= '0;
      dir_test_write_enable <= '0;
    end else begin
      state_q <= state_next;
      bist_select_q <= state_next != STATE_IDLE;
      march_q <= march_next;
      element_q <= element_next;
      row_q <= row_next;
      write_phase_q <= write_phase_next;
      done_q <= state_q == STATE_DRAIN && state_next == STATE_IDLE;
      element_end_q <= element_end_next;
      data_test_ce <= {8{march_next}} | ({8{array_read_next || array_write_next}} & array_macro[7:0]);
      data_test_we <= {8{march_next && write_next}} | ({8{array_write_next}} & array_macro[7:0]);
      tag_test_ce <= {2{march_next && tag_row_next}} | ({2{array_read_next || array_write_next}} & array_macro[9:8]);
      tag_test_we <= {2{march_next && write_next && tag_row_next}} | ({2{array_write_next}} & array_macro[9:8]);
      dir_test_read_enable <= {4{march_next && !write_next && dir_row_next}} | ({4{array_read_next}} & array_macro[13:10]);
      dir_test_write_enable <= {4{march_next && write_next && dir_row_next}} | ({4{array_write_next}} & array_macro[13:10]);
    end
  end

  assign bist_running = state_q == STATE_MARCH || state_q == STATE_DRAIN;
  assign bist_done = done_q;
  assign array_busy = state_q == STATE_ARRAY_READ || state_q == STATE_ARRAY_CAPTURE || state_q == STATE_ARRAY_MERGE || state_q == STATE_ARRAY_WRITE;
  assign test_select = bist_select_q;

  // test word, the March write pattern or an array write's data
  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && bist_start) begin
      test_word_q <= '0;
    end else if (element_end_q) begin
      test_word_q <= {32{next_element[0]}};
    end else if (state_q == STATE_IDLE && array_write) begin
      test_word_q <= array_wdata;
    end
  end

  // The word field is decoded a cycle ahead, because its select fans out to all fourteen macros.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      word_select_q[word] <= march_next || array_addr[14:12] == 3'(word);
    end
  end

  assign test.row = row_q;
  assign test.march = march_q;
  assign test.expected = !element_q[0];
  assign test.word_select = word_select_q;
  assign test.word = test_word_q;

  // array read data from the addressed macro's word register
  // BIST and a core reset leave ARRAY_DATA reading zero until the next array access.
  always_ff @(posedge clk) begin
    array_target_q <= array_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state_q == STATE_IDLE && bist_start)) begin
      array_cleared_q <= 1'b1;
    end else if (state_q == STATE_IDLE && (array_read || array_write)) begin
      array_cleared_q <= 1'b0;
    end
  end

  always_comb begin
    target_word = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      target_word = target_word | ({32{array_target_q[macro]}} & macro_word[macro]);
    end
  end

  always_ff @(posedge clk) begin
    array_rdata_q <= array_cleared_q ? 32'b0 : target_word;
  end

  assign array_rdata = array_rdata_q;

  // reads in flight, for the drain and the failing row
  assign march_read = march_q && (|(data_test_ce & ~data_test_we) || |(tag_test_ce & ~tag_test_we) || |dir_test_read_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      compare_pending_q <= 1'b0;
    end else begin
      read_pending_q <= march_read;
      compare_pending_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    issued_row_q <= row_q;
    compared_row_q <= issued_row_q;
  end

  // first failure, from the fail bits registered beside the macros
  always_comb begin
    first_fail = '0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (macro_fail[macro]) begin
        first_fail = 4'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_q <= 1'b0;
      fail_macro_q <= '0;
      fail_row_q <= '0;
    end else if (state_q == STATE_IDLE && bist_start) begin
      failed_q <= 1'b0;
      fail_macro_q <= '0;
      fail_row_q <= '0;
    end else if (compare_pending_q && |macro_fail && !failed_q) begin
      failed_q <= 1'b1;
      fail_macro_q <= first_fail;
      fail_row_q <= compared_row_q;
    end
  end

  assign bist_failed = failed_q;
  assign bist_fail_macro = fail_macro_q;
  assign bist_fail_row = fail_row_q;

endmodule
