// Behavioural model of the kit's integrated clock gate, for our own simulations.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
