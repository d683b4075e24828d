// Directory register file behind its BIST multiplexer, with the BIST compare and array word
// beside it. A March read is compared here against a registered copy of the expected value, and
// only the registered fail bit goes to the central BIST. An array read keeps the addressed 32-bit
// word in a local register, and an array write writes its word through the write mask.
module komarom_dir_ram
  import komarom_core_pkg::*;
(
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        test_select,
  input  logic        test_read_enable,
  input  logic        test_write_enable,
  input  macro_test_t test,
  output logic        test_fail,
  output logic [31:0] test_word
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_addr;
  logic        macro_write_enable;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        compare_q;
  logic        expected_q;
  logic        fail_q;
  logic        capture_q;
  logic [31:0] word_q;
  logic [31:0] read_word;

  // BIST multiplexer
  assign macro_read_enable = test_select ? test_read_enable : read_enable;
  assign macro_read_addr = test_select ? test.row[6:0] : read_addr;
  assign macro_write_enable = test_select ? test_write_enable : write_enable;
  assign macro_write_addr = test_select ? test.row[6:0] : write_addr;
  assign macro_write_data = test_select ? {2{test.word}} : write_data;
  assign macro_write_mask = test_select ? {{32{test.word_select[1]}}, {32{test.word_select[0]}}} : write_mask;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

  // March compare
  // The expected value is loaded with each read, which also keeps synthesis from merging the
  // fourteen copies back into one. The data words are all zeros or all ones, so the compare is an
  // AND or an OR of the row.
  always_ff @(posedge clk) begin
    compare_q <= test.march && test_read_enable;
    if (test_read_enable) begin
      expected_q <= test.expected;
    end
    fail_q <= compare_q && (expected_q ? !(&read_data) : |read_data);
  end

  assign test_fail = fail_q;

  // array word, zero for words 2 to 7 of the 64-bit row
  assign read_word = ({32{test.word_select[0]}} & read_data[31:0]) | ({32{test.word_select[1]}} & read_data[63:32]);

  always_ff @(posedge clk) begin
    capture_q <= !test.march && test_read_enable;
    if (!test.march && test_write_enable) begin
      word_q <= test.word;
    end else if (capture_q) begin
      word_q <= read_word;
    end
  end

  assign test_word = word_q;

endmodule
