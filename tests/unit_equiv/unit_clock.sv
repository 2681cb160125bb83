module unit_clock (
  input  logic global_clock,
  input  logic clk
);

  logic previous;

  initial previous = 1'b1;

  always_ff @(posedge global_clock)
    previous <= clk;

  // clk toggles on every solver step, the waveform that multiclock on needs for the gates' latches
  always_comb
    clk_toggles: assume (clk != previous);

endmodule
