// Merges the lanes' best-eight lists and drives the result stream.
module acq_sorter #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0][287:0] best,
  input  logic [7:0]             grid_base,
  input  logic [20:0]            threshold,

  // From control
  input  logic                   merge_start,
  input  logic                   status_request,
  input  logic                   status_refused,
  input  logic [2:0]             status_reasons,
  input  logic [15:0]            dropped_count,

  // Result stream
  output logic                   out_valid_q,      // ANDed with the reset release at the port
  output logic [63:0]            out_data,
  input  logic                   out_ready,

  // To control
  output logic                   word_done,
  output logic [15:0]            word_dropped
);

  // Entry fields {valid, energy[20:0], offset[6:0], hypothesis[4:0], root[1:0]}
  // become a key whose larger value ranks higher:
  // {valid, energy, ~offset, ~lane, ~hypothesis, ~root}.
  localparam int SLOTS = 4;
  localparam int KEY = 38;

  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    PAIR,
    MERGE,
    PICK,
    LOAD
  } state_t;

  state_t     state;
  logic [2:0] rank;
  logic [3:0] pointer [SLOTS];
  logic       accept;
  logic       free;
  logic       last;

  // A word loads only into an empty register, which keeps out_ready off the
  // data path.
  assign accept = out_valid_q & out_ready & ~rst;
  assign free = ~out_valid_q;

  // HEADS

  logic [KEY-1:0] head [SLOTS];
  logic           head_clk;

  // The heads load only in the HEAD state, once a rank.
  acq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst | state == HEAD),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  for (genvar lane = 0; lane < SLOTS; lane++) begin : g_head
    if (lane < LANES) begin : g_used
      logic [35:0] entry;
      logic [1:0]  number;

      assign entry = best[lane][36*pointer[lane][2:0] +: 36];
      assign number = 2'(lane);

      always_ff @(posedge head_clk) begin
        if (state == HEAD) begin
          if (pointer[lane][3])
            head[lane] <= '0;
          else
            head[lane] <= {entry[35:14], ~entry[13:7], ~number, ~entry[6:2], ~entry[1:0]};
        end
      end
    end else begin : g_unused
      assign head[lane] = '0;
    end
  end

  // TOURNAMENT

  // Comparisons and selections take a cycle each, and the heads hold still
  // until the word is loaded.
  logic           pick_low;
  logic           pick_high;
  logic           pick;
  logic [KEY-1:0] pair [2];
  logic [KEY-2:0] winner;                  // valid bit dropped
  logic [1:0]     winner_lane;
  logic [20:0]    winner_energy;
  logic [8:0]     frequency;

  always_ff @(posedge clk) begin
    pick_low <= head[0] > head[1];
    pick_high <= head[2] > head[3];
    pair[0] <= pick_low ? head[0] : head[1];
    pair[1] <= pick_high ? head[2] : head[3];
    pick <= pair[0] > pair[1];
  end

  // DETECTION
  // Each head is compared with the threshold in two steps, by segments of seven bits and
  // then as a whole, and the result follows its head through the tournament. The heads
  // hold still from PAIR until the word is loaded.
  logic [SLOTS-1:0][2:0] segment_above;
  logic [SLOTS-1:0][2:0] segment_equal;
  logic [SLOTS-1:0]      head_detected;
  logic [1:0]            pair_detected;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < SLOTS; lane++) begin
      for (int segment = 0; segment < 3; segment++) begin
        segment_above[lane][segment] <= head[lane][16 + 7*segment +: 7] > threshold[7*segment +: 7];
        segment_equal[lane][segment] <= head[lane][16 + 7*segment +: 7] == threshold[7*segment +: 7];
      end
      head_detected[lane] <= threshold != 21'd0
        && (segment_above[lane][2] || segment_equal[lane][2]
            && (segment_above[lane][1] || segment_equal[lane][1]
                && (segment_above[lane][0] || segment_equal[lane][0])));
    end
    pair_detected[0] <= pick_low ? head_detected[0] : head_detected[1];
    pair_detected[1] <= pick_high ? head_detected[2] : head_detected[3];
  end

  assign winner = (KEY-1)'(pick ? pair[0] : pair[1]);
  assign winner_lane = ~winner[8:7];
  assign winner_energy = winner[36:16];
  assign frequency = {grid_base[7], grid_base} + {2'b00, ~winner[8:2]};

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      rank <= 3'd0;
      for (int lane = 0; lane < SLOTS; lane++)
        pointer[lane] <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (merge_start) begin
            state <= HEAD;
            rank <= 3'd0;
            for (int lane = 0; lane < SLOTS; lane++)
              pointer[lane] <= 4'd0;
          end
        end
        HEAD: state <= PAIR;
        PAIR: state <= MERGE;
        MERGE: state <= PICK;
        PICK: state <= LOAD;
        default: begin
          if (free) begin
            state <= rank == 3'd7 ? IDLE : HEAD;
            rank <= rank + 3'd1;
            pointer[winner_lane] <= pointer[winner_lane] + 4'd1;
          end
        end
      endcase
    end
  end

  // OUTPUT REGISTER

  logic load_result;
  logic load_status;

  assign load_result = state == LOAD && free;
  assign load_status = status_request;

  always_ff @(posedge clk) begin
    if (rst)
      out_valid_q <= 1'b0;
    else if (load_result || load_status)
      out_valid_q <= 1'b1;
    else if (accept)
      out_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_result) begin
      out_data <= {2'b00, &winner_energy, rank, winner_energy, ~winner[15:9], frequency,
                   ~winner[1:0], pick ? pair_detected[0] : pair_detected[1], 2'b00, dropped_count};
      last <= rank == 3'd7;
    end else if (load_status) begin
      out_data <= {1'b1, status_refused, 43'd0, status_reasons, dropped_count};
      last <= 1'b1;
    end
  end

  assign word_done = accept & last;
  assign word_dropped = out_data[15:0];

endmodule
