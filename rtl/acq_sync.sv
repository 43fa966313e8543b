// Two-stage synchronizer for one asynchronous input.
module acq_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // The second stage holds the complement, so that with flops that only have
  // an inverted output each stage drives the next with no cell in between.
  logic stage1;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2_n <= ~stage1;
  end

  assign sync_out = ~stage2_n;

endmodule
