`timescale 1ns/1ps

module four_state_tb;

  // LIMITS
  localparam int      RESET_CYCLES  = 16;
  localparam int      SETTLE_CYCLES = 3;     // edges after release before the outputs must be known
  localparam int      RUN_CYCLES    = 1000;
  localparam int      BEATS_MAX     = 4096;
  localparam realtime HALF_PERIOD   = 0.339ns;

  localparam logic [47:0] BEAT_FILL    = 48'h800_0_dead_beef;
  localparam logic [47:0] START_PACKET = 48'h800_6_0000_0000;

  // PORTS
  // Data and scan inputs stay unknown whenever they carry nothing.
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        in_valid  = 1'b0;
  logic [47:0] in_data   = 'x;
  wire         in_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = 'x;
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

  // BEATS
  // A start ahead of the case is refused, since no reference is loaded, so a
  // status word comes out within the run.
  logic [47:0] beats [BEATS_MAX];
  int          beat_count = 0;

  task automatic load_beats(string path);
    foreach (beats[i])
      beats[i] = BEAT_FILL;
    beats[0] = START_PACKET;
    $readmemh(path, beats, 1);
    while (beat_count < BEATS_MAX && beats[beat_count] !== BEAT_FILL)
      beat_count++;
    if (beat_count < 2)
      $fatal(1, "no beats read from %s", path);
  endtask

  // CHECKS
  int cycle    = -1;         // edges since rst_n rose
  int accepted = 0;
  int words    = 0;

  always @(posedge clk) begin
    if (cycle >= 0)
      cycle <= cycle + 1;
    if (cycle >= SETTLE_CYCLES) begin
      automatic bit unknown = 1'b0;
      if ($isunknown(in_ready)) begin
        $error("in_ready is %b at cycle %0d after reset", in_ready, cycle);
        unknown = 1'b1;
      end
      if ($isunknown(out_valid)) begin
        $error("out_valid is %b at cycle %0d after reset", out_valid, cycle);
        unknown = 1'b1;
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        $error("out_data is %h with out_valid high at cycle %0d after reset", out_data, cycle);
        unknown = 1'b1;
      end
      if ($isunknown(scan_out)) begin
        $error("scan_out is %b at cycle %0d after reset", scan_out, cycle);
        unknown = 1'b1;
      end
      if (unknown)
        $finish;
    end
    if (in_valid === 1'b1 && in_ready === 1'b1)
      accepted <= accepted + 1;
    if (out_valid === 1'b1 && out_ready === 1'b1)
      words <= words + 1;
  end

  // STIMULUS
  // The start is offered from the cycle in which rst_n rises, and its status
  // word is held until HOLD_CYCLES. The case follows once the engine is idle,
  // so that none of its packets is dropped.
  localparam int HOLD_CYCLES = 12;
  localparam int CASE_CYCLE  = 24;

  string beats_file = "tests/cases/reset_after.beats.hex";
  int    next_beat  = 0;

  initial begin
    void'($value$plusargs("beats=%s", beats_file));
    load_beats(beats_file);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    while (cycle < RUN_CYCLES) begin
      in_valid  = next_beat < beat_count && (next_beat == 0 || cycle >= CASE_CYCLE);
      in_data   = in_valid ? beats[next_beat] : 'x;
      out_ready = cycle >= HOLD_CYCLES;
      @(posedge clk);
      if (in_valid && in_ready === 1'b1)
        next_beat++;
      @(negedge clk);
    end

    if (accepted < 2 || words == 0)
      $error("four-state: only %0d beats accepted and %0d words taken", accepted, words);
    else
      $display("four-state passed: %0d cycles after reset, %0d beats accepted, %0d words taken",
               cycle, accepted, words);
    $finish;
  end

endmodule
