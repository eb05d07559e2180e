`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HEAD_BITS = 2 * 16;
  localparam int MARGIN_BITS = 128;

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] first_q;
  wire  [CHAINS-1:0] last_q;

  wire        slot_strobe;
  wire [2:0]  hop_sel;
  wire [31:0] result_data;
  wire        result_valid;
  wire        result_last;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  pdr dut (
    .core_clk     (test_clk),
    .core_rst_n   (1'b1),
    .lane0_clk    (test_clk),
    .lane0_rst_n  (1'b1),
    .lane1_clk    (test_clk),
    .lane1_rst_n  (1'b1),
    .lane2_clk    (test_clk),
    .lane2_rst_n  (1'b1),
    .lane3_clk    (test_clk),
    .lane3_rst_n  (1'b1),
    .pclk         (test_clk),
    .presetn      (1'b1),
    .lane0_data   (16'h0000),
    .lane1_data   (16'h0000),
    .lane2_data   (16'h0000),
    .lane3_data   (16'h0000),
    .slot_strobe  (slot_strobe),
    .hop_sel      (hop_sel),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_ready (1'b0),
    .paddr        (12'h000),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'h0000_0000),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // first_q and last_q, from the chain report
  `include "scan_taps.svh"

  int unsigned seed = 1;
  int          length [CHAINS];
  int          longest;
  int          pattern_bits;
  int          cycles;
  bit          stimulus [CHAINS][];
  logic        seen [CHAINS][];
  int          tap_errors [CHAINS];

  // xorshift, so that every simulator draws the same bits
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the shortest latency under which the whole pattern is seen, or 0
  function automatic int measured_length(int chain);
    for (int latency = 1; latency + pattern_bits - 1 <= cycles; latency++) begin
      automatic bit match = 1'b1;
      for (int bit_index = 0; bit_index < pattern_bits && match; bit_index++)
        match = seen[chain][latency + bit_index] === logic'(stimulus[chain][bit_index]);
      if (match)
        return latency;
    end
    return 0;
  endfunction

  initial begin
    automatic string failed_chains = "";
    automatic int flops = 0;

    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length given for chain %0d", chain);
      flops += length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_bits = longest + MARGIN_BITS;
    cycles = pattern_bits + longest;

    // walking one, walking zero, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned state = seed * 32'h9e37_79b9 + chain + 1;
      stimulus[chain] = new[pattern_bits];
      seen[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (bit_index < HEAD_BITS / 2)
          stimulus[chain][bit_index] = bit_index == chain;
        else if (bit_index < HEAD_BITS)
          stimulus[chain][bit_index] = bit_index - HEAD_BITS / 2 != chain;
        else
          stimulus[chain][bit_index] = next_random(state) >> 31;
      end
    end

    // shift: drive at the falling edge, strobe at the next falling edge
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle <= pattern_bits ? stimulus[chain][cycle - 1] : 1'b0;
      #20ns test_clk = 1'b1;
      #20ns test_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle <= pattern_bits && first_q[chain] !== logic'(stimulus[chain][cycle - 1]))
          tap_errors[chain]++;
        if (last_q[chain] !== scan_out[chain])
          tap_errors[chain]++;
      end
    end

    // bit i of the pattern must leave exactly length shift cycles after it entered
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = 0;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        automatic int cycle = length[chain] + bit_index;
        if (seen[chain][cycle] !== logic'(stimulus[chain][bit_index])) begin
          if (errors == 0)
            first_error = cycle;
          errors++;
        end
      end
      if (errors == 0 && tap_errors[chain] == 0) begin
        $display("chain %0d  length %0d  pass", chain, length[chain]);
      end else begin
        automatic int latency = measured_length(chain);
        failed_chains = {failed_chains, $sformatf(" %0d", chain)};
        if (errors != 0)
          $display("chain %0d  length %0d  FAIL  %0d of %0d bits differ, first at shift cycle %0d (expected %b, seen %b)",
                   chain, length[chain], errors, pattern_bits, first_error,
                   stimulus[chain][first_error - length[chain]], seen[chain][first_error]);
        if (tap_errors[chain] != 0)
          $display("chain %0d  length %0d  FAIL  %0d strobes where the first or last flop of the report disagrees",
                   chain, length[chain], tap_errors[chain]);
        if (latency != 0)
          $display("chain %0d  the pattern leaves after %0d shift cycles", chain, latency);
        else
          $display("chain %0d  the pattern never leaves whole", chain);
      end
    end

    if (failed_chains == "") begin
      $display("SCAN SHIFT PASS  %0d chains, %0d flops, %0d shift cycles, seed %0d", CHAINS, flops, cycles, seed);
    end else begin
      $display("SCAN SHIFT FAIL  chains%s", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
