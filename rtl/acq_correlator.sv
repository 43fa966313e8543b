// Correlator, sixteen complex multiply-accumulates per cycle.
module acq_correlator (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Step of the offset slot, from control
  input  logic                 step_valid,
  input  logic                 step_antenna,
  input  logic [4:0]           step_chunk,        // 4 k + c
  input  logic [1:0]           step_root,
  input  logic [9:0]           offset,            // absolute offset mod 1024

  // History reads
  output logic [1:0]           history_read,
  output logic [5:0]           history_address,
  input  logic [1:0][255:0]    history_data,

  // Reference reads
  output logic                 reference_read,
  output logic [5:0]           reference_address,
  input  logic [255:0]         reference_data,

  // Partials to the fill buffer
  output logic                 partial_valid,
  output logic [19:0]          partial,           // {I, Q}
  output logic                 partial_first,     // first partial of the offset
  output logic                 partial_last       // last partial of the offset
);

  localparam int LAST_STAGE = 11;

  // STEP PIPELINE

  // Stage s holds the step that control presented s cycles earlier.
  logic       token_valid   [1:LAST_STAGE];
  logic       token_antenna [1:LAST_STAGE];
  logic [4:0] token_chunk   [1:LAST_STAGE];
  logic [1:0] token_root    [1:LAST_STAGE];
  logic       token_read    [1:3];
  logic [3:0] token_rotate  [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= LAST_STAGE; s++)
        token_valid[s] <= 1'b0;
    end else begin
      token_valid[1] <= step_valid;
      for (int s = 2; s <= LAST_STAGE; s++)
        token_valid[s] <= token_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    token_antenna[1] <= step_antenna;
    token_chunk[1] <= step_chunk;
    token_root[1] <= step_root;
    token_rotate[1] <= offset[3:0];
    for (int s = 2; s <= LAST_STAGE; s++) begin
      token_antenna[s] <= token_antenna[s-1];
      token_chunk[s] <= token_chunk[s-1];
      token_root[s] <= token_root[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      token_read[s] <= token_read[s-1];
      token_rotate[s] <= token_rotate[s-1];
    end
  end

  // HISTORY READS

  // Chunk t of a segment run needs words t and t + 1 from the offset's
  // first word. Word 0 is read on the first step, word t + 1 on root 1 of
  // chunk t, so every store sees one read in three cycles after the first two.
  logic       read_first;
  logic       read_now;
  logic [5:0] read_word;

  assign read_first = step_chunk == 5'd0 && step_root == 2'd0;
  assign read_now = step_valid && (read_first || step_root == 2'd1);
  assign read_word = read_first ? 6'd0 : {1'b0, step_chunk} + 6'd1;

  always_ff @(posedge clk) begin
    if (rst)
      history_read <= 2'b00;
    else
      history_read <= {read_now & step_antenna, read_now & ~step_antenna};
  end

  always_ff @(posedge clk) begin
    history_address <= offset[9:4] + read_word;
    token_read[1] <= read_now;
  end

  // SAMPLE WINDOW

  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [511:0] window;
  logic [255:0] x_operand;

  // The window and the operand move only on a history read, so each has a gate.
  logic window_clk;
  logic operand_clk;

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (rst | (token_valid[2] & token_read[2])),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  acq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst | (token_valid[3] & token_read[3] & token_root[3] == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge window_clk) begin
    if (token_valid[2] && token_read[2]) begin
      window_low <= window_high;
      window_high <= history_data[token_antenna[2]];
    end
  end

  assign window = {window_high, window_low};

  always_ff @(posedge operand_clk) begin
    if (token_valid[3] && token_read[3] && token_root[3] == 2'd1)
      x_operand <= 256'(window >> {token_rotate[3], 4'b0000});
  end

  // REFERENCE READS

  // Each 4-bit reference part is stored as two radix-4 digits, so a product
  // needs only two partial products.
  function automatic logic [2:0] digit(input logic [2:0] bits);
    digit = {bits[2], bits[1] ^ bits[0], (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0])};
  endfunction

  function automatic logic [5:0] recode(input logic [3:0] part);
    recode = {digit(part[3:1]), digit({part[1:0], 1'b0})};
  endfunction

  // Two copies of the operand, one for each part of the samples, halve the
  // fanout of its registers.
  logic [127:0] r_half;
  logic [191:0] r_operand [2];             // per sample {I digits, Q digits}

  assign r_half = token_chunk[4][0] ? reference_data[255:128] : reference_data[127:0];

  always_ff @(posedge clk) begin
    if (rst)
      reference_read <= 1'b0;
    else
      reference_read <= token_valid[2];
  end

  always_ff @(posedge clk) begin
    reference_address <= {token_root[2], token_chunk[2][4:1]};
    for (int j = 0; j < 16; j++) begin
      r_operand[0][12*j +: 12] <= {recode(r_half[8*j+4 +: 4]), recode(r_half[8*j +: 4])};
      r_operand[1][12*j +: 12] <= {recode(r_half[8*j+4 +: 4]), recode(r_half[8*j +: 4])};
    end
  end

  // PRODUCTS

  // Digit {negative, one, two}
  function automatic logic signed [11:0] term(input logic signed [7:0] x, input logic [2:0] code);
    logic signed [11:0] magnitude;
    magnitude = code[1] ? 12'(x) : code[0] ? 12'(x) <<< 1 : 12'sd0;
    term = code[2] ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [11:0] multiply(input logic signed [7:0] x, input logic [5:0] digits);
    multiply = (term(x, digits[5:3]) <<< 2) + term(x, digits[2:0]);
  endfunction

  logic signed [7:0]  x_i [16];
  logic signed [7:0]  x_q [16];
  logic [5:0]         r_i [2][16];
  logic [5:0]         r_q [2][16];
  logic signed [11:0] product_ii [16];
  logic signed [11:0] product_qq [16];
  logic signed [11:0] product_qi [16];
  logic signed [11:0] product_iq [16];

  for (genvar j = 0; j < 16; j++) begin : g_sample
    assign x_i[j] = x_operand[16*j+8 +: 8];
    assign x_q[j] = x_operand[16*j +: 8];
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      assign r_i[copy][j] = r_operand[copy][12*j+6 +: 6];
      assign r_q[copy][j] = r_operand[copy][12*j +: 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      product_ii[j] <= multiply(x_i[j], r_i[0][j]);
      product_iq[j] <= multiply(x_i[j], r_q[0][j]);
      product_qq[j] <= multiply(x_q[j], r_q[1][j]);
      product_qi[j] <= multiply(x_q[j], r_i[1][j]);
    end
  end

  // ADDER TREE

  logic signed [12:0] sum1_re [16];
  logic signed [12:0] sum1_im [16];
  logic signed [13:0] sum2_re [8];
  logic signed [13:0] sum2_im [8];
  logic signed [14:0] sum4_re [4];
  logic signed [14:0] sum4_im [4];
  logic signed [15:0] sum8_re [2];
  logic signed [15:0] sum8_im [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      sum1_re[j] <= 13'(product_ii[j]) + 13'(product_qq[j]);
      sum1_im[j] <= 13'(product_qi[j]) - 13'(product_iq[j]);
    end
    for (int j = 0; j < 8; j++) begin
      sum2_re[j] <= 14'(sum1_re[2*j]) + 14'(sum1_re[2*j+1]);
      sum2_im[j] <= 14'(sum1_im[2*j]) + 14'(sum1_im[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      sum4_re[j] <= 15'(sum2_re[2*j]) + 15'(sum2_re[2*j+1]);
      sum4_im[j] <= 15'(sum2_im[2*j]) + 15'(sum2_im[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      sum8_re[j] <= 16'(sum4_re[2*j]) + 16'(sum4_re[2*j+1]);
      sum8_im[j] <= 16'(sum4_im[2*j]) + 16'(sum4_im[2*j+1]);
    end
  end

  // CHUNK ACCUMULATION

  // The three roots interleave, so the sum of the same root's earlier
  // chunks is three registers back.
  logic               chunk_first;
  logic signed [18:0] carry_re;
  logic signed [18:0] carry_im;
  logic signed [18:0] total_re [3];
  logic signed [18:0] total_im [3];

  assign chunk_first = token_chunk[10][1:0] == 2'd0;
  assign carry_re = chunk_first ? 19'sd0 : total_re[2];
  assign carry_im = chunk_first ? 19'sd0 : total_im[2];

  always_ff @(posedge clk) begin
    total_re[0] <= 19'(sum8_re[0]) + 19'(sum8_re[1]) + carry_re;
    total_im[0] <= 19'(sum8_im[0]) + 19'(sum8_im[1]) + carry_im;
    for (int j = 1; j < 3; j++) begin
      total_re[j] <= total_re[j-1];
      total_im[j] <= total_im[j-1];
    end
  end

  // PARTIAL

  function automatic logic [9:0] saturate(input logic [10:0] value);
    if (value[10] != value[9])
      saturate = value[10] ? 10'h200 : 10'h1ff;
    else
      saturate = value[9:0];
  endfunction

  assign partial_valid = token_valid[LAST_STAGE] && token_chunk[LAST_STAGE][1:0] == 2'd3;
  assign partial = {saturate(total_re[0][18:8]), saturate(total_im[0][18:8])};
  assign partial_first = partial_valid && !token_antenna[LAST_STAGE]
                         && token_chunk[LAST_STAGE] == 5'd3 && token_root[LAST_STAGE] == 2'd0;
  assign partial_last = partial_valid && token_antenna[LAST_STAGE]
                        && token_chunk[LAST_STAGE] == 5'd31 && token_root[LAST_STAGE] == 2'd2;

endmodule
