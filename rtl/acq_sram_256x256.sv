// Single-port 256x256 SRAM behind its own clock gate.
module acq_sram_256x256 (
  input  logic         clk,
  input  logic         rst,          // synchronized reset, opens the gate
  input  logic         scan_en,
  input  logic         enable,       // one access this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data     // valid the cycle after a read
);

  logic sram_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // Chip enable is held low in shift, so scan never writes the array.
  fakeram7_256x256 u_sram (
    .clk     (sram_clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
