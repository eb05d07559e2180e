`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 4;
  localparam int CHANNELS = 16;
  localparam int LINE_WORDS = CHANNELS;
  localparam int FRAME_LINES = 8;
  localparam int REPORT_LIMIT = 10;
  localparam int APB_WAIT_LIMIT = 200;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME = 12'h00c;
  localparam logic [11:0] ADDRESS_SLOT = 12'h010;
  localparam logic [11:0] ADDRESS_HOP_FREQ = 12'h020;
  localparam logic [11:0] ADDRESS_CORE_STATUS = 12'h040;
  localparam logic [11:0] ADDRESS_RESULT_STATUS = 12'h044;
  localparam logic [11:0] ADDRESS_LOOP_STATUS = 12'h048;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h050;
  localparam logic [11:0] ADDRESS_WIN_ADDR = 12'h060;
  localparam logic [11:0] ADDRESS_WIN_DATA = 12'h064;

  logic             core_clk;
  logic [LANES-1:0] lane_clk;
  logic             pclk;

  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             presetn;

  logic [15:0]      lane_data [LANES];
  logic             result_ready;
  logic [11:0]      paddr;
  logic             psel;
  logic             penable;
  logic             pwrite;
  logic [31:0]      pwdata;
  logic             test_mode;
  logic             scan_en;
  logic [7:0]       scan_in;

  wire              slot_strobe;
  wire [2:0]        hop_sel;
  wire [31:0]       result_data;
  wire              result_valid;
  wire              result_last;
  wire [31:0]       prdata;
  wire              pready;
  wire              pslverr;
  wire [7:0]        scan_out;

`ifdef EB_DEPTH
  `define DUT_PARAMETERS #(.EB_DEPTH(`EB_DEPTH))
`else
  `define DUT_PARAMETERS
`endif

  pdr `DUT_PARAMETERS dut (
    .lane0_clk    (lane_clk[0]),
    .lane1_clk    (lane_clk[1]),
    .lane2_clk    (lane_clk[2]),
    .lane3_clk    (lane_clk[3]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane0_data   (lane_data[0]),
    .lane1_data   (lane_data[1]),
    .lane2_data   (lane_data[2]),
    .lane3_data   (lane_data[3]),
    .slot_strobe  (slot_strobe),
    .hop_sel      (hop_sel),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_ready (result_ready),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function automatic int plusarg_number(string name, int default_value);
    int value;
    return $value$plusargs({name, "=%d"}, value) ? value : default_value;
  endfunction

  function automatic string plusarg_text(string name);
    string value;
    return $value$plusargs({name, "=%s"}, value) ? value : "";
  endfunction

  string       skip_reset = plusarg_text("skip_reset");
  int          run_ns = plusarg_number("run_ns", 60000);
  int unsigned seed = plusarg_number("seed", 1);
  bit          checking = 1'b0;
  realtime     check_start;

  int          unknowns = 0;
  int          unknown_samples [string];
  logic [31:0] unknown_bits [string];
  realtime     unknown_first [string];
  realtime     unknown_last [string];

  int core_cycles = 0;
  int pclk_cycles = 0;
  int result_words = 0;
  int packets = 0;
  int strobes = 0;
  int reads = 0;
  int writes = 0;
  int stalled_transfers = 0;

  // xorshift, so that every simulator draws the same values
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("%t  unknown %s = %h", $realtime, name, value);
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        unknown_bits[name] = '0;
        unknown_first[name] = $realtime;
      end
      unknown_samples[name]++;
      unknown_last[name] = $realtime;
      for (int i = 0; i < 32; i++)
        if ($isunknown(value[i]))
          unknown_bits[name][i] = 1'b1;
    end
  endfunction

  // clocks at their nominal periods, lanes at their own phases
  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_clk = 1'b0;
    forever #4.237ns core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1ns;
    forever #10ns pclk = ~pclk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      lane_clk[lane] = 1'b0;
      #(1.3ns + lane * 6.9ns);
      forever begin
        #13.888ns lane_clk[lane] = 1'b1;
        #13.889ns lane_clk[lane] = 1'b0;
      end
    end

    // lines of LINE_WORDS words, FRAME_LINES lines a frame, valid 4 ns after the edge
    initial begin
      automatic int unsigned state = seed * 32'h9e37_79b9 + lane + 1;
      automatic int word = 0;
      automatic int line = 0;
      lane_data[lane] = 16'h0000;
      forever begin
        @(posedge lane_clk[lane]);
        #4ns;
        lane_data[lane] = {line == 0 && word == 0, word == 0, 2'(word % 16), 12'(next_random(state))};
        word++;
        if (word == LINE_WORDS) begin
          word = 0;
          line = (line + 1) % FRAME_LINES;
        end
      end
    end
  end

  // every reset low from time zero, released apart, unless one is skipped
  initial begin
    core_rst_n = skip_reset != "core_rst_n" ? 1'b0 : 1'b1;
    presetn = skip_reset != "presetn" ? 1'b0 : 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = skip_reset != $sformatf("lane%0d_rst_n", lane) ? 1'b0 : 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    result_ready = 1'b1;
    paddr = 12'h000;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'h0000_0000;
  end

  initial begin
    #(4 * 27.777ns);
    for (int lane = 0; lane < LANES; lane++) begin
      #3.3ns lane_rst_n[lane] = 1'b1;
    end
    check_start = $realtime;
    checking = 1'b1;
  end

  initial begin
    #(6 * 20ns + 7.7ns) presetn = 1'b1;
  end

  initial begin
    #(16 * 8.474ns + 2.1ns) core_rst_n = 1'b1;
  end

  // receiver ready three cycles in four
  initial begin
    automatic int unsigned state = seed * 32'h85eb_ca6b + 7;
    forever begin
      @(posedge core_clk);
      #1ns result_ready = next_random(state) % 4 != 0;
    end
  end

  // outputs are sampled mid-cycle, away from every edge
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      check_known("slot_strobe", 32'(slot_strobe));
      check_known("hop_sel", 32'(hop_sel));
      check_known("result_valid", 32'(result_valid));
      check_known("result_last", 32'(result_last));
      // scan_out is not checked: in the functional mode each scan output shows
      // the last flip-flop of its chain, which may hold data that no reset
      // defines (on the release layout chain 0 ends on template SRAM read data,
      // which simulation starts unknown until the template is learned)
      if (result_valid === 1'b1) begin
        check_known("result_data", result_data);
        if (result_ready === 1'b1) begin
          result_words++;
          if (result_last === 1'b1)
            packets++;
        end
      end
      if (slot_strobe === 1'b1)
        strobes++;
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_cycles++;
      check_known("pready", 32'(pready));
      check_known("pslverr", 32'(pslverr));
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    automatic int wait_cycles = 0;
    @(posedge pclk);
    #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1ns penable = 1'b1;
    @(negedge pclk);
    while (pready !== 1'b1 && wait_cycles < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (pready !== 1'b1) begin
      stalled_transfers++;
      $display("%t  transfer to %h never completed", $realtime, address);
    end else if (write) begin
      writes++;
    end else begin
      reads++;
      check_known($sformatf("prdata of %h", address), prdata);
    end
    @(posedge pclk);
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // short frames and windows, so that packets leave within the run
  initial begin
    automatic int word = 0;
    #(300ns);
    apb_transfer(1'b0, ADDRESS_ID, 32'h0);
    for (int entry = 0; entry < 8; entry++)
      apb_transfer(1'b1, ADDRESS_HOP_FREQ + 12'(4 * entry), 32'h0001_0000 * (entry + 1) + 32'h0123);
    apb_transfer(1'b1, ADDRESS_FRAME, FRAME_LINES);
    apb_transfer(1'b1, ADDRESS_SLOT, 32'h0000_0201);

    // the SRAMs start unknown, so the words of phase bin 0 that these lines use get a value
    for (int lane = 0; lane < LANES; lane++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        apb_transfer(1'b1, ADDRESS_WIN_ADDR, 32'(lane * 512 + channel * 32));
        apb_transfer(1'b1, ADDRESS_WIN_DATA, 32'h8000 + 32'(lane * 256 + channel));
      end
    end
    apb_transfer(1'b1, ADDRESS_CTRL, 32'h0000_0007);

    forever begin
      apb_transfer(1'b0, ADDRESS_CTRL, 32'h0);
      apb_transfer(1'b0, ADDRESS_CORE_STATUS, 32'h0);
      apb_transfer(1'b0, ADDRESS_RESULT_STATUS, 32'h0);
      apb_transfer(1'b0, ADDRESS_LOOP_STATUS, 32'h0);
      apb_transfer(1'b0, ADDRESS_EVENTS, 32'h0);
      apb_transfer(1'b1, ADDRESS_WIN_ADDR, 32'((word % LANES) * 512 + (word / LANES % CHANNELS) * 32));
      apb_transfer(1'b0, ADDRESS_WIN_DATA, 32'h0);
      word++;
      repeat (40) @(posedge pclk);
    end
  end

  initial begin
    #(run_ns * 1ns);
    $display("checked %.1f us after reset: %0d core cycles, %0d pclk cycles, %0d strobes, %0d packets (%0d words), %0d reads, %0d writes",
             ($realtime - check_start) / 1us, core_cycles, pclk_cycles, strobes, packets, result_words, reads, writes);
    if (skip_reset != "")
      $display("%s never asserted", skip_reset);
    if (unknowns == 0 && stalled_transfers == 0 && reads > 0 && packets > 0) begin
      $display("RESET X PASS");
    end else begin
      foreach (unknown_samples[name])
        $display("unknown %s in %0d samples from %t to %t, bits %h", name, unknown_samples[name],
                 unknown_first[name], unknown_last[name], unknown_bits[name]);
      if (stalled_transfers > 0)
        $display("%0d transfers never completed", stalled_transfers);
      if (reads == 0 || packets == 0)
        $display("no read data or no packet was checked");
      $display("RESET X FAIL");
      $error("reset x check failed");
    end
    $finish;
  end

endmodule
