module unit_clock (
  input  logic global_clock,
  input  logic clk
);

  logic previous;

  initial previous = 1'b1;

  always_ff @(posedge global_clock)
    previous <= clk;

  // clk is a port held to toggle on every solver step: jobs with multiclock on need that waveform, and jobs that
  // make the clock gates into load enables need clk to be a port and drop this assumption
  always_comb
    clk_toggles: assume (clk != previous);

endmodule
