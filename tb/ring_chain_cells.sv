// Behavioural model of the sky130hd clock gate, for RTL simulation of the ring bench
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Enable latched while the clock is low
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
