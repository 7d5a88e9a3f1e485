// LVT clock gate for simulation, built on the kit's RVT cell model.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  // The kit ships Verilog for its RVT cells only. The LVT cell has the same
  // function in the Liberty (latch_posedge_precontrol, GCLK = CLK & IQ).
  ICGx1_ASAP7_75t_R rvt (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
