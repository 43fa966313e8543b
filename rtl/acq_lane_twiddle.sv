// Twiddles of the lane's current hypothesis for the eight segments.
module acq_lane_twiddle #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        load,        // new offset, phases restart at the lane's first hypothesis
  input  logic [7:0]  grid_base,   // m0, valid with load
  input  logic        step,        // take the next hypothesis, seen by the table two cycles later
  output logic [95:0] twiddles     // segment k at 12k+11:12k as {re, im}
);

`include "acq_twiddle_table.svh"

  // (k x) mod 192, with 192 split as 64 x 3
  function automatic logic [7:0] phase_times(input logic [7:0] phase, input logic [2:0] k);
    logic [8:0] low;
    logic [4:0] sector;
    low = 9'(phase[5:0]) * 9'(k);
    sector = 5'(phase[7:6]) * 5'(k) + 5'(low[8:6]);
    phase_times = {2'(sector % 5'd3), low[5:0]};
  endfunction

  // FIRST HYPOTHESIS
  logic signed [8:0] first_index;   // m = m0 + 32 LANE
  logic [7:0]        first_phase;   // m mod 192

  assign first_index = 9'(signed'(grid_base)) + 9'(32 * LANE);

  always_comb begin
    if (first_index < 0)
      first_phase = 8'(first_index + 9'sd192);
    else if (first_index >= 9'sd192)
      first_phase = 8'(first_index - 9'sd192);
    else
      first_phase = 8'(first_index);
  end

  // PHASE ACCUMULATION
  // The phases and the table outputs follow the base phase one and two cycles
  // later without enables, because the base phase only moves every six cycles.
  logic [7:0]  base_phase;           // m mod 192 of the current hypothesis
  logic [7:0]  phase   [1:7];        // k m mod 192
  logic [11:0] twiddle [1:7];

  always_ff @(posedge clk) begin
    if (load)
      base_phase <= first_phase;
    else if (step && base_phase == 8'd191)
      base_phase <= 8'd0;
    else if (step)
      base_phase <= base_phase + 8'd1;
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++)
      phase[k] <= phase_times(base_phase, 3'(k));
  end

  // TABLE LOOKUP
  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++)
      twiddle[k] <= acq_twiddle(phase[k]);
  end

  // Segment 0 always has phase 0.
  always_comb begin
    twiddles[11:0] = acq_twiddle(8'd0);
    for (int k = 1; k < 8; k++)
      twiddles[12*k +: 12] = twiddle[k];
  end

endmodule
