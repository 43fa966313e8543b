`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS
  // CHAINS, FLOPS, LONGEST_CHAIN, CHAIN_LENGTH, CHAIN_IN, CHAIN_OUT and
  // check_flops() are written by scripts/scan_bench.py from the chain list of
  // the layout.
  `include "scan_chains.svh"

  // LIMITS
  localparam realtime HALF_PERIOD = 5ns;    // 100 MHz
  localparam int      WALK_BITS   = 64;
  localparam int      SHIFTS      = 2 * LONGEST_CHAIN + WALK_BITS;
  localparam int      SNAPSHOTS   = 32;     // last shifts in which every flop is compared
  localparam int      REPORT_MAX  = 20;

  // PORTS
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        in_valid  = 1'b0;
  logic [47:0] in_data   = '0;
  wire         in_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  acq_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN
  // A one walks across the chains first, then every chain takes its own
  // xorshift sequence, so that crossed or shortened chains show.
  logic pattern [CHAINS][SHIFTS];

  function automatic void make_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < WALK_BITS) begin
          pattern[chain][shift] = shift % CHAINS == chain;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][shift] = state[0];
        end
      end
    end
  endfunction

  // Flop k of a chain has inverted its bit k + 1 times.
  function automatic logic expected_bit(int chain, int position, int shifts);
    return pattern[chain][shifts - 1 - position] ^ !position[0];
  endfunction

  // CHECKS
  int mismatches [CHAINS];
  int flop_mismatches [CHAINS];
  int reported = 0;

  function automatic void report(string message);
    if (reported < REPORT_MAX)
      $display("%s", message);
    reported++;
  endfunction

  task automatic check_flop(int chain, int position, logic value, int shifts);
    logic want = expected_bit(chain, position, shifts);
    if (value !== want) begin
      flop_mismatches[chain]++;
      report($sformatf("chain %0d flop %0d after %0d shifts: %b, expected %b", chain, position, shifts, value, want));
    end
  endtask

  task automatic check_outputs(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = CHAIN_LENGTH[chain];
      logic got = scan_out[CHAIN_OUT[chain]];
      logic want;
      if (shifts < length)
        continue;
      want = expected_bit(chain, length - 1, shifts);
      if (got !== want) begin
        mismatches[chain]++;
        report($sformatf("chain %0d scan_out[%0d] after %0d shifts: %b, expected %b",
                         chain, CHAIN_OUT[chain], shifts, got, want));
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge. Functional
  // inputs are held, since SE selects SI in every flop.
  initial begin
    automatic int failed = 0;
    make_pattern();
    scan_en = 1'b1;

    for (int shifts = 0; shifts <= SHIFTS; shifts++) begin
      if (shifts > 0)
        @(negedge clk);
      check_outputs(shifts);
      if (shifts > SHIFTS - SNAPSHOTS)
        check_flops(shifts);
      if (shifts < SHIFTS)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[CHAIN_IN[chain]] = pattern[chain][shifts];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d output and %0d flop mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_LENGTH[chain] % 2 ? "inverted" : "true", mismatches[chain], flop_mismatches[chain]);
      if (mismatches[chain] || flop_mismatches[chain])
        failed++;
    end
    if (failed)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift passed: %0d chains, %0d flops, %0d shifts at 100 MHz", CHAINS, FLOPS, SHIFTS);
    $finish;
  end

endmodule
