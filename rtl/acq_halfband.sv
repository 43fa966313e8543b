// Halfband filter [-1 0 9 16 9 0 -1] with decimation by two.
module acq_halfband #(
  parameter int IN_WIDTH  = 12,
  parameter int OUT_WIDTH = 18
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        shift,
  input  logic signed [IN_WIDTH-1:0]  sample,
  output logic signed [OUT_WIDTH-1:0] result     // three cycles after an odd shift
);

  // DELAY LINE

  // Zeros are shifted in during reset, so the output does not depend on the
  // state the line powered up in.
  logic signed [IN_WIDTH-1:0] delay [1:6];
  logic                       delay_clk;

  acq_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (shift | rst),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (shift | rst) begin
      delay[1] <= rst ? '0 : sample;
      for (int i = 2; i <= 6; i++)
        delay[i] <= delay[i-1];
    end
  end

  // TAP PAIRS

  logic signed [OUT_WIDTH-1:0] outer;
  logic signed [OUT_WIDTH-1:0] inner;
  logic signed [OUT_WIDTH-1:0] center;

  always_ff @(posedge clk) begin
    outer <= OUT_WIDTH'(delay[6]) + OUT_WIDTH'(sample);
    inner <= OUT_WIDTH'(delay[4]) + OUT_WIDTH'(delay[2]);
    center <= OUT_WIDTH'(delay[3]);
  end

  // SCALING

  logic signed [OUT_WIDTH-1:0] inner_scaled;
  logic signed [OUT_WIDTH-1:0] center_scaled;

  always_ff @(posedge clk) begin
    inner_scaled <= (inner <<< 3) + inner;
    center_scaled <= (center <<< 4) - outer;
  end

  // SUM

  always_ff @(posedge clk) begin
    result <= inner_scaled + center_scaled;
  end

endmodule
