// Energy of one antenna's rotated sum, squared over two stages.
module acq_lane_energy (
  input  logic               clk,
  input  logic signed [15:0] sum_re,     // R >>> 3
  input  logic signed [15:0] sum_im,
  output logic [15:0]        energy
);

  // Each part x is split as 256 h + l with h signed and l unsigned, so that
  // x^2 = h^2 2^16 + h l 2^9 + l^2 and the three products fit one stage.
  logic signed [7:0] high_re;
  logic signed [7:0] high_im;
  logic signed [8:0] low_re;      // zero-extended l
  logic signed [8:0] low_im;

  assign high_re = sum_re[15:8];
  assign high_im = sum_im[15:8];
  assign low_re = {1'b0, sum_re[7:0]};
  assign low_im = {1'b0, sum_im[7:0]};

  // PARTIAL SQUARES
  logic [14:0]        high_square_re;     // at most 2^14
  logic [14:0]        high_square_im;
  logic signed [16:0] cross_re;
  logic signed [16:0] cross_im;
  logic [15:0]        low_square_re;
  logic [15:0]        low_square_im;

  always_ff @(posedge clk) begin
    high_square_re <= 15'(16'(high_re) * 16'(high_re));
    high_square_im <= 15'(16'(high_im) * 16'(high_im));
    cross_re <= 17'(high_re) * 17'(low_re);
    cross_im <= 17'(high_im) * 17'(low_im);
    low_square_re <= 16'(sum_re[7:0]) * 16'(sum_re[7:0]);
    low_square_im <= 16'(sum_im[7:0]) * 16'(sum_im[7:0]);
  end

  // SUM, SCALE AND SATURATE
  logic signed [32:0] magnitude;

  always_comb begin
    magnitude = (33'(high_square_re) + 33'(high_square_im)) <<< 16;
    magnitude = magnitude + ((33'(cross_re) + 33'(cross_im)) <<< 9);
    magnitude = magnitude + 33'(low_square_re) + 33'(low_square_im);
  end

  always_ff @(posedge clk)
    energy <= (magnitude[32:28] != 5'd0) ? 16'hffff : magnitude[27:12];

endmodule
