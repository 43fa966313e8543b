// Cell acquisition engine top level.
module acq_engine #(
  parameter int LANES = 3                 // 2 to 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET

  logic release_n;
  logic rst;

  acq_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (release_n)
  );

  assign rst = ~release_n;

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // INGRESS

  logic         in_ready_q;
  logic         busy;
  logic         limit_on;
  logic [24:0]  sample_limit;
  logic         data_valid;
  logic [47:0]  data;
  logic [1:0]   data_phase;
  logic         start_mark;
  logic [24:0]  sample_count;
  logic [15:0]  window_start;
  logic [7:0]   grid_base;
  logic [7:0]   pass_count;
  logic [15:0]  pass_period;
  logic [20:0]  threshold;
  logic         ref_write;
  logic [8:0]   ref_index;
  logic [31:0]  ref_samples;
  logic         start;
  logic [2:0]   start_reasons;
  logic         config_dropped;

  acq_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready_q     (in_ready_q),
    .busy           (busy),
    .limit_on       (limit_on),
    .sample_limit   (sample_limit),
    .data_valid     (data_valid),
    .data           (data),
    .data_phase     (data_phase),
    .start_mark     (start_mark),
    .sample_count   (sample_count),
    .window_start   (window_start),
    .grid_base      (grid_base),
    .pass_count     (pass_count),
    .pass_period    (pass_period),
    .threshold      (threshold),
    .ref_write      (ref_write),
    .ref_index      (ref_index),
    .ref_samples    (ref_samples),
    .start          (start),
    .start_reasons  (start_reasons),
    .config_dropped (config_dropped)
  );

  assign in_ready = in_ready_q & release_n;

  // FRONT END AND HISTORY

  logic             sample_valid;
  logic             sample_first;
  logic [31:0]      sample;
  logic [1:0]       history_read;
  logic [5:0]       history_address;
  logic [1:0][255:0] history_data;

  acq_frontend u_frontend (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .data_valid   (data_valid),
    .data         (data),
    .data_phase   (data_phase),
    .start_mark   (start_mark),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample)
  );

  acq_history u_history (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample),
    .read_enable  (history_read),
    .read_address (history_address),
    .read_data    (history_data)
  );

  // REFERENCE STORE

  logic         reference_read;
  logic [5:0]   reference_address;
  logic [255:0] reference_data;

  acq_refstore u_refstore (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (ref_write),
    .write_index   (ref_index),
    .write_samples (ref_samples),
    .read_enable   (reference_read),
    .read_address  (reference_address),
    .read_data     (reference_data)
  );

  // CONTROL

  logic        step_valid;
  logic        step_antenna;
  logic [4:0]  step_chunk;
  logic [1:0]  step_root;
  logic [9:0]  offset;
  logic [6:0]  window_offset;
  logic        pass_first;
  logic        pass_last;
  logic        lane_done;
  logic        word_done;
  logic [15:0] word_dropped;
  logic        merge_start;
  logic        status_request;
  logic        status_refused;
  logic [2:0]  status_reasons;
  logic [15:0] dropped_count;

  acq_control u_control (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .start_reasons  (start_reasons),
    .config_dropped (config_dropped),
    .window_start   (window_start),
    .pass_count     (pass_count),
    .pass_period    (pass_period),
    .sample_count   (sample_count),
    .busy           (busy),
    .limit_on       (limit_on),
    .sample_limit   (sample_limit),
    .step_valid     (step_valid),
    .step_antenna   (step_antenna),
    .step_chunk     (step_chunk),
    .step_root      (step_root),
    .offset         (offset),
    .window_offset  (window_offset),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .lane_done      (lane_done),
    .word_done      (word_done),
    .word_dropped   (word_dropped),
    .merge_start    (merge_start),
    .status_request (status_request),
    .status_refused (status_refused),
    .status_reasons (status_reasons),
    .dropped_count  (dropped_count)
  );

  // CORRELATOR AND FILL BUFFER

  logic        partial_valid;
  logic [19:0] partial;
  logic        partial_first;
  logic        partial_last;

  acq_correlator u_correlator (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .step_valid        (step_valid),
    .step_antenna      (step_antenna),
    .step_chunk        (step_chunk),
    .step_root         (step_root),
    .offset            (offset),
    .history_read      (history_read),
    .history_address   (history_address),
    .history_data      (history_data),
    .reference_read    (reference_read),
    .reference_address (reference_address),
    .reference_data    (reference_data),
    .partial_valid     (partial_valid),
    .partial           (partial),
    .partial_first     (partial_first),
    .partial_last      (partial_last)
  );

  // Lane chain, entry 0 from the fill buffer and entry L + 1 from lane L
  logic         chain_load      [LANES+1];
  logic [959:0] chain_partials  [LANES+1];
  logic [6:0]   chain_offset    [LANES+1];
  logic         chain_first     [LANES+1];
  logic         chain_last      [LANES+1];
  logic [7:0]   chain_grid_base [LANES+1];

  acq_partials u_partials (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .partial_valid  (partial_valid),
    .partial        (partial),
    .partial_first  (partial_first),
    .partial_last   (partial_last),
    .window_offset  (window_offset),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .grid_base      (grid_base),
    .load           (chain_load[0]),
    .partials       (chain_partials[0]),
    .load_offset    (chain_offset[0]),
    .load_first     (chain_first[0]),
    .load_last      (chain_last[0]),
    .load_grid_base (chain_grid_base[0])
  );

  // LANES

  logic [LANES-1:0][287:0] best;
  logic [LANES-1:0]        done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .load_in        (chain_load[lane]),
      .partials_in    (chain_partials[lane]),
      .offset_in      (chain_offset[lane]),
      .first_in       (chain_first[lane]),
      .last_in        (chain_last[lane]),
      .grid_base_in   (chain_grid_base[lane]),
      .load_out       (chain_load[lane+1]),
      .partials_out   (chain_partials[lane+1]),
      .offset_out     (chain_offset[lane+1]),
      .first_out      (chain_first[lane+1]),
      .last_out       (chain_last[lane+1]),
      .grid_base_out  (chain_grid_base[lane+1]),
      .best           (best[lane]),
      .done           (done[lane])
    );
  end

  assign lane_done = done[LANES-1];

  // SORTER AND RESULT STREAM

  logic out_valid_q;

  acq_sorter #(
    .LANES (LANES)
  ) u_sorter (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .best           (best),
    .grid_base      (grid_base),
    .threshold      (threshold),
    .merge_start    (merge_start),
    .status_request (status_request),
    .status_refused (status_refused),
    .status_reasons (status_reasons),
    .dropped_count  (dropped_count),
    .out_valid_q    (out_valid_q),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .word_done      (word_done),
    .word_dropped   (word_dropped)
  );

  assign out_valid = out_valid_q & release_n;

endmodule
