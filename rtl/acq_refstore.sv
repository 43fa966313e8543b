// Reference store, three roots of 512 samples at 4-bit I and Q.
module acq_refstore (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Reference-data packets
  input  logic         write_valid,
  input  logic [8:0]   write_index,       // packet number within the load
  input  logic [31:0]  write_samples,     // first sample in the top byte

  // Reads from the correlator
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  // WORD ASSEMBLY

  // Eight packets make a word, sample p of the word at bits 8p+7 to 8p.
  logic [255:0] assembly;
  logic [31:0]  packet;
  logic         write;
  logic [5:0]   write_address;

  assign packet = {write_samples[7:0], write_samples[15:8], write_samples[23:16], write_samples[31:24]};

  // The assembly and its address move only on a reference packet.
  logic packet_clk;

  acq_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (rst | write_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (write_valid)
      assembly <= {packet, assembly[255:32]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      write <= 1'b0;
    else
      write <= write_valid && write_index[2:0] == 3'd7;
  end

  always_ff @(posedge packet_clk) begin
    if (write_valid)
      write_address <= write_index[8:3];
  end

  // STORE

  acq_sram_64x256 u_store (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (read_enable | write),
    .write      (write & ~read_enable),
    .address    (read_enable ? read_address : write_address),
    .write_data (assembly),
    .read_data  (read_data)
  );

endmodule
