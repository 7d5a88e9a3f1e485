// Reset synchronizer from an active-low pin to an active-high synchronous reset.
module dcm_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  dcm_sync #(.WIDTH(1)) sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n_synced)
  );

  // Test takes the pin directly so that the tester controls reset
  assign reset = scan_mode ? ~reset_n_pin : ~reset_n_synced;

endmodule
