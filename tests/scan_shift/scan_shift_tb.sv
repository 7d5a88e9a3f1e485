// Shift bench that flushes pseudo-random data through the scan chains of the dcm netlist.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CYCLE_LIMIT = 8192;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] in_history [CYCLE_LIMIT];
  logic [CHAINS-1:0] out_history [CYCLE_LIMIT];
  logic [CHAINS-1:0] middle_history [CYCLE_LIMIT];
  int cycles;
  int seed = 1;

  // Every other input is left open. Each flop takes SI while scan_en is high,
  // and every clock gate is forced open by scan_en, so the open inputs only
  // reach the D pins.
  dcm dut (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (1'b1),
    .apb_rst_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Both clocks run at 100 MHz with apb_clk half a period behind core_clk.
  // The outputs are sampled before the input changes (the state after t
  // cycles) and again between the two rising edges, which shows the clock
  // that moved each scan_out. A chain that crosses from core_clk to apb_clk
  // takes the new value in the same cycle, so it comes out one stage short.
  // Each scan_in flips with a chance of 1 in 16 per cycle. Fully random data
  // toggles half the flops at every edge, and the logic behind them made the
  // run three times slower.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > CYCLE_LIMIT) begin
      $display("scan shift bench: +cycles=N with N from 1 to %0d is needed", CYCLE_LIMIT);
      $finish;
    end

    #10;
    for (int t = 0; t < cycles; t++) begin
      out_history[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        if (($random(seed) & 15) == 0) scan_in[chain] = ~scan_in[chain];
      in_history[t] = scan_in;
      #2.5;
      core_clk = 1'b1;
      apb_clk = 1'b0;
      #2.5;
      middle_history[t] = scan_out;
      #2.5;
      core_clk = 1'b0;
      apb_clk = 1'b1;
      #2.5;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("trace %0d in ", chain);
      for (int t = 0; t < cycles; t++) $write("%b", in_history[t][chain]);
      $write(" out ");
      for (int t = 0; t < cycles; t++) $write("%b", out_history[t][chain]);
      $write(" middle ");
      for (int t = 0; t < cycles; t++) $write("%b", middle_history[t][chain]);
      $write("\n");
    end
    $display("scan shift bench done");
    $finish;
  end

endmodule
