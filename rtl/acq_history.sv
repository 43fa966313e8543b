// Sample history of both antennas, 1,024 samples each.
module acq_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Samples from the front end
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [31:0]  sample,

  // Reads from the correlator
  input  logic [1:0]   read_enable,        // one per antenna
  input  logic [5:0]   read_address,
  output logic [1:0][255:0] read_data
);

  // SAMPLE CLOCK GATE
  // The position and both write buffers move only on a sample, at most one cycle in four.
  logic sample_clk;

  acq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rst | sample_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // WRITE POSITION

  logic [9:0] position;                    // next sample, word and place in word
  logic [3:0] place;
  logic [5:0] flush_address;

  assign place = sample_first ? 4'd0 : position[3:0];

  always_ff @(posedge sample_clk) begin
    if (rst)
      position <= 10'd0;
    else if (sample_valid)
      position <= sample_first ? 10'd1 : position + 10'd1;
  end

  always_ff @(posedge sample_clk) begin
    if (sample_valid && place == 4'd15)
      flush_address <= position[9:4];
  end

  // STORES

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [255:0] buffer;
    logic         pending;
    logic         write;

    // Oldest sample at the bottom once sixteen have passed
    always_ff @(posedge sample_clk) begin
      if (sample_valid)
        buffer <= {sample[31-16*a -: 16], buffer[255:16]};
    end

    // Reads come at most two cycles in a row and samples at most one in
    // four cycles, so a waiting word is written before the buffer moves on.
    assign write = pending & ~read_enable[a];

    always_ff @(posedge clk) begin
      if (rst)
        pending <= 1'b0;
      else if (sample_valid && place == 4'd15)
        pending <= 1'b1;
      else if (write)
        pending <= 1'b0;
    end

    acq_sram_64x256 u_store (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (read_enable[a] | write),
      .write      (write),
      .address    (read_enable[a] ? read_address : flush_address),
      .write_data (buffer),
      .read_data  (read_data[a])
    );
  end

endmodule
