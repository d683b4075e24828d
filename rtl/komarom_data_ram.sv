// Data way macro behind its BIST multiplexer, with the BIST compare and array word beside it.
// A March read is compared here against a registered copy of the expected value, and only a
// registered fail bit goes to the central BIST. An array read keeps the addressed 32-bit word in a
// local register, and an array write merges its word into the row read the cycle before, because
// the macro has no write mask.
module komarom_data_ram
  import komarom_core_pkg::*;
(
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_select,
  input  logic         test_ce,
  input  logic         test_we,
  input  macro_test_t  test,
  output logic         test_fail,
  output logic [31:0]  test_word
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [7:0]   word_select;
  logic         test_read;
  logic         compare_q;
  logic         expected_q;
  logic         fail_q;
  logic         capture_q;
  logic [31:0]  word_q;
  logic [31:0]  read_word;

  // BIST multiplexer
  assign macro_ce = test_select ? test_ce : ce;
  assign macro_we = test_select ? test_we : we;
  assign macro_addr = test_select ? test.row : addr;

  // In test, selected words take the test word and the others the row read the cycle before. The
  // select is written out as an AND-OR, so that each bit maps to one AO222 cell and not to two.
  assign word_select = test.word_select;

  for (genvar word = 0; word < 8; word++) begin : g_write_word
    logic take_word;
    logic take_read;

    assign take_word = test_select && word_select[word];
    assign take_read = test_select && !word_select[word];
    assign macro_wdata[32 * word +: 32] = ({32{take_word}} & test.word) | ({32{take_read}} & rdata[32 * word +: 32])
                                        | ({32{!test_select}} & wdata[32 * word +: 32]);
  end

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // March compare
  assign test_read = test_ce && !test_we;

  // The expected value is loaded with each read, which also keeps synthesis from merging the
  // fourteen copies back into one. The data words are all zeros or all ones, so the compare is an
  // AND or an OR of the row.
  always_ff @(posedge clk) begin
    compare_q <= test.march && test_read;
    if (test_read) begin
      expected_q <= test.expected;
    end
    fail_q <= compare_q && (expected_q ? !(&rdata) : |rdata);
  end

  assign test_fail = fail_q;

  // array word
  always_comb begin
    read_word = '0;
    for (int word = 0; word < 8; word++) begin
      read_word = read_word | ({32{word_select[word]}} & rdata[32 * word +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    capture_q <= !test.march && test_read;
    if (!test.march && test_ce && test_we) begin
      word_q <= test.word;
    end else if (capture_q) begin
      word_q <= read_word;
    end
  end

  assign test_word = word_q;

endmodule
