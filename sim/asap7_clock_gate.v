// Behavioural model of the kit's integrated clock gate, for our own simulations.

// Edges of every instance's gated clock, read and cleared by a testbench
package asap7_clock_gate_record;

  string names   [$];
  bit    clocked [$];

  function automatic int enroll(string name);
    names.push_back(name);
    clocked.push_back(1'b0);
    return names.size() - 1;
  endfunction

endpackage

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

  // EDGE RECORD
  int index;

  initial index = asap7_clock_gate_record::enroll($sformatf("%m"));

  always @(posedge GCLK)
    asap7_clock_gate_record::clocked[index] = 1'b1;

endmodule
