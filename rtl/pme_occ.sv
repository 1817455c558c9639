module pme_occ (
  input  logic       pll_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       test_scan_enable,
  input  logic [1:0] capture_pulses,
  input  logic       capture_select,
  output logic       clk_out
);

  // pll cycles between the synchronized fall of scan enable and the burst
  localparam int SETTLE_CYCLES = 8;

  localparam logic [1:0] ARMED = 2'd0;
  localparam logic [1:0] SETTLE = 2'd1;
  localparam logic [1:0] BURST = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0] state_q;
  logic [2:0] settle_count_q;
  logic [1:0] pulse_count_q;
  logic       burst_active_q;
  logic       test_mode_sync;
  logic       scan_enable_sync;
  logic       burst_enable;
  logic       gated_clk;
  logic       scan_select;

  pme_sync u_test_mode_sync (
    .clk (pll_clk),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  pme_sync u_scan_enable_sync (
    .clk (pll_clk),
    .d   (test_scan_enable),
    .q   (scan_enable_sync)
  );

  // capture sequencer
  // test_mode low holds the sequencer in DONE, so it is known before test mode
  // starts without a reset that the tester could pulse during a burst. DONE
  // keeps the gate shut until scan enable rises and falls again.
  always_ff @(posedge pll_clk) begin
    if (!test_mode_sync) begin
      state_q <= DONE;
      settle_count_q <= '0;
      pulse_count_q <= '0;
      burst_active_q <= 1'b0;
    end else if (scan_enable_sync) begin
      state_q <= ARMED;
      burst_active_q <= 1'b0;
    end else begin
      case (state_q)
        ARMED: begin
          state_q <= SETTLE;
          settle_count_q <= '0;
          burst_active_q <= 1'b0;
        end
        SETTLE: begin
          settle_count_q <= settle_count_q + 3'd1;
          if (settle_count_q == 3'(SETTLE_CYCLES - 1)) begin
            if (capture_select) begin
              state_q <= BURST;
            end else begin
              state_q <= DONE;
            end
            burst_active_q <= capture_select;
            pulse_count_q <= capture_pulses;
          end else begin
            burst_active_q <= 1'b0;
          end
        end
        BURST: begin
          pulse_count_q <= pulse_count_q - 2'd1;
          if (pulse_count_q == 2'd0) begin
            state_q <= DONE;
            burst_active_q <= 1'b0;
          end
        end
        default: begin
          burst_active_q <= 1'b0;
        end
      endcase
    end
  end

  // burst gate
  // the gate latch follows its enable only while pll_clk is low, so a
  // burst_active_q set at edge n and cleared at edge n+k passes whole pulses at
  // edges n+1 to n+k.
  assign burst_enable = ~test_mode | burst_active_q;

  ICGx1_ASAP7_75t_R u_burst_gate (
    .CLK  (pll_clk),
    .ENA  (burst_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  // shift clock select
  assign scan_select = test_mode & test_scan_enable;

  pme_clock_mux u_clock_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (scan_select),
    .clk_out (clk_out)
  );

endmodule
