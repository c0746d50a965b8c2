// Clock gate model for formal
module dongola_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg open;

  // Hold the enable while the clock is high, as the kit's latch does
  always @* if (!clk) open = enable | test_enable;

  assign gated_clk = clk & open;

endmodule
