// Two halfband stages per channel, rounding and sample numbering.
module acq_frontend (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        data_valid,
  input  logic [47:0] data,
  input  logic [1:0]  data_phase,
  input  logic        start_mark,

  output logic        sample_valid,
  output logic        sample_first,       // acquisition sample 0
  output logic [31:0] sample              // {a0 I, a0 Q, a1 I, a1 Q}
);

  localparam int CHANNELS = 4;

  // START MARKER

  // The marker waits for the next beat that completes a sample, which is
  // the first sample whose newest beat follows the start packet.
  logic mark_pending;
  logic completes;

  assign completes = data_valid && data_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst)
      mark_pending <= 1'b0;
    else if (start_mark)
      mark_pending <= 1'b1;
    else if (completes)
      mark_pending <= 1'b0;
  end

  // VALID PIPELINE

  logic [2:0] stage1_valid;
  logic [2:0] stage1_odd;
  logic [2:0] stage1_first;
  logic [2:0] stage2_valid;
  logic [2:0] stage2_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      sample_valid <= 1'b0;
    end else begin
      stage1_valid <= {stage1_valid[1:0], data_valid & data_phase[0]};
      stage2_valid <= {stage2_valid[1:0], stage1_valid[2] & stage1_odd[2]};
      sample_valid <= stage2_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage1_odd <= {stage1_odd[1:0], data_phase[1]};
    stage1_first <= {stage1_first[1:0], completes & mark_pending};
    stage2_first <= {stage2_first[1:0], stage1_first[2]};
    sample_first <= stage2_first[2];
  end

  // CHANNELS

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic signed [11:0] value;
    logic signed [17:0] half;
    logic signed [22:0] quarter;
    logic signed [8:0]  scaled;

    assign value = data[47-12*ch -: 12];

    acq_halfband #(
      .IN_WIDTH  (12),
      .OUT_WIDTH (18)
    ) u_stage1 (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .shift   (data_valid),
      .sample  (value),
      .result  (half)
    );

    acq_halfband #(
      .IN_WIDTH  (18),
      .OUT_WIDTH (23)
    ) u_stage2 (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .shift   (stage1_valid[2]),
      .sample  (half),
      .result  (quarter)
    );

    // Round half up and saturate to 8 bits
    assign scaled = 9'((quarter + 23'sd8192) >>> 14);

    always_ff @(posedge clk) begin
      if (scaled > 9'sd127)
        sample[31-8*ch -: 8] <= 8'sd127;
      else if (scaled < -9'sd128)
        sample[31-8*ch -: 8] <= -8'sd128;
      else
        sample[31-8*ch -: 8] <= scaled[7:0];
    end
  end

endmodule
