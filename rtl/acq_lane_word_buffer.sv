// One bank's read word, held for its group's updates.
module acq_lane_word_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture,     // the bank's read data is valid this cycle
  input  logic [251:0] read_data,
  output logic [251:0] word
);

  logic buffer_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // The bank's clock-to-output leaves no room for logic ahead of this register.
  always_ff @(posedge buffer_clk)
    word <= read_data;

endmodule
