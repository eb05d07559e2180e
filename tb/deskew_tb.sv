`timescale 1ns/1ps

module deskew_tb;

  localparam int LANES = 4;
  localparam int MAX_WORDS = 1024;
  localparam int LINE_ROWS = 12;
  localparam int SCENARIO_CYCLES = 400;
  localparam real PERIOD_NS = 8.474;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic        clk;
  logic        rst_n;
  logic [3:0]  lane_empty;
  logic [63:0] lane_head;
  logic [3:0]  lane_in_reset;
  logic [3:0]  overflow_event;
  logic [3:0]  lane_pop;
  logic        row_valid;
  logic [47:0] row_sample;
  logic [3:0]  row_channel;
  logic [4:0]  row_bin;
  logic        row_line;
  logic        row_frame;
  logic        marker_event;
  logic        marker_frame;
  logic        alignment_error;
  logic [1:0]  state;
  logic [7:0]  search_count;

  deskew dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_empty      (lane_empty),
    .lane_head       (lane_head),
    .lane_in_reset   (lane_in_reset),
    .overflow_event  (overflow_event),
    .lane_pop        (lane_pop),
    .row_valid       (row_valid),
    .row_sample      (row_sample),
    .row_channel     (row_channel),
    .row_bin         (row_bin),
    .row_line        (row_line),
    .row_frame       (row_frame),
    .marker_event    (marker_event),
    .marker_frame    (marker_frame),
    .alignment_error (alignment_error),
    .state           (state),
    .search_count    (search_count)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // verdict

  string scenario;
  int failures = 0;
  int scenario_failures;

  function automatic void fail(input string message);
    scenario_failures++;
    if (scenario_failures <= 4) $display("BENCH FAIL marker_overflow: %s: %s (at %0.3f ns)", scenario, message, $realtime);
  endfunction

  // elastic buffer heads: a word's sample holds its row number and lane, so
  // that every popped row shows whether its four words belong together
  logic [15:0] words [LANES][MAX_WORDS];
  int stored;
  int visible [LANES];
  int read_index [LANES];
  bit line_row [MAX_WORDS];
  bit frame_row [MAX_WORDS];
  bit popped [MAX_WORDS];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign lane_empty[n] = read_index[n] >= visible[n];
    assign lane_head[16*n+:16] = words[n][read_index[n] < MAX_WORDS ? read_index[n] : 0];
  end

  always @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (lane_pop[n]) read_index[n] <= read_index[n] + 1;
    end
  end

  function automatic void add_line(input bit frame, input int rows = LINE_ROWS);
    for (int k = 0; k < rows; k++) begin
      for (int n = 0; n < LANES; n++) begin
        words[n][stored] = {frame && k == 0, k == 0, 2'(k), 10'(stored), 2'(n)};
      end
      line_row[stored] = k == 0;
      frame_row[stored] = frame && k == 0;
      popped[stored] = 1'b0;
      stored++;
    end
  endfunction

  // events and rows: an event names the row at the heads in the cycle before
  // it, when it was decided
  int head_row;
  int head_row_before;
  int events [int];
  int events_total;
  int frame_events;
  int marker_pops;
  int frame_pops;
  int rows_popped;
  int last_row;

  always @(negedge clk) begin
    int row;
    head_row_before = head_row;
    head_row = &(~lane_empty) ? int'(lane_head[11:2]) : -1;
    if (rst_n) begin
      if (marker_event) begin
        row = head_row_before;
        events_total++;
        if (marker_frame) frame_events++;
        if (row < 0 || !line_row[row]) begin
          fail($sformatf("line-marker event with no marker row at the heads (row %0d)", row));
        end else begin
          events[row] = events.exists(row) ? events[row] + 1 : 1;
          if (events[row] > 1) fail($sformatf("%0d line-marker events for row %0d", events[row], row));
          if (marker_frame !== frame_row[row]) fail($sformatf("marker_frame %b for row %0d", marker_frame, row));
        end
      end
      if (row_valid) begin
        row = int'(row_sample[11:2]);
        for (int n = 0; n < LANES; n++) begin
          if (row_sample[12*n+:12] !== {10'(row), 2'(n)}) begin
            fail($sformatf("popped row mixes rows: lane 0 row %0d, lane %0d word %03x", row, n, row_sample[12*n+:12]));
          end
        end
        if (row <= last_row) fail($sformatf("row %0d popped after row %0d", row, last_row));
        last_row = row;
        popped[row] = 1'b1;
        rows_popped++;
        if (row_line !== line_row[row] || row_frame !== frame_row[row]) begin
          fail($sformatf("row %0d popped with line %b and frame %b", row, row_line, row_frame));
        end
        if (line_row[row]) begin
          marker_pops++;
          if (frame_row[row]) frame_pops++;
          if (!events.exists(row) || events[row] != 1) begin
            fail($sformatf("marker row %0d popped after %0d line-marker events", row, events.exists(row) ? events[row] : 0));
          end
        end
      end
      if (alignment_error) fail("alignment error");
    end
  end

  // scenario frame

  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic start(input string name);
    scenario = name;
    scenario_failures = 0;
    rst_n = 1'b0;
    overflow_event = '0;
    lane_in_reset = '0;
    stored = 0;
    for (int n = 0; n < LANES; n++) visible[n] = 0;
    events.delete();
    events_total = 0;
    frame_events = 0;
    marker_pops = 0;
    frame_pops = 0;
    rows_popped = 0;
    last_row = -1;
    head_row = -1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < LANES; n++) read_index[n] = 0;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // a one-cycle overflow event of lane 0, driven for the cycle that follows
  task automatic overflow_now();
    overflow_event[0] = 1'b1;
    @(negedge clk);
    overflow_event[0] = 1'b0;
  endtask

  task automatic settle();
    repeat (SCENARIO_CYCLES) @(negedge clk);
  endtask

  // at the end: every row popped but those from 'first' to 'last', which the
  // overflows may drop; a marker row among them may be popped after its one
  // event or dropped after at most one
  task automatic finish(input int first, input int last, input int searches);
    int lost;
    lost = 0;
    for (int row = 0; row < stored; row++) begin
      if (row >= first && row <= last) begin
        if (!popped[row]) lost++;
      end else if (!popped[row]) begin
        fail($sformatf("row %0d was not popped", row));
        break;
      end
    end
    if (search_count != 8'(searches)) fail($sformatf("search count %0d, expected %0d", search_count, searches));
    if (state != LOCKED) fail($sformatf("state %0d at the end", state));
    if (scenario_failures > 0) failures++;
    $display("marker_overflow: %s: search count %0d, %0d rows popped and %0d dropped, %0d marker rows popped (%0d frame), %0d line-marker events (%0d frame)",
             scenario, search_count, rows_popped, lost, marker_pops, frame_pops, events_total, frame_events);
  endtask

  // lanes 0 to 2 wait in the wait state with their markers held, and lane 3
  // shows its words in cycle 'show', so the lock is decided in that cycle and
  // the first locked cycle follows. An overflow event comes 'delay' cycles
  // after the decision, and with 'again' a second one in the first locked
  // cycle of the lock that follows, whichever row it takes.
  task automatic lock_trial(input string name, input int delay, input bit again, input bit together, input int first,
                            input int last, input int searches);
    int show;
    bit seen;
    bit locked_before;
    start(name);
    add_line(1'b1);
    add_line(1'b0);
    add_line(1'b1);
    show = together ? 0 : 6;
    seen = 1'b0;
    locked_before = 1'b0;
    for (int n = 0; n < LANES - 1; n++) visible[n] = together ? 0 : stored;
    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
      if (c == show) for (int n = 0; n < LANES; n++) visible[n] = stored;
      if (c == show && state != (together ? SEARCH : WAIT)) fail($sformatf("state %0d before the lock", state));
      overflow_event[0] = c == show + delay || (again && seen && state == LOCKED && !locked_before);
      if (again && seen && state == LOCKED && !locked_before) again = 1'b0;
      if (c == show + delay) seen = 1'b1;
      locked_before = state == LOCKED;
      @(negedge clk);
    end
    overflow_event = '0;
    finish(first, last, searches);
  endtask

  // every row is in the buffers from the start, so rows pop back to back
  // and the second line's marker row reaches the heads while the slot of the
  // row before it still runs; an overflow event comes 'delay' cycles after
  // that
  task automatic busy_slot_trial(input string name, input int delay);
    int arrival;
    start(name);
    add_line(1'b0);
    add_line(1'b1);
    add_line(1'b0);
    for (int n = 0; n < LANES; n++) visible[n] = stored;
    arrival = -1;
    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
      if (arrival < 0 && state == LOCKED && read_index[0] == LINE_ROWS) arrival = c;
      overflow_event[0] = arrival >= 0 && c == arrival + delay;
      @(negedge clk);
    end
    overflow_event = '0;
    if (arrival < 0) fail("the second marker row never reached the heads");
    finish(delay > 2 ? LINE_ROWS + 1 : LINE_ROWS, 2 * LINE_ROWS - 1, 1);
  endtask

  // an overflow in the first locked cycle, with a lane reset of 'hold'
  // cycles from that cycle or the next: the row is discarded with its event,
  // and the next line's lock raises its own. A first line of one row puts
  // the next line's markers at the heads right after a one-cycle reset.
  task automatic reset_trial(input string name, input int reset_start, input int hold, input int first_rows);
    start(name);
    add_line(1'b1, first_rows);
    add_line(1'b0);
    add_line(1'b1);
    for (int n = 0; n < LANES - 1; n++) visible[n] = stored;
    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
      if (c == 6) for (int n = 0; n < LANES; n++) visible[n] = stored;
      overflow_event[0] = c == 7;
      lane_in_reset[2] = c >= reset_start && c < reset_start + hold;
      @(negedge clk);
    end
    finish(0, first_rows - 1, 1);
  endtask

  // a locked-state overflow while lane 3's marker word is not yet at its
  // head: lanes 0 to 2 show the second line's marker row after the first
  // line has popped, lane 3 shows it only after the overflow and holds it in
  // the wait state until its own overflow (R2-1). The second line goes with
  // no event and no row, and the third line locks after two searches.
  task automatic late_marker_trial(input string name);
    start(name);
    add_line(1'b0);
    add_line(1'b1);
    add_line(1'b0);
    for (int n = 0; n < LANES - 1; n++) visible[n] = 2 * LINE_ROWS;
    visible[3] = LINE_ROWS;
    for (int c = 0; c < SCENARIO_CYCLES; c++) begin
      if (c == 50 && (state != LOCKED || read_index[0] != LINE_ROWS)) fail("the second line's marker row is not waiting at the heads");
      if (c == 60) visible[3] = 2 * LINE_ROWS;
      if (c == 80) for (int n = 0; n < LANES; n++) visible[n] = stored;
      overflow_event[0] = c == 50;
      overflow_event[3] = c == 65;
      @(negedge clk);
    end
    overflow_event = '0;
    if (events.exists(LINE_ROWS)) fail($sformatf("line-marker event for row %0d, which never stood at every head", LINE_ROWS));
    for (int row = LINE_ROWS; row < 2 * LINE_ROWS; row++) begin
      if (popped[row]) begin
        fail($sformatf("row %0d of the line that met the overflow was popped", row));
        break;
      end
    end
    finish(LINE_ROWS, 2 * LINE_ROWS - 1, 2);
  endtask

  initial begin : main
    rst_n = 1'b0;
    overflow_event = '0;
    lane_in_reset = '0;
    cycle = 0;

    // first lock on a frame-marker row
    lock_trial("overflow in the lock's own cycle, from search", 0, 1'b0, 1'b1, -1, -1, 0);
    lock_trial("overflow in the first locked cycle", 1, 1'b0, 1'b0, 0, LINE_ROWS - 1, 1);
    lock_trial("overflow in the first locked cycle, from search", 1, 1'b0, 1'b1, 0, LINE_ROWS - 1, 1);
    lock_trial("overflow in the first locked cycle of two locks in turn", 1, 1'b1, 1'b0, 0, 2 * LINE_ROWS - 1, 2);
    lock_trial("overflow in the cycle after the marker row popped", 2, 1'b0, 1'b0, 1, LINE_ROWS - 1, 1);

    // marker row behind a busy row slot, in the locked state
    busy_slot_trial("busy slot: overflow as the marker row reaches the heads", 0);
    busy_slot_trial("busy slot: overflow one cycle after the marker row reached the heads", 1);
    busy_slot_trial("busy slot: overflow in the slot's last cycle, the marker row's pop cycle", 2);
    busy_slot_trial("busy slot: overflow in the cycle after the marker row popped", 3);

    // a lane reset with the overflow or before the relock
    reset_trial("overflow and a lane reset in the first locked cycle", 7, 2, LINE_ROWS);
    reset_trial("overflow in the first locked cycle, then a lane reset", 8, 2, LINE_ROWS);
    reset_trial("overflow and a one-cycle lane reset in the first locked cycle of a one-row line", 7, 1, 1);

    // a marker row that one lane has not shown yet
    late_marker_trial("overflow while lane 3's marker is not yet at its head");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL marker_overflow: %0d scenarios failed", failures);
      $error("%0d scenarios failed", failures);
    end
    $finish;
  end

endmodule
