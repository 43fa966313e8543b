// The lane's eight best bins of the last pass, best first.
module acq_lane_best (
  input  logic         clk,
  input  logic         root_clk,     // ungated, for the list's own gate
  input  logic         window_open,  // enable of the gate that gives clk
  input  logic         scan_en,
  input  logic         rst,
  input  logic         clear,
  input  logic         enter,        // a finished bin of the last pass
  input  logic         final_bin,    // the lane's last bin of window offset 127
  input  logic [6:0]   offset,
  input  logic [4:0]   hypothesis,
  input  logic [1:0]   root,
  input  logic [20:0]  energy,       // the same bin, held for the two cycles after enter
  output logic [287:0] best,
  output logic         done
);

  // Bins arrive in rank order of offset, hypothesis and root, so a tie never
  // displaces an entry and only the energies are compared. A bin is compared
  // in one cycle and placed in the next, which the list allows because bins
  // come at most every second cycle.
  logic        entry_valid  [8];
  logic [20:0] entry_energy [8];
  logic [13:0] entry_tag    [8];     // {offset, hypothesis, root}

  // CANDIDATE
  logic        compare_valid;
  logic        compare_final;
  logic        insert_valid;
  logic        insert_final;
  logic [13:0] candidate_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_final <= 1'b0;
      insert_valid <= 1'b0;
      insert_final <= 1'b0;
    end else begin
      compare_valid <= enter;
      compare_final <= enter & final_bin;
      insert_valid <= compare_valid;
      insert_final <= compare_final;
    end
  end

  always_ff @(posedge clk) begin
    if (enter)
      candidate_tag <= {offset, hypothesis, root};
  end

  // COMPARE
  logic [7:0] above;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++)
      above[e] <= !entry_valid[e] || energy > entry_energy[e];
  end

  // INSERT
  logic [7:0] insert;                // the candidate's new place, one-hot

  assign insert = above & ~{above[6:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int e = 0; e < 8; e++)
        entry_valid[e] <= 1'b0;
    end else if (insert_valid) begin
      entry_valid[0] <= 1'b1;
      for (int e = 1; e < 8; e++)
        entry_valid[e] <= insert[e] || (above[e] ? entry_valid[e-1] : entry_valid[e]);
    end
  end

  // The entries load only on an insertion. Their gate takes the root clock and the window
  // gate's enable as well, so that it stays one gate deep and opens only where clk runs.
  logic list_clk;

  acq_clock_gate u_list_gate (
    .clk         (root_clk),
    .enable      (rst | (window_open & insert_valid)),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (insert_valid && above[0]) begin
      entry_energy[0] <= energy;
      entry_tag[0] <= candidate_tag;
    end
    for (int e = 1; e < 8; e++) begin
      if (insert_valid && insert[e]) begin
        entry_energy[e] <= energy;
        entry_tag[e] <= candidate_tag;
      end else if (insert_valid && above[e]) begin
        entry_energy[e] <= entry_energy[e-1];
        entry_tag[e] <= entry_tag[e-1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++)
      best[36*e +: 36] = {entry_valid[e], entry_energy[e], entry_tag[e]};
  end

  // DONE
  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= insert_valid & insert_final;
  end

endmodule
