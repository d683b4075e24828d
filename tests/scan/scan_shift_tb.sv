// Scan shift through the sixteen chains of a gate netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic                test_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Icarus misreads a variable bit select of an array word, so each chain keeps its own bits.
  logic                stimulus [0:CHAINS-1][0:MAX_CYCLES-1];
  logic                response [0:CHAINS-1][0:MAX_CYCLES-1];

  // Resets are held inactive; in test_mode they reach the registers straight from the pins.
  komarom_bank dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b1),
    .test_clk   (test_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycles;
  int scan_flops;
  int seed;
  int failures = 0;
  int chained = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL: +cycles and +scan_flops are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // shift, one random bit a chain each cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = $urandom % 2;
        scan_in[chain] = stimulus[chain][cycle];
      end
      #5 test_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #1 test_clk = 1'b0;
    end

    // Flops start at X, so the first known bit gives the chain's length. Each flop inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int length;
      int misses;
      logic expected;
      first = -1;
      for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
        if (response[chain][cycle] === 1'b0 || response[chain][cycle] === 1'b1) first = cycle;
      end
      if (first < 0 || cycles - first < 64) begin
        $display("FAIL: chain %0d gives no known data within %0d cycles", chain, cycles);
        failures++;
        continue;
      end
      length = first + 1;
      misses = 0;
      for (int cycle = first; cycle < cycles; cycle++) begin
        expected = stimulus[chain][cycle - first] ^ length[0];
        if (response[chain][cycle] !== expected) begin
          if (misses < 5) begin
            $display("FAIL: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     response[chain][cycle], expected);
          end
          misses++;
        end
      end
      if (misses) failures++;
      chained += length;
      $display("chain %0d: %0d flops, %0d bits checked, %0d misses", chain, length, cycles - first, misses);
    end

    // Every scan flop of the netlist must sit on a chain.
    if (chained != scan_flops) begin
      $display("FAIL: the chains hold %0d flops, the netlist %0d scan flops", chained, scan_flops);
      failures++;
    end
    if (failures) begin
      $display("SCAN FAIL: %0d chain faults", failures);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, chained, cycles);
    end
    $finish;
  end

endmodule
