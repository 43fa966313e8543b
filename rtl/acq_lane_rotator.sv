// Rotates the eight segment partials by their twiddles and adds them up.
module acq_lane_rotator (
  input  logic               clk,
  input  logic [159:0]       partials,   // segment k at 20k+19:20k as {I, Q}, 10 bits each
  input  logic [95:0]        twiddles,   // segment k at 12k+11:12k as {re, im}
  output logic signed [15:0] sum_re,     // R >>> 3
  output logic signed [15:0] sum_im
);

  logic signed [9:0] partial_i  [8];
  logic signed [9:0] partial_q  [8];
  logic signed [5:0] twiddle_re [8];
  logic signed [5:0] twiddle_im [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      partial_i[k] = partials[20*k+10 +: 10];
      partial_q[k] = partials[20*k +: 10];
      twiddle_re[k] = twiddles[12*k+6 +: 6];
      twiddle_im[k] = twiddles[12*k +: 6];
    end
  end

  // PRODUCTS
  // Segment 0 always has phase 0, so its twiddle is a constant and its partial
  // is carried to the adders instead of taking multipliers and registers here.
  logic signed [14:0] product_ii [1:7];
  logic signed [14:0] product_qq [1:7];
  logic signed [14:0] product_iq [1:7];
  logic signed [14:0] product_qi [1:7];
  logic signed [9:0]  carried_i;
  logic signed [9:0]  carried_q;

  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++) begin
      product_ii[k] <= 15'(partial_i[k]) * 15'(twiddle_re[k]);
      product_qq[k] <= 15'(partial_q[k]) * 15'(twiddle_im[k]);
      product_iq[k] <= 15'(partial_i[k]) * 15'(twiddle_im[k]);
      product_qi[k] <= 15'(partial_q[k]) * 15'(twiddle_re[k]);
    end
    carried_i <= partial_i[0];
    carried_q <= partial_q[0];
  end

  // FOUR-TERM SUMS
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [16:0] group_re [4];
  logic signed [16:0] group_im [4];

  assign first_re = 16'(carried_i) * 16'(twiddle_re[0]) - 16'(carried_q) * 16'(twiddle_im[0]);
  assign first_im = 16'(carried_i) * 16'(twiddle_im[0]) + 16'(carried_q) * 16'(twiddle_re[0]);

  always_ff @(posedge clk) begin
    group_re[0] <= 17'(first_re) + 17'(product_ii[1]) - 17'(product_qq[1]);
    group_im[0] <= 17'(first_im) + 17'(product_iq[1]) + 17'(product_qi[1]);
    for (int g = 1; g < 4; g++) begin
      group_re[g] <= 17'(product_ii[2*g]) - 17'(product_qq[2*g]) + 17'(product_ii[2*g+1]) - 17'(product_qq[2*g+1]);
      group_im[g] <= 17'(product_iq[2*g]) + 17'(product_qi[2*g]) + 17'(product_iq[2*g+1]) + 17'(product_qi[2*g+1]);
    end
  end

  // TOTAL
  logic signed [18:0] total_re;
  logic signed [18:0] total_im;

  assign total_re = 19'(group_re[0]) + 19'(group_re[1]) + 19'(group_re[2]) + 19'(group_re[3]);
  assign total_im = 19'(group_im[0]) + 19'(group_im[1]) + 19'(group_im[2]) + 19'(group_im[3]);

  always_ff @(posedge clk) begin
    sum_re <= 16'(total_re >>> 3);
    sum_im <= 16'(total_im >>> 3);
  end

endmodule
