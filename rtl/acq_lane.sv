// One lane: 32 frequency hypotheses, from the live partials to the best eight bins.
module acq_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_in,
  input  logic [959:0] partials_in,
  input  logic [6:0]   offset_in,
  input  logic         first_in,
  input  logic         last_in,
  input  logic [7:0]   grid_base_in,
  output logic         load_out,
  output logic [959:0] partials_out,
  output logic [6:0]   offset_out,
  output logic         first_out,
  output logic         last_out,
  output logic [7:0]   grid_base_out,
  output logic [287:0] best,
  output logic         done
);

  // Pipeline stages, one cycle each: select, align (the partials wait for the
  // twiddle table), multiply, add, total, square, energy, update, store,
  // compare and insert. Only those that control logic looks at are named.
  localparam int SELECT = 1;     // live partials of (root, antenna)
  localparam int ADD    = 4;     // bank read request
  localparam int SQUARE = 6;
  localparam int ENERGY = 7;     // stored bin selected
  localparam int UPDATE = 8;     // saturating add
  localparam int STORE  = 9;     // finished bin into the write word
  localparam int INSERT = 11;    // best-eight insertion

  typedef struct packed {
    logic [2:0] group;
    logic [1:0] hypothesis;
    logic [1:0] root;
    logic       antenna;
  } slot_t;

  localparam slot_t LAST_SLOT = '{group: 3'd7, hypothesis: 2'd3, root: 2'd2, antenna: 1'b1};

  logic window_clk;
  logic window_open;
  logic window_busy;
  logic best_done;

  // WINDOW CLOCK GATE
  assign window_open = rst | load_in | window_busy;

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_open),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // LOAD CLOCK GATE
  // The live copy loads once an offset, so it has a gate of its own on the root clock. A load
  // also opens the window gate, so the copy loads in exactly the cycles that it did behind it.
  logic load_clk;

  acq_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (rst | load_in),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // LIVE COPY
  logic [19:0] live [48];          // partial j as {I, Q}

  always_ff @(posedge load_clk) begin
    if (load_in) begin
      for (int j = 0; j < 48; j++)
        live[j] <= partials_in[20*j +: 20];
    end
  end

  always_ff @(posedge load_clk) begin
    if (load_in) begin
      offset_out <= offset_in;
      first_out <= first_in;
      last_out <= last_in;
      grid_base_out <= grid_base_in;
    end
  end

  always_ff @(posedge window_clk) begin
    if (rst)
      load_out <= 1'b0;
    else
      load_out <= load_in;
  end

  always_comb begin
    for (int j = 0; j < 48; j++)
      partials_out[20*j +: 20] = live[j];
  end

  // SLOT SEQUENCE
  logic  stage_valid [SELECT:INSERT];
  slot_t stage_slot  [SELECT:STORE];
  slot_t next_slot;

  always_comb begin
    next_slot = stage_slot[SELECT];
    next_slot.antenna = !stage_slot[SELECT].antenna;
    if (stage_slot[SELECT].antenna) begin
      if (stage_slot[SELECT].root == 2'd2) begin
        next_slot.root = 2'd0;
        next_slot.hypothesis = stage_slot[SELECT].hypothesis + 2'd1;
        if (stage_slot[SELECT].hypothesis == 2'd3)
          next_slot.group = stage_slot[SELECT].group + 3'd1;
      end else begin
        next_slot.root = stage_slot[SELECT].root + 2'd1;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (rst) begin
      for (int s = SELECT; s <= INSERT; s++)
        stage_valid[s] <= 1'b0;
    end else begin
      stage_valid[SELECT] <= load_in || (stage_valid[SELECT] && stage_slot[SELECT] != LAST_SLOT);
      for (int s = SELECT + 1; s <= INSERT; s++)
        stage_valid[s] <= stage_valid[s-1];
    end
  end

  always_ff @(posedge window_clk) begin
    if (load_in)
      stage_slot[SELECT] <= '0;
    else if (stage_valid[SELECT])
      stage_slot[SELECT] <= next_slot;
    for (int s = SELECT + 1; s <= STORE; s++)
      stage_slot[s] <= stage_slot[s-1];
  end

`ifndef SYNTHESIS
  // Roots run from 0 to 2. The partial select and the bin select read a root
  // of 3 as root 2, so the slot sequence must never reach it. Until the first
  // reset the stages hold whatever state power-up left, so the check starts
  // after it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always_ff @(posedge window_clk) begin
    if (reset_seen && !rst && stage_valid[SELECT])
      assert (stage_slot[SELECT].root != 2'd3)
        else $error("lane %0d: slot root 3", LANE);
  end
`endif

  // PARTIAL SELECT
  // Partial 8 (2 r + a) + k is picked by constant indexes, so that no index
  // value can point past partial 47.
  logic [159:0] selected;          // segment k at 20k+19:20k
  logic [159:0] partials;

  always_ff @(posedge window_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (stage_slot[SELECT].root[1])
        selected[20*k +: 20] <= stage_slot[SELECT].antenna ? live[40+k] : live[32+k];
      else if (stage_slot[SELECT].root[0])
        selected[20*k +: 20] <= stage_slot[SELECT].antenna ? live[24+k] : live[16+k];
      else
        selected[20*k +: 20] <= stage_slot[SELECT].antenna ? live[8+k] : live[k];
    end
  end

  always_ff @(posedge window_clk)
    partials <= selected;

  // TWIDDLES
  logic [95:0] twiddles;

  acq_lane_twiddle #(
    .LANE (LANE)
  ) u_twiddle (
    .clk       (window_clk),
    .load      (load_in),
    .grid_base (grid_base_in),
    .step      (stage_valid[SELECT] && stage_slot[SELECT].root == 2'd2 && stage_slot[SELECT].antenna),
    .twiddles  (twiddles)
  );

  // ROTATION AND ENERGY
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic [15:0]        energy;

  acq_lane_rotator u_rotator (
    .clk      (window_clk),
    .partials (partials),
    .twiddles (twiddles),
    .sum_re   (sum_re),
    .sum_im   (sum_im)
  );

  acq_lane_energy u_energy (
    .clk    (window_clk),
    .sum_re (sum_re),
    .sum_im (sum_im),
    .energy (energy)
  );

  // OFFSET FIELDS BY STAGE
  // A new load may arrive while the previous offset drains, so the later stages
  // keep their own copies, taken as slot 0 passes.
  logic       select_first;
  logic       store_last;
  logic [6:0] store_offset;

  always_ff @(posedge window_clk) begin
    if (stage_valid[SQUARE] && stage_slot[SQUARE] == '0)
      select_first <= first_out;
  end

  always_ff @(posedge window_clk) begin
    if (stage_valid[UPDATE] && stage_slot[UPDATE] == '0) begin
      store_last <= last_out;
      store_offset <= offset_out;
    end
  end

  // BANK ACCESS
  // Group g is read so that its word reaches the buffer just before its first
  // bin is selected, and written the cycle after its last bin is stored. Pass 0
  // reads nothing and the last pass writes nothing.
  logic       read_request;
  logic       write_request;
  logic [2:0] read_group;
  logic [2:0] write_group;

  assign read_group = stage_slot[ADD].group;
  assign write_group = stage_slot[STORE].group;
  assign read_request = stage_valid[ADD] && !first_out
                     && stage_slot[ADD].hypothesis == 2'd0
                     && stage_slot[ADD].root == 2'd0
                     && !stage_slot[ADD].antenna;
  assign write_request = stage_valid[STORE] && !store_last
                      && stage_slot[STORE].hypothesis == 2'd3
                      && stage_slot[STORE].root == 2'd2
                      && stage_slot[STORE].antenna;

  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [3:0]   bank_capture;
  logic [7:0]   bank_address [4];
  logic [255:0] bank_read_data [4];
  logic [251:0] write_word;
  logic [1007:0] buffers;

  always_ff @(posedge window_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_capture[b] <= 1'b0;
      end else begin
        bank_enable[b] <= (read_request && read_group[1:0] == 2'(b)) || (write_request && write_group[1:0] == 2'(b));
        bank_write[b] <= write_request && write_group[1:0] == 2'(b);
        bank_capture[b] <= bank_enable[b] && !bank_write[b];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (write_request && write_group[1:0] == 2'(b))
        bank_address[b] <= {store_offset, write_group[2]};
      else if (read_request && read_group[1:0] == 2'(b))
        bank_address[b] <= {offset_out, read_group[2]};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    acq_sram_256x256 u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data ({4'd0, write_word}),
      .read_data  (bank_read_data[b])
    );

    acq_lane_word_buffer u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .capture   (bank_capture[b]),
      .read_data (bank_read_data[b][251:0]),
      .word      (buffers[252*b +: 252])
    );
  end

  // BIN UPDATE
  acq_lane_accumulator u_accumulator (
    .clk        (window_clk),
    .buffers    (buffers),
    .bank       (stage_slot[ENERGY].group[1:0]),
    .hypothesis (stage_slot[ENERGY].hypothesis),
    .root       (stage_slot[ENERGY].root),
    .zero_base  (select_first),
    .energy     (energy),
    .antenna    (stage_slot[UPDATE].antenna),
    .shift      (stage_valid[STORE] && stage_slot[STORE].antenna),
    .word       (write_word)
  );

  // BEST EIGHT
  acq_lane_best u_best (
    .clk        (window_clk),
    .root_clk   (clk),
    .window_open (window_open),
    .scan_en    (scan_en),
    .rst        (rst),
    .clear      (load_in && last_in && offset_in == 7'd0),
    .enter      (stage_valid[STORE] && stage_slot[STORE].antenna && store_last),
    .final_bin  (stage_slot[STORE] == LAST_SLOT && store_offset == 7'd127),
    .offset     (store_offset),
    .hypothesis ({stage_slot[STORE].group, stage_slot[STORE].hypothesis}),
    .root       (stage_slot[STORE].root),
    .energy     (write_word[251:231]),
    .best       (best),
    .done       (best_done)
  );

  assign done = best_done;

  // WINDOW ACTIVITY
  // The gate stays open until every control flop is back at rest, so nothing is
  // left asserted behind a closed gate.
  always_comb begin
    window_busy = best_done || (|bank_enable) || (|bank_capture);
    for (int s = SELECT; s <= INSERT; s++)
      window_busy = window_busy || stage_valid[s];
  end

endmodule
