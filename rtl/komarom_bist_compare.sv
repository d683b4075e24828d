// BIST write row, March compare and array word beside one macro of the bank. A March read is
// compared against a registered copy of the expected value, and only a registered fail bit leaves
// the wrapper. An array read keeps the addressed 32-bit word of the row in a local register. A test
// write goes through the macro's write mask where it has one, and is otherwise merged into the row
// read the cycle before.
module komarom_bist_compare
  import komarom_core_pkg::*;
#(
  parameter int WIDTH = 256,
  parameter bit WRITE_MASK = 0
) (
  input  logic             clk,
  input  logic             test_select,
  input  logic             test_read,
  input  logic             test_write,
  input  macro_test_t      test,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] macro_write_data,
  output logic             test_fail,
  output logic [31:0]      test_word
);

  localparam int WORDS = WIDTH / 32;

  logic        compare_q;
  logic        expected_q;
  logic        fail_q;
  logic        capture_q;
  logic [31:0] word_q;
  logic [31:0] read_word;

  // test write row
  if (WRITE_MASK) begin : g_masked_write
    assign macro_write_data = test_select ? {WORDS{test.word}} : write_data;
  end else begin : g_merged_write
    // Selected words take the test word and the others the row read the cycle before. The select
    // is written out as an AND-OR, so that each bit maps to one AO222 cell and not to two.
    for (genvar word = 0; word < WORDS; word++) begin : g_write_word
      logic take_word;
      logic take_read;

      assign take_word = test_select && test.word_select[word];
      assign take_read = test_select && !test.word_select[word];
      assign macro_write_data[32 * word +: 32] = ({32{take_word}} & test.word) | ({32{take_read}} & read_data[32 * word +: 32])
                                               | ({32{!test_select}} & write_data[32 * word +: 32]);
    end
  end

  // March compare
  // The expected value is loaded with each read, which also keeps synthesis from merging the
  // fourteen copies back into one. The data words are all zeros or all ones, so the compare is an
  // AND or an OR of the row.
  always_ff @(posedge clk) begin
    compare_q <= test.march && test_read;
    if (test_read) begin
      expected_q <= test.expected;
    end
    fail_q <= compare_q && (expected_q ? !(&read_data) : |read_data);
  end

  assign test_fail = fail_q;

  // array word
  logic [31:0] masked_word [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_read_word
    assign masked_word[word] = {32{test.word_select[word]}} & read_data[32 * word +: 32];
  end

  always_comb begin
    read_word = '0;
    for (int word = 0; word < WORDS; word++) begin
      read_word = read_word | masked_word[word];
    end
  end

  always_ff @(posedge clk) begin
    capture_q <= !test.march && test_read;
    if (!test.march && test_write) begin
      word_q <= test.word;
    end else if (capture_q) begin
      word_q <= read_word;
    end
  end

  assign test_word = word_q;

endmodule
