// Memory BIST and direct array access. March C- runs on all fourteen macros
// together, one operation a cycle over rows 0 to 255, where a tag macro takes
// part only in rows below 64 and a directory register file below 128. We
// compare read data in 16-bit groups in the cycle after the read, and combine
// the groups and record the first failing macro and row in the cycle after
// that. An array access reads a row into the row buffer, or replaces one word
// of the buffer and writes the whole row back; the row buffer also holds the
// March write pattern.
module komarom_bist (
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
  output logic [7:0]           data_test_ce,
  output logic [7:0]           data_test_we,
  output logic [7:0]           data_test_addr,
  output logic [255:0]         data_test_wdata,
  input  logic [7:0][255:0]    data_rdata,
  output logic [1:0]           tag_test_ce,
  output logic [1:0]           tag_test_we,
  output logic [5:0]           tag_test_addr,
  output logic [255:0]         tag_test_wdata,
  input  logic [1:0][255:0]    tag_rdata,
  output logic [3:0]           dir_test_read_enable,
  output logic [6:0]           dir_test_read_addr,
  output logic [3:0]           dir_test_write_enable,
  output logic [6:0]           dir_test_write_addr,
  output logic [63:0]          dir_test_write_data,
  input  logic [3:0][63:0]     dir_rdata
);

  localparam int MACROS = 14;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_ARRAY_READ,
    STATE_ARRAY_CAPTURE,
    STATE_ARRAY_WRITE
  } bist_state_t;

  bist_state_t state_q;

  logic                bist_select_q;
  logic [2:0]          element_q;
  logic [7:0]          row_q;
  logic                write_phase_q;
  logic [255:0]        row_buffer_q;
  logic                done_q;
  logic                failed_q;
  logic [3:0]          fail_macro_q;
  logic [7:0]          fail_row_q;
  logic [31:0]         array_rdata_q;
  logic [7:0]          word_select_q;
  logic [31:0]         word_data;
  logic [MACROS-1:0]   issued_q;
  logic                expected_q;
  logic [7:0]          issued_row_q;
  logic                read_pending_q;
  logic [7:0][15:0]    data_mismatch;
  logic [1:0][15:0]    tag_mismatch;
  logic [3:0][3:0]     dir_mismatch;
  logic [7:0][15:0]    data_group_q;
  logic [1:0][15:0]    tag_group_q;
  logic [3:0][3:0]     dir_group_q;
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
  logic                marching;
  logic [MACROS-1:0]   read_issue;
  logic [MACROS-1:0]   array_target_q;
  logic [MACROS:0][255:0] capture_chain;
  logic [255:0]        captured_row;
  logic [MACROS-1:0]   macro_fail;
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
          state_next = STATE_ARRAY_WRITE;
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
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // macro controls of the next operation
  // The controls leave from flops because they cross the block to the macros.
  // The last operation of an element is flagged a cycle ahead, because it loads the whole row buffer.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_array_macro
    assign array_macro[macro] = array_addr[3:0] == 4'(macro);
  end

  assign march_next = state_next == STATE_MARCH;
  assign descending_next = element_next >= 3'd3;
  assign element_end_next = march_next && (element_next == 3'd0 || element_next == LAST_ELEMENT || write_phase_next) && row_next == (descending_next ? 8'd0 : 8'd255);
  assign write_next = element_next == 3'd0 || (element_next != LAST_ELEMENT && write_phase_next);
  assign tag_row_next = row_next[7:6] == 2'b00;
  assign dir_row_next = !row_next[7];
  assign array_read_next = state_next == STATE_ARRAY_READ;
  assign array_write_next = state_next == STATE_ARRAY_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      bist_select_q <= 1'b0;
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
  assign array_busy = state_q == STATE_ARRAY_READ || state_q == STATE_ARRAY_CAPTURE || state_q == STATE_ARRAY_WRITE;
  assign test_select = bist_select_q;
  assign data_test_addr = row_q;
  assign data_test_wdata = row_buffer_q;
  assign tag_test_addr = row_q[5:0];
  assign tag_test_wdata = row_buffer_q;
  assign dir_test_read_addr = row_q[6:0];
  assign dir_test_write_addr = row_q[6:0];
  assign dir_test_write_data = row_buffer_q[63:0];

  // The macro field is registered as well, so that each select bit drives one macro's share of the capture multiplexer.
  always_ff @(posedge clk) begin
    array_target_q <= array_macro;
  end

  // row buffer
  assign capture_chain[0] = '0;

  for (genvar macro = 0; macro < 8; macro++) begin : g_data_capture
    assign capture_chain[macro + 1] = capture_chain[macro] | ({256{array_target_q[macro]}} & data_rdata[macro]);
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_tag_capture
    assign capture_chain[macro + 9] = capture_chain[macro + 8] | ({256{array_target_q[8 + macro]}} & tag_rdata[macro]);
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_dir_capture
    assign capture_chain[macro + 11] = capture_chain[macro + 10] | {192'b0, {64{array_target_q[10 + macro]}} & dir_rdata[macro]};
  end

  assign captured_row = capture_chain[MACROS];

  always_ff @(posedge clk) begin
    if (state_q == STATE_IDLE && bist_start) begin
      row_buffer_q <= '0;
    end else if (element_end_q) begin
      row_buffer_q <= {256{next_element[0]}};
    end else if (state_q == STATE_ARRAY_CAPTURE) begin
      row_buffer_q <= captured_row;
    end else if (state_q == STATE_IDLE && array_write) begin
      for (int word = 0; word < 8; word++) begin
        if (word_select_q[word]) begin
          row_buffer_q[32 * word +: 32] <= array_wdata;
        end
      end
    end
  end

  // The word field is decoded a cycle ahead, because its select fans out to the whole row buffer.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      word_select_q[word] <= array_addr[14:12] == 3'(word);
    end
  end

  always_comb begin
    word_data = '0;
    for (int word = 0; word < 8; word++) begin
      word_data = word_data | ({32{word_select_q[word]}} & row_buffer_q[32 * word +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    array_rdata_q <= word_data;
  end

  assign array_rdata = array_rdata_q;

  // read issue
  assign marching = state_q == STATE_MARCH;
  assign read_issue[7:0] = {8{marching}} & data_test_ce & ~data_test_we;
  assign read_issue[9:8] = {2{marching}} & tag_test_ce & ~tag_test_we;
  assign read_issue[13:10] = {4{marching}} & dir_test_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      read_pending_q <= 1'b0;
      compare_pending_q <= 1'b0;
    end else begin
      issued_q <= read_issue;
      read_pending_q <= |read_issue;
      compare_pending_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= !element_q[0];
    issued_row_q <= row_q;
    compared_row_q <= issued_row_q;
  end

  // compare in 16-bit groups, the cycle after the read
  for (genvar macro = 0; macro < 8; macro++) begin : g_data_compare
    for (genvar group = 0; group < 16; group++) begin : g_group
      assign data_mismatch[macro][group] = issued_q[macro] && data_rdata[macro][16 * group +: 16] != {16{expected_q}};
    end
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_tag_compare
    for (genvar group = 0; group < 16; group++) begin : g_group
      assign tag_mismatch[macro][group] = issued_q[8 + macro] && tag_rdata[macro][16 * group +: 16] != {16{expected_q}};
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_dir_compare
    for (genvar group = 0; group < 4; group++) begin : g_group
      assign dir_mismatch[macro][group] = issued_q[10 + macro] && dir_rdata[macro][16 * group +: 16] != {16{expected_q}};
    end
  end

  always_ff @(posedge clk) begin
    data_group_q <= data_mismatch;
    tag_group_q <= tag_mismatch;
    dir_group_q <= dir_mismatch;
  end

  // first failure, the cycle after the compare
  for (genvar macro = 0; macro < 8; macro++) begin : g_data_fail
    assign macro_fail[macro] = |data_group_q[macro];
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_tag_fail
    assign macro_fail[8 + macro] = |tag_group_q[macro];
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_dir_fail
    assign macro_fail[10 + macro] = |dir_group_q[macro];
  end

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
