// Run control: passes, offset slots, refusal, busy and the dropped count.
module acq_control (
  input  logic         clk,
  input  logic         rst,

  // From ingress
  input  logic         start,
  input  logic [2:0]   start_reasons,
  input  logic         config_dropped,
  input  logic [15:0]  window_start,
  input  logic [7:0]   pass_count,
  input  logic [15:0]  pass_period,
  input  logic [24:0]  sample_count,

  // To ingress
  output logic         busy,
  output logic         limit_on,
  output logic [24:0]  sample_limit,

  // Offset slot
  output logic         step_valid,
  output logic         step_antenna,
  output logic [4:0]   step_chunk,
  output logic [1:0]   step_root,
  output logic [9:0]   offset,            // absolute offset n mod 1024
  output logic [6:0]   window_offset,
  output logic         pass_first,
  output logic         pass_last,

  // Lanes and result stream
  input  logic         lane_done,
  input  logic         word_done,         // last word of a request accepted
  input  logic [15:0]  word_dropped,      // count carried by that word
  output logic         merge_start,
  output logic         status_request,
  output logic         status_refused,
  output logic [2:0]   status_reasons,
  output logic [15:0]  dropped_count
);

  // Samples past the offset that must be complete before it runs
  localparam logic [24:0] LEAD = 25'd528;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    OUTPUT
  } state_t;

  state_t state;
  logic   begin_run;

  assign busy = state != IDLE;
  assign begin_run = start && start_reasons == 3'b000;

  // NEXT OFFSET

  logic [23:0] next_offset;
  logic [23:0] next_base;               // w + p P
  logic [23:0] following_base;          // w + (p + 1) P
  logic [6:0]  next_window_offset;
  logic [7:0]  next_pass;
  logic        offsets_left;
  logic [24:0] need;
  logic        need_valid;
  logic        ready;
  logic        slot_end;
  logic        slot_free;
  logic        launch;

  assign launch = ready && slot_free;

  always_ff @(posedge clk) begin
    if (begin_run) begin
      next_offset <= {8'd0, window_start};
      next_base <= {8'd0, window_start};
      next_window_offset <= 7'd0;
      next_pass <= 8'd0;
    end else if (launch) begin
      if (next_window_offset == 7'd127) begin
        next_offset <= following_base;
        next_base <= following_base;
        next_pass <= next_pass + 8'd1;
      end else begin
        next_offset <= next_offset + 24'd1;
      end
      next_window_offset <= next_window_offset + 7'd1;
    end
  end

  // A pass ends at least 128 slots after its base was set
  always_ff @(posedge clk) begin
    following_base <= next_base + {8'd0, pass_period};
  end

  always_ff @(posedge clk) begin
    if (rst)
      offsets_left <= 1'b0;
    else if (begin_run)
      offsets_left <= 1'b1;
    else if (launch && next_window_offset == 7'd127)
      offsets_left <= next_pass + 8'd1 != pass_count;
  end

  // The need is one cycle behind the next offset, so readiness is held off
  // for the cycle after each change.
  always_ff @(posedge clk) begin
    need <= {1'b0, next_offset} + LEAD;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      need_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      need_valid <= !(begin_run || launch);
      ready <= state == RUN && offsets_left && need_valid && !(begin_run || launch) && sample_count >= need;
    end
  end

  // SLOT

  // The end of the slot and a free slot counter are flagged a cycle ahead
  // to keep the decode off the launch path.
  logic slot_ending;

  assign slot_ending = step_valid && step_antenna && step_chunk == 5'd31 && step_root == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_end <= 1'b0;
      slot_free <= 1'b1;
    end else begin
      slot_end <= slot_ending;
      slot_free <= !launch && (!step_valid || slot_end || slot_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_antenna <= 1'b0;
      step_chunk <= 5'd0;
      step_root <= 2'd0;
    end else if (launch) begin
      step_valid <= 1'b1;
      step_antenna <= 1'b0;
      step_chunk <= 5'd0;
      step_root <= 2'd0;
    end else if (step_valid) begin
      if (slot_end)
        step_valid <= 1'b0;
      if (step_root == 2'd2) begin
        step_root <= 2'd0;
        step_chunk <= step_chunk + 5'd1;
        if (step_chunk == 5'd31)
          step_antenna <= ~step_antenna;
      end else begin
        step_root <= step_root + 2'd1;
      end
    end
  end

  // CURRENT OFFSET

  logic [23:0] current_offset;

  always_ff @(posedge clk) begin
    if (launch) begin
      current_offset <= next_offset;
      window_offset <= next_window_offset;
      pass_first <= next_pass == 8'd0;
      pass_last <= next_pass + 8'd1 == pass_count;
    end
  end

  // HISTORY LIMIT

  // The oldest sample still needed is that of the running offset, or of the
  // next one between slots. A sample may complete if its word does not
  // land on that sample's word in the 64-word store. The limit trails the
  // offsets by two cycles, which only makes it lower.
  logic [19:0] oldest_word;
  logic        limit_early;

  assign offset = current_offset[9:0];

  always_ff @(posedge clk) begin
    oldest_word <= step_valid ? current_offset[23:4] : next_offset[23:4];
    sample_limit <= {21'(oldest_word) + 21'd63, 4'hf};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_early <= 1'b0;
      limit_on <= 1'b0;
    end else begin
      limit_early <= state == RUN && (offsets_left || step_valid);
      limit_on <= limit_early;
    end
  end

  // STATE

  logic [15:0] dropped_next;

  assign dropped_next = config_dropped && dropped_count != 16'hffff ? dropped_count + 16'd1 : dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      merge_start <= 1'b0;
      status_request <= 1'b0;
      status_refused <= 1'b0;
      status_reasons <= 3'b000;
    end else begin
      merge_start <= 1'b0;
      status_request <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !begin_run) begin
            state <= OUTPUT;
            status_request <= 1'b1;
            status_refused <= 1'b1;
            status_reasons <= start_reasons;
          end else if (begin_run) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (lane_done) begin
            state <= OUTPUT;
            merge_start <= 1'b1;
          end
        end
        default: begin
          // A status word follows while the count has grown since the last
          // word was loaded, a drop in this very cycle included.
          if (word_done) begin
            if (dropped_next != word_dropped) begin
              status_request <= 1'b1;
              status_refused <= 1'b0;
              status_reasons <= 3'b000;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      dropped_count <= 16'd0;
    else
      dropped_count <= dropped_next;
  end

endmodule
