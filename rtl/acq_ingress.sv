// Input port, packet decode and configuration registers.
module acq_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Input stream
  input  logic         in_valid,
  input  logic [47:0]  in_data,
  output logic         in_ready_q,          // ANDed with the reset release at the port

  // From control
  input  logic         busy,
  input  logic         limit_on,
  input  logic [24:0]  sample_limit,        // last sample that may complete

  // Data beats to the front end
  output logic         data_valid,
  output logic [47:0]  data,
  output logic [1:0]   data_phase,          // beat index mod 4
  output logic         start_mark,

  // Samples complete since the start
  output logic [24:0]  sample_count,

  // Configuration
  output logic [15:0]  window_start,
  output logic [7:0]   grid_base,
  output logic [7:0]   pass_count,
  output logic [15:0]  pass_period,
  output logic [20:0]  threshold,

  // Reference load
  output logic         ref_write,
  output logic [8:0]   ref_index,
  output logic [31:0]  ref_samples,

  // Events for control
  output logic         start,
  output logic [2:0]   start_reasons,       // {period, count, reference}
  output logic         config_dropped
);

  localparam int OP_WINDOW    = 1;
  localparam int OP_GRID      = 2;
  localparam int OP_ACCUM     = 3;
  localparam int OP_REF_BEGIN = 4;
  localparam int OP_REF_DATA  = 5;
  localparam int OP_START     = 6;
  localparam int OP_THRESHOLD = 7;

  localparam logic [8:0] REF_PACKETS = 9'd384;

  // BEAT REGISTER

  logic        accept;
  logic        beat_valid;
  logic [47:0] beat;
  logic        is_config;
  logic [7:1]  opcode_is;                  // one-hot opcode of a configuration beat

  assign accept = in_valid & in_ready_q & ~rst;

  // Opcode 0 is the link's no-operation packet. It is decoded on the way in,
  // as the packet type is, and its beat is never marked valid, so that no
  // decode sees it: it is never counted and changes no register past the
  // beat register. The beat register still takes it, as it takes every beat.
  logic no_operation;

  assign no_operation = in_data[47:36] == 12'h800 && in_data[35:32] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept & ~no_operation;
  end

  // The packet type is decoded on the way in to shorten the paths to control
  always_ff @(posedge clk) begin
    if (accept) begin
      beat <= in_data;
      is_config <= in_data[47:36] == 12'h800;
      for (int op = 1; op <= 7; op++)
        opcode_is[op] <= in_data[35:32] == 4'(op);
    end
  end

  // DECODE

  // The refusal reasons are kept as flags beside the registers, so a start
  // sees them without a compare.
  logic        ref_dropped;
  logic        period_short;               // P < 128
  logic        count_zero;                 // C = 0
  logic        reference_ready;            // exactly 384 packets, none dropped
  logic [31:0] payload;
  logic        config_idle;
  logic        begin_run;

  assign payload = beat[31:0];

  assign data_valid = beat_valid & ~is_config;
  assign data = beat;
  assign config_idle = beat_valid & is_config & ~busy;
  assign config_dropped = beat_valid & is_config & busy;

  assign start_reasons = {period_short, count_zero, ~reference_ready};
  assign start = config_idle && opcode_is[OP_START];
  assign begin_run = start && start_reasons == 3'b000;
  assign start_mark = begin_run;

  assign ref_write = config_idle && opcode_is[OP_REF_DATA] && ref_index < REF_PACKETS;
  assign ref_samples = payload;

  // CONFIGURATION REGISTERS

  // They load only on a configuration packet taken while idle.
  logic config_clk;

  acq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst | config_idle),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      window_start <= 16'd0;
      grid_base <= 8'hc0;
      pass_count <= 8'd1;
      pass_period <= 16'd128;
      period_short <= 1'b0;
      count_zero <= 1'b0;
      threshold <= 21'd0;
    end else if (config_idle) begin
      if (opcode_is[OP_WINDOW])
        window_start <= payload[15:0];
      if (opcode_is[OP_GRID])
        grid_base <= payload[7:0];
      if (opcode_is[OP_ACCUM]) begin
        pass_count <= payload[7:0];
        pass_period <= payload[31:16];
        period_short <= payload[31:23] == 9'd0;
        count_zero <= payload[7:0] == 8'd0;
      end
      if (opcode_is[OP_THRESHOLD])
        threshold <= payload[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_index <= 9'd0;
      ref_dropped <= 1'b0;
      reference_ready <= 1'b0;
    end else if (config_idle && opcode_is[OP_REF_BEGIN]) begin
      ref_index <= 9'd0;
      ref_dropped <= 1'b0;
      reference_ready <= 1'b0;
    end else if (config_idle && opcode_is[OP_REF_DATA]) begin
      if (ref_index <= REF_PACKETS)
        ref_index <= ref_index + 9'd1;
      reference_ready <= ref_index == REF_PACKETS - 9'd1 && !ref_dropped;
    end else if (config_dropped && opcode_is[OP_REF_DATA]) begin
      ref_dropped <= 1'b1;
      reference_ready <= 1'b0;
    end
  end

  // SAMPLE NUMBERING

  // The group that holds the start packet becomes sample 0, so the count
  // restarts without touching the beat phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_phase <= 2'd0;
      sample_count <= 25'd0;
    end else if (begin_run) begin
      sample_count <= 25'd0;
    end else if (data_valid) begin
      data_phase <= data_phase + 2'd1;
      if (data_phase == 2'd3)
        sample_count <= sample_count + 25'd1;
    end
  end

  // INPUT READY

  // Up to three beats are in flight past the count, and they cross at most
  // one group boundary, so the next beat belongs to sample_count + 1 at most.
  always_ff @(posedge clk) begin
    if (rst)
      in_ready_q <= 1'b1;
    else
      in_ready_q <= ~limit_on | (sample_count < sample_limit);
  end

endmodule
