`timescale 1ns/1ps

module pme_occ_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real XBAR_PERIOD = 0.8;
  localparam real SCAN_PERIOD = 10.0;
  localparam real TOLERANCE = 0.001;

  // both PLL clocks rise together every 4 ns, so offsets from that point
  // sweep the phase of each
  localparam real ALIGN = 4.0;
  localparam real PHASE_STEP = 0.1;
  localparam int PHASE_COUNT = 40;

  // covers the synchronizer, the settle count and a burst of four with margin
  localparam real CAPTURE_WAIT = 40.0;

  localparam int CORE = 0;
  localparam int XBAR = 1;

  logic       clk_core = 1'b1;
  logic       clk_xbar = 1'b1;
  logic       clk_scan = 1'b0;
  logic       test_mode = 1'b0;
  logic       test_scan_enable = 1'b0;
  logic [1:0] test_capture_pulses = 2'd0;
  logic       test_capture_xbar = 1'b0;
  logic       core_clk_out;
  logic       xbar_clk_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(XBAR_PERIOD / 2.0) clk_xbar = ~clk_xbar;

`ifdef OCC_NETLIST
  // the controllers' cells as tests/occ_cells.py takes them from the final netlist
  pme_occ_core_cells u_occ_core (
    .clk_core            (clk_core),
    .clk_xbar            (clk_xbar),
    .clk_scan            (clk_scan),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_capture_pulses (test_capture_pulses),
    .test_capture_xbar   (test_capture_xbar),
    .clk_out             (core_clk_out)
  );

  pme_occ_xbar_cells u_occ_xbar (
    .clk_core            (clk_core),
    .clk_xbar            (clk_xbar),
    .clk_scan            (clk_scan),
    .test_mode           (test_mode),
    .test_scan_enable    (test_scan_enable),
    .test_capture_pulses (test_capture_pulses),
    .test_capture_xbar   (test_capture_xbar),
    .clk_out             (xbar_clk_out)
  );
`else
  pme_occ u_occ_core (
    .pll_clk          (clk_core),
    .scan_clk         (clk_scan),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .capture_pulses   (test_capture_pulses),
    .capture_select   (~test_capture_xbar),
    .clk_out          (core_clk_out)
  );

  pme_occ u_occ_xbar (
    .pll_clk          (clk_xbar),
    .scan_clk         (clk_scan),
    .test_mode        (test_mode),
    .test_scan_enable (test_scan_enable),
    .capture_pulses   (test_capture_pulses),
    .capture_select   (test_capture_xbar),
    .clk_out          (xbar_clk_out)
  );
`endif

  // results

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0.3f ns", name, $realtime);
    end
  endtask

  // clock output monitor

  real period [0:1];
  real last_edge [0:1];
  real last_rise [0:1];
  bit  edge_seen [0:1];
  int  rises [0:1];
  int  glitches [0:1];
  int  unknowns [0:1];
  int  spacing_errors [0:1];
  int  window_rises [0:1];
  bit  capture_window = 1'b0;
  bit  watch_unknown = 1'b0;

  initial begin
    period[CORE] = CORE_PERIOD;
    period[XBAR] = XBAR_PERIOD;
    for (int d = 0; d < 2; d++) begin
      edge_seen[d] = 1'b0;
      rises[d] = 0;
      glitches[d] = 0;
      unknowns[d] = 0;
      spacing_errors[d] = 0;
      window_rises[d] = 0;
    end
  end

  // every high and low phase of clk_out must last at least half a PLL period,
  // and shift phases are longer, so one limit serves every mode
  task automatic clock_edge(input int d, input logic level);
    real now;
    now = $realtime;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (watch_unknown) begin
        unknowns[d]++;
      end
      return;
    end
    if (edge_seen[d] && now - last_edge[d] < period[d] / 2.0 - TOLERANCE) begin
      glitches[d]++;
      $display("glitch on %s clk_out: %0.3f ns phase ending at %0.3f ns",
               d == CORE ? "core" : "xbar", now - last_edge[d], now);
    end
    edge_seen[d] = 1'b1;
    last_edge[d] = now;
    if (level === 1'b1) begin
      rises[d]++;
      if (capture_window) begin
        if (window_rises[d] > 0 && (now - last_rise[d] > period[d] + TOLERANCE
                                    || now - last_rise[d] < period[d] - TOLERANCE)) begin
          spacing_errors[d]++;
        end
        window_rises[d]++;
      end
      last_rise[d] = now;
    end
  endtask

  always @(core_clk_out) clock_edge(CORE, core_clk_out);
  always @(xbar_clk_out) clock_edge(XBAR, xbar_clk_out);

  // burst table, by controller and burst setting

  int table_captures [0:1][1:4];
  int table_expected [0:1][1:4];
  int table_seen [0:1][1:4];
  int table_other [0:1][1:4];
  int table_glitches [0:1][1:4];
  int func_entries = 0;
  int func_glitches = 0;

  initial begin
    for (int d = 0; d < 2; d++) begin
      for (int b = 1; b <= 4; b++) begin
        table_captures[d][b] = 0;
        table_expected[d][b] = 0;
        table_seen[d][b] = 0;
        table_other[d][b] = 0;
        table_glitches[d][b] = 0;
      end
    end
  end

  task automatic print_table();
    $display("controller  burst  captures  pulses_expected  pulses_seen  other_pulses  glitches");
    for (int d = 0; d < 2; d++) begin
      for (int b = 1; b <= 4; b++) begin
        $display("%-10s  %5d  %8d  %15d  %11d  %12d  %8d", d == CORE ? "u_occ_core" : "u_occ_xbar", b,
                 table_captures[d][b], table_expected[d][b], table_seen[d][b], table_other[d][b],
                 table_glitches[d][b]);
      end
    end
    $display("functional entries %0d, glitches %0d", func_entries, func_glitches);
  endtask

  // functional pass-through sampling

  bit func_check = 1'b0;
  int func_mismatches [0:1];
  int pll_rises [0:1];

  initial begin
    pll_rises[CORE] = 0;
    pll_rises[XBAR] = 0;
  end

  always @(posedge clk_core) pll_rises[CORE]++;
  always @(posedge clk_xbar) pll_rises[XBAR]++;

  always @(clk_core) begin
    if (func_check) begin
      #(TOLERANCE);
      if (core_clk_out !== clk_core) begin
        func_mismatches[CORE]++;
      end
    end
  end

  always @(clk_xbar) begin
    if (func_check) begin
      #(TOLERANCE);
      if (xbar_clk_out !== clk_xbar) begin
        func_mismatches[XBAR]++;
      end
    end
  end

  // tester actions

  int shift_mismatches = 0;

  task automatic wait_aligned(input real offset);
    real target;
    target = $rtoi($realtime / ALIGN + 1.0) * ALIGN + offset;
    while (target < $realtime + TOLERANCE) begin
      target += ALIGN;
    end
    #(target - $realtime);
  endtask

  // the tester holds clk_scan low whenever test_scan_enable changes
  task automatic shift(input int count, input string name);
    int core_before;
    int xbar_before;
    int glitch_before;
    core_before = rises[CORE];
    xbar_before = rises[XBAR];
    glitch_before = glitches[CORE] + glitches[XBAR];
    shift_mismatches = 0;
    for (int i = 0; i < count; i++) begin
      clk_scan = 1'b1;
      #(TOLERANCE);
      if (core_clk_out !== 1'b1 || xbar_clk_out !== 1'b1) begin
        shift_mismatches++;
      end
      #(SCAN_PERIOD / 2.0 - TOLERANCE);
      clk_scan = 1'b0;
      #(TOLERANCE);
      if (core_clk_out !== 1'b0 || xbar_clk_out !== 1'b0) begin
        shift_mismatches++;
      end
      #(SCAN_PERIOD / 2.0 - TOLERANCE);
    end
    check(shift_mismatches == 0
          && rises[CORE] - core_before == count
          && rises[XBAR] - xbar_before == count
          && glitches[CORE] + glitches[XBAR] == glitch_before,
          $sformatf("%s: clk_scan passes to both controllers", name));
  endtask

  // capture burst

  task automatic capture(input int pulses, input bit on_xbar, input real fall_offset,
                         input real rise_offset);
    int selected;
    int other;
    int rises_before [0:1];
    int glitches_before [0:1];
    int spacing_before [0:1];
    string name;
    selected = on_xbar ? XBAR : CORE;
    other = on_xbar ? CORE : XBAR;
    name = $sformatf("capture %s burst %0d fall %0.3f rise %0.3f",
                     on_xbar ? "xbar" : "core", pulses, fall_offset, rise_offset);

    test_capture_pulses = 2'(pulses - 1);
    test_capture_xbar = on_xbar;
    shift(2, name);

    for (int d = 0; d < 2; d++) begin
      rises_before[d] = rises[d];
      glitches_before[d] = glitches[d];
      spacing_before[d] = spacing_errors[d];
      window_rises[d] = 0;
    end

    wait_aligned(fall_offset);
    test_scan_enable = 1'b0;
    capture_window = 1'b1;
    #(CAPTURE_WAIT);
    wait_aligned(rise_offset);
    test_scan_enable = 1'b1;
    #(SCAN_PERIOD);
    capture_window = 1'b0;

    table_captures[selected][pulses]++;
    table_expected[selected][pulses] += pulses;
    table_seen[selected][pulses] += rises[selected] - rises_before[selected];
    table_other[selected][pulses] += rises[other] - rises_before[other];
    table_glitches[selected][pulses] += glitches[CORE] - glitches_before[CORE] + glitches[XBAR] - glitches_before[XBAR];

    check(rises[selected] - rises_before[selected] == pulses,
          $sformatf("%s: %0d pulses on the selected domain (got %0d)", name, pulses,
                    rises[selected] - rises_before[selected]));
    check(rises[other] - rises_before[other] == 0,
          $sformatf("%s: no pulse on the other domain (got %0d)", name,
                    rises[other] - rises_before[other]));
    check(spacing_errors[selected] == spacing_before[selected],
          $sformatf("%s: burst pulses one PLL period apart", name));
    check(glitches[CORE] == glitches_before[CORE] && glitches[XBAR] == glitches_before[XBAR],
          $sformatf("%s: no glitch", name));
  endtask

  // functional mode entry

  task automatic check_func(input string name, input int glitch_before);
    int pll_before [0:1];
    int out_before [0:1];

    // the gate latch may swallow the first PLL cycle after test_mode falls
    #(3.0);
    for (int d = 0; d < 2; d++) begin
      func_mismatches[d] = 0;
      out_before[d] = rises[d];
      pll_before[d] = pll_rises[d];
    end
    func_check = 1'b1;
    #(20.0);
    func_check = 1'b0;
    #(TOLERANCE * 2.0);
    check(func_mismatches[CORE] == 0
          && rises[CORE] - out_before[CORE] == pll_rises[CORE] - pll_before[CORE],
          $sformatf("%s: clk_core passes", name));
    check(func_mismatches[XBAR] == 0
          && rises[XBAR] - out_before[XBAR] == pll_rises[XBAR] - pll_before[XBAR],
          $sformatf("%s: clk_xbar passes", name));
    check(glitches[CORE] + glitches[XBAR] == glitch_before,
          $sformatf("%s: no glitch", name));
    func_entries++;
    func_glitches += glitches[CORE] + glitches[XBAR] - glitch_before;
  endtask

  // test mode is entered with scan enable low, so the gate closes before the
  // multiplexer moves to clk_scan
  task automatic leave_func(input real offset);
    wait_aligned(offset);
    test_mode = 1'b1;
    #(3.0);
    wait_aligned(offset);
    test_scan_enable = 1'b1;
    #(3.0);
  endtask

  task automatic func_from_shift(input real offset, input bit on_xbar);
    int glitch_before;
    string name;
    name = $sformatf("func from shift, offset %0.3f", offset);
    test_capture_xbar = on_xbar;
    shift(2, name);
    glitch_before = glitches[CORE] + glitches[XBAR];
    wait_aligned(offset);
    test_mode = 1'b0;
    test_scan_enable = 1'b0;
    check_func(name, glitch_before);
    leave_func(offset);
  endtask

  task automatic func_from_capture(input real delay, input bit on_xbar, input int pulses);
    int glitch_before;
    string name;
    name = $sformatf("func from capture %s burst %0d, %0.3f ns after scan enable falls",
                     on_xbar ? "xbar" : "core", pulses, delay);
    test_capture_pulses = 2'(pulses - 1);
    test_capture_xbar = on_xbar;
    shift(2, name);
    glitch_before = glitches[CORE] + glitches[XBAR];
    wait_aligned(0.0);
    test_scan_enable = 1'b0;
    #(delay);
    test_mode = 1'b0;
    check_func(name, glitch_before);
    leave_func(0.3);
  endtask

  // test mode left in capture
  // test_mode low holds each sequencer in DONE, so once it rises again no
  // pulse may come until scan enable has risen and fallen

  task automatic capture_cut(input int pulses, input bit on_xbar, input real delay,
                             input real low_time);
    int selected;
    int other;
    int rises_before [0:1];
    int pll_before [0:1];
    int glitch_before;
    int unknown_before;
    string name;
    selected = on_xbar ? XBAR : CORE;
    other = on_xbar ? CORE : XBAR;
    name = $sformatf("capture %s burst %0d cut %0.3f ns after scan enable falls, test_mode low %0.3f ns",
                     on_xbar ? "xbar" : "core", pulses, delay, low_time);

    test_capture_pulses = 2'(pulses - 1);
    test_capture_xbar = on_xbar;
    shift(2, name);
    glitch_before = glitches[CORE] + glitches[XBAR];
    unknown_before = unknowns[CORE] + unknowns[XBAR];

    // burst up to the cut
    for (int d = 0; d < 2; d++) begin
      rises_before[d] = rises[d];
    end
    wait_aligned(0.1);
    test_scan_enable = 1'b0;
    #(delay);
    test_mode = 1'b0;
    check(rises[selected] - rises_before[selected] <= pulses,
          $sformatf("%s: at most %0d pulses before the cut (got %0d)", name, pulses,
                    rises[selected] - rises_before[selected]));
    check(rises[other] == rises_before[other],
          $sformatf("%s: no pulse on the other domain before the cut", name));

    // functional clocks while test_mode is low
    for (int d = 0; d < 2; d++) begin
      rises_before[d] = rises[d];
      pll_before[d] = pll_rises[d];
    end
    #(low_time);
    test_mode = 1'b1;
    check(rises[CORE] - rises_before[CORE] <= pll_rises[CORE] - pll_before[CORE]
          && rises[XBAR] - rises_before[XBAR] <= pll_rises[XBAR] - pll_before[XBAR],
          $sformatf("%s: no pulse beyond the PLL clocks while test_mode is low", name));

    // quiet until scan enable rises
    for (int d = 0; d < 2; d++) begin
      rises_before[d] = rises[d];
    end
    #(CAPTURE_WAIT);
    check(rises[CORE] == rises_before[CORE] && rises[XBAR] == rises_before[XBAR],
          $sformatf("%s: no pulse after test_mode rises (got %0d core, %0d xbar)", name,
                    rises[CORE] - rises_before[CORE], rises[XBAR] - rises_before[XBAR]));
    check(glitches[CORE] + glitches[XBAR] == glitch_before, $sformatf("%s: no glitch", name));
    check(unknowns[CORE] + unknowns[XBAR] == unknown_before, $sformatf("%s: clk_out known", name));

    // next burst
    wait_aligned(0.0);
    test_scan_enable = 1'b1;
    #(3.0);
    capture(pulses, on_xbar, 0.2, ALIGN - 0.3);
  endtask

  // sequence

  initial begin
    // power-up in func, with the controller registers in no known state
    #(2.0);
    watch_unknown = 1'b1;
    check_func("func from power-up", 0);
    check(unknowns[CORE] == 0 && unknowns[XBAR] == 0, "func from power-up: clk_out known");
    leave_func(0.0);
    check(unknowns[CORE] == 0 && unknowns[XBAR] == 0, "test mode from func: clk_out known");

    for (int pulses = 1; pulses <= 4; pulses++) begin
      for (int xbar = 0; xbar < 2; xbar++) begin
        for (int k = 0; k < PHASE_COUNT; k++) begin
          capture(pulses, xbar[0],
                  k * PHASE_STEP + (k % 3 - 1) * TOLERANCE,
                  ALIGN - PHASE_STEP - k * PHASE_STEP + (k % 3 - 1) * TOLERANCE);
        end
      end
    end

    for (int k = 0; k < PHASE_COUNT; k++) begin
      func_from_shift(k * PHASE_STEP, k[0]);
    end

    for (int k = 0; k < 60; k++) begin
      func_from_capture(k * 0.37, k[0], 4 - k % 4);
    end

    // test_mode low for three clk_core cycles, the sequencer's latency, and for
    // four, the stated minimum
    for (int k = 0; k < 32; k++) begin
      capture_cut(4 - k % 4, k[2], 1.03 + k * 0.45, k[3] ? 4.0 : 3.0);
    end

    shift(2, "final shift");
    check(unknowns[CORE] == 0 && unknowns[XBAR] == 0, "clk_out never unknown after power-up");

    print_table();
    $display("occ_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
