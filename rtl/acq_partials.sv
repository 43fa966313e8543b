// Fill buffer for one offset's partials and the broadcast to lane 0.
module acq_partials (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // From the correlator
  input  logic         partial_valid,
  input  logic [19:0]  partial,
  input  logic         partial_first,
  input  logic         partial_last,

  // Offset being correlated, from control
  input  logic [6:0]   window_offset,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic [7:0]   grid_base,

  // To lane 0
  output logic         load,
  output logic [959:0] partials,
  output logic [6:0]   load_offset,
  output logic         load_first,
  output logic         load_last,
  output logic [7:0]   load_grid_base
);

  // FILL BUFFER

  // Partials arrive in the order antenna, segment, root, and shift down, so
  // entry 24a + 3k + r holds P[a][r][k] once the offset is complete.
  logic        fill_clk;
  logic [19:0] fill [48];

  acq_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill[47] <= partial;
    for (int q = 0; q < 47; q++)
      fill[q] <= fill[q+1];
  end

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar r = 0; r < 3; r++) begin : g_root
      for (genvar k = 0; k < 8; k++) begin : g_segment
        assign partials[20*((2*r+a)*8+k) +: 20] = fill[24*a+3*k+r];
      end
    end
  end

  // OFFSET FIELDS

  // Control moves to the next offset before this one's last partial is
  // out, so the fields are taken with the first partial.
  always_ff @(posedge clk) begin
    if (partial_first) begin
      load_offset <= window_offset;
      load_first <= pass_first;
      load_last <= pass_last;
    end
  end

  assign load_grid_base = grid_base;

  always_ff @(posedge clk) begin
    if (rst)
      load <= 1'b0;
    else
      load <= partial_last;
  end

endmodule
