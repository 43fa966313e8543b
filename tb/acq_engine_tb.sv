`timescale 1ns/1ps

module acq_engine_tb;

  // LIMITS
  localparam int BEATS_MAX       = 1 << 18;
  localparam int WORDS_MAX       = 1 << 12;
  localparam int META_MAX        = 32;
  localparam int HOLDS_MAX       = 8;     // exact holds of a case, three meta lines each
  localparam int RESET_CYCLES    = 16;
  localparam int DRAIN_CYCLES    = 2000;
  localparam int NOMINAL_SPACING = 48;    // cycles per beat at 30.72 Msps
  localparam int WINDOW_DELAY    = 2000;  // cycles after in_ready first falls
  localparam int WINDOW_BEATS    = 512;   // data beats, 128 samples
  localparam int HISTORY_SAMPLES = 1024;
  localparam int HELD_WORD       = 3;     // word held across the mid-traffic reset
  localparam int BANKS           = 12;    // four in each of the three lanes
  localparam int BANK_WORDS      = 256;
  localparam int IDLE_CYCLES     = 400;   // watched after the closing reset

  localparam logic [47:0] BEAT_FILL = 48'h800_0_dead_beef;
  localparam logic [63:0] WORD_FILL = '1;

  // PORTS
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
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

  // RUN SETTINGS
  string test       = "workload";
  real   period_ns  = 0.678168;
  int    seed       = 1;
  int    source_rng = 1;
  int    sink_rng   = 1;
  bit    failed     = 1'b0;

  // CASE
  logic [47:0] beats    [BEATS_MAX];
  logic [63:0] expected [WORDS_MAX];
  logic [31:0] meta     [META_MAX];
  string       case_name  = "";
  int          beat_count = 0;
  int          word_count = 0;

  // OUTCOME
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      if (case_name != "")
        $error("case %s: %s", case_name, message);
      else
        $error("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Bit 18 is the detected flag of a result word and a reason of a status word.
  function automatic string describe(logic [63:0] word);
    return $sformatf("status %0d refused %0d saturated %0d rank %0d energy %0d offset %0d frequency %0d root %0d detected %0d reasons %b dropped %0d",
                     word[63], word[62], word[61], word[60:58], word[57:37], word[36:30],
                     $signed(word[29:21]), word[20:19], !word[63] && word[18],
                     word[63] ? word[18:16] : {1'b0, word[17:16]}, word[15:0]);
  endfunction

  function automatic string differences(logic [63:0] want, logic [63:0] got);
    string text = "";
    if (want[63] != got[63])       text = {text, $sformatf(" status %0d/%0d", want[63], got[63])};
    if (want[62] != got[62])       text = {text, $sformatf(" refused %0d/%0d", want[62], got[62])};
    if (want[61] != got[61])       text = {text, $sformatf(" saturated %0d/%0d", want[61], got[61])};
    if (want[60:58] != got[60:58]) text = {text, $sformatf(" rank %0d/%0d", want[60:58], got[60:58])};
    if (want[57:37] != got[57:37]) text = {text, $sformatf(" energy %0d/%0d", want[57:37], got[57:37])};
    if (want[36:30] != got[36:30]) text = {text, $sformatf(" offset %0d/%0d", want[36:30], got[36:30])};
    if (want[29:21] != got[29:21]) text = {text, $sformatf(" frequency %0d/%0d", $signed(want[29:21]), $signed(got[29:21]))};
    if (want[20:19] != got[20:19]) text = {text, $sformatf(" root %0d/%0d", want[20:19], got[20:19])};
    if (want[63] || got[63]) begin
      if (want[18:16] != got[18:16]) text = {text, $sformatf(" reasons %b/%b", want[18:16], got[18:16])};
    end else begin
      if (want[18] != got[18])       text = {text, $sformatf(" detected %0d/%0d", want[18], got[18])};
      if (want[17:16] != got[17:16]) text = {text, $sformatf(" reasons %b/%b", want[17:16], got[17:16])};
    end
    if (want[15:0] != got[15:0])   text = {text, $sformatf(" dropped %0d/%0d", want[15:0], got[15:0])};
    return text;
  endfunction

  function automatic bit is_config(logic [47:0] beat);
    return beat[47:36] == 12'h800;
  endfunction

  function automatic bit is_start(logic [47:0] beat);
    return is_config(beat) && beat[35:32] == 4'd6;
  endfunction

  // Random choices come from $random with a state taken from +seed, because
  // the simulator seeds $urandom only from its own plusarg.
  function automatic int unsigned draw(inout int state, input int unsigned limit);
    int unsigned value;
    value = $random(state);
    return value % limit;
  endfunction

  // RESET MODEL
  // The synchronized reset acts two edges after rst_n changes, in both
  // directions. The synchronizer starts unknown, so nothing is checked until
  // the model has seen the reset act.
  logic   sync_first    = 1'b1;
  logic   sync_second   = 1'b1;
  bit     armed         = 1'b0;
  int     release_edges = 0;
  longint cycle         = 0;
  wire    model_reset   = !sync_second;
  wire    checking      = armed || model_reset;

  always @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
    cycle <= cycle + 1;
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 1000)
      release_edges <= release_edges + 1;
    if (model_reset)
      armed <= 1'b1;
  end

  // SOURCE
  bit source_on      = 1'b0;
  bit source_gaps    = 1'b0;
  int source_pace    = 1;
  int next_beat      = 0;
  int gap_left       = 0;
  int hold_word      = -1;
  int held_beat      = -1;
  int words_accepted = 0;
  int in_index       = 0;               // beat on in_data

  // Exact holds: word hold_words[h] is held, beats hold_first[h] to
  // hold_last[h] are offered only once it is held, and the word is accepted
  // in the cycle after hold_last[h] is, the cycle in which the engine decodes
  // that beat.
  int     hold_count    = 0;
  int     hold_next     = 0;
  int     hold_words [HOLDS_MAX];
  int     hold_first [HOLDS_MAX];
  int     hold_last  [HOLDS_MAX];
  longint release_cycle = -1;
  int     releases_met  = 0;

  function automatic bit may_offer(int index);
    if (index == held_beat && hold_word >= 0)
      return out_valid && !out_ready && words_accepted == hold_word;
    if (hold_next < hold_count && index == hold_first[hold_next])
      return out_valid && !out_ready && words_accepted == hold_words[hold_next];
    return 1'b1;
  endfunction

  function automatic bit releasing();
    return hold_next < hold_count && in_valid && in_ready && in_index == hold_last[hold_next];
  endfunction

  always @(posedge clk) begin
    if (source_on) begin
      if (in_valid && in_ready) begin
        next_beat = next_beat + 1;
        if (source_pace > 1)
          gap_left = source_pace - 1;
        else if (source_gaps && draw(source_rng, 4) == 0)
          gap_left = 1 + draw(source_rng, 3);
      end

      if (in_valid && !in_ready) begin
        // beat stays offered
      end else if (gap_left > 0) begin
        gap_left = gap_left - 1;
        in_valid <= 1'b0;
      end else if (next_beat < beat_count && may_offer(next_beat)) begin
        in_valid <= 1'b1;
        in_data  <= beats[next_beat];
        in_index <= next_beat;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // SINK
  typedef enum int {READY_LOW, READY_HIGH, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_LOW;

  always @(posedge clk) begin
    int after;
    after = words_accepted + int'(out_valid && out_ready && !model_reset);
    case (ready_mode)
      READY_LOW:    out_ready <= 1'b0;
      READY_HIGH:   out_ready <= 1'b1;
      READY_RANDOM: out_ready <= draw(sink_rng, 5) != 0;
    endcase
    if (hold_word >= 0 && after == hold_word)
      out_ready <= 1'b0;
    if (hold_next < hold_count && after == hold_words[hold_next])
      out_ready <= releasing();
  end

  // CHECKS
  int          beats_accepted   = 0;
  int          data_accepted    = 0;
  int          starts_accepted  = 0;
  bit          offsets_done     = 1'b0;
  bit          nominal          = 1'b0;
  bit          out_pending      = 1'b0;
  logic [63:0] out_pending_data = '0;
  bit          in_pending       = 1'b0;
  logic [47:0] in_pending_data  = '0;
  longint      watchdog_limit   = 0;

  always @(posedge clk) begin
    if (checking && model_reset) begin
      if (in_ready)
        fail("in_ready is high while the logic is in reset");
      if (out_valid)
        fail("out_valid is high while the logic is in reset");
      offsets_done <= 1'b1;
    end

    if (checking && !model_reset) begin
      // held result word
      if (out_pending && !out_valid)
        fail($sformatf("out_valid fell before word %0d was accepted", words_accepted));
      else if (out_pending && out_data != out_pending_data)
        fail($sformatf("out_data changed while word %0d was held: %h became %h",
                       words_accepted, out_pending_data, out_data));

      // own input discipline
      if (in_pending && rst_n && (!in_valid || in_data != in_pending_data))
        fail($sformatf("the testbench changed beat %0d before it was accepted", next_beat));

      // in_ready after reset, with no offset pending and at the nominal rate
      // Words leave only after the last offset, so from the first word until
      // the next start no offset is pending.
      if (release_edges == 3 && !in_ready)
        fail("in_ready did not rise within three cycles after rst_n rose");
      else if (release_edges > 3 && offsets_done && !in_ready)
        fail($sformatf("in_ready is low with no offset pending (beat %0d)", beats_accepted));
      else if (release_edges > 3 && nominal && !in_ready)
        fail($sformatf("in_ready is low at the nominal rate (beat %0d)", beats_accepted));

      // result words
      if (out_valid && words_accepted >= word_count)
        fail($sformatf("an extra result word %h is offered after the %0d expected: %s",
                       out_data, word_count, describe(out_data)));
      if (out_valid && out_ready && words_accepted < word_count) begin
        if (out_data != expected[words_accepted]) begin
          $display("word %0d of %s at cycle %0d", words_accepted, case_name, cycle);
          $display("  expected %h: %s", expected[words_accepted], describe(expected[words_accepted]));
          $display("  received %h: %s", out_data, describe(out_data));
          $display("  mismatch (expected/received):%s", differences(expected[words_accepted], out_data));
          fail($sformatf("result word %0d of %s mismatches", words_accepted, case_name));
        end
        words_accepted <= words_accepted + 1;
        offsets_done <= 1'b1;
      end

      // exact holds
      if (releasing()) begin
        if (!(out_valid && !out_ready && words_accepted == hold_words[hold_next]))
          fail($sformatf("beat %0d is accepted at cycle %0d while word %0d is not held",
                         in_index, cycle, hold_words[hold_next]));
        release_cycle <= cycle;
      end
      if (hold_next < hold_count && out_valid && out_ready && words_accepted == hold_words[hold_next]) begin
        if (release_cycle != cycle - 1)
          fail($sformatf("word %0d is accepted at cycle %0d, not in the cycle after beat %0d (cycle %0d)",
                         words_accepted, cycle, hold_last[hold_next], release_cycle));
        releases_met <= releases_met + 1;
        hold_next    <= hold_next + 1;
      end

      // accepted beats
      if (in_valid && in_ready) begin
        beats_accepted <= beats_accepted + 1;
        if (!is_config(in_data))
          data_accepted <= data_accepted + 1;
        if (is_start(in_data)) begin
          starts_accepted <= starts_accepted + 1;
          offsets_done <= 1'b0;
        end
      end
    end

    out_pending      <= checking && !model_reset && out_valid && !out_ready;
    out_pending_data <= out_data;
    in_pending       <= checking && !model_reset && rst_n && in_valid && !in_ready;
    in_pending_data  <= in_data;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (watchdog_limit != 0 && cycle >= watchdog_limit)
      fail($sformatf("watchdog at cycle %0d: %0d of %0d words and %0d of %0d beats of %s done",
                     cycle, words_accepted, word_count, next_beat, beat_count, case_name));
  end

  // THROUGHPUT
  // The window opens on the first data beat accepted WINDOW_DELAY cycles
  // after in_ready first falls behind a start, and closes WINDOW_BEATS data
  // beats later. A stall after the window shows that in_ready still
  // throttled the input when it closed.
  bit     measure_on    = 1'b0;
  longint fall_cycle    = -1;
  longint window_first  = -1;
  longint window_last   = -1;
  int     window_beat   = 0;
  int     window_stalls = 0;
  bit     stall_after   = 1'b0;

  always @(posedge clk) begin
    if (measure_on && armed && !model_reset) begin
      if (fall_cycle < 0 && starts_accepted > 0 && !in_ready)
        fall_cycle <= cycle;

      if (in_valid && in_ready && !is_config(in_data)) begin
        if (window_first < 0 && fall_cycle >= 0 && cycle >= fall_cycle + longint'(WINDOW_DELAY)) begin
          window_first <= cycle;
          window_beat  <= data_accepted + 1;
        end else if (window_first >= 0 && window_last < 0 && data_accepted + 1 == window_beat + WINDOW_BEATS) begin
          window_last <= cycle;
        end
      end

      if (in_valid && !in_ready) begin
        if (window_first >= 0 && window_last < 0)
          window_stalls <= window_stalls + 1;
        if (window_last >= 0)
          stall_after <= 1'b1;
      end
    end
  end

  // BANK ACTIVITY
  // The bank model records its pins at every clock edge, in the RTL and in
  // the netlists alike, and the checks below read that record on the falling
  // edge. An edge is judged by the state of the cycle that it ends, which the
  // previous falling edge left in the activity_* flags.
  //
  // While the synchronized reset acts, every bank is clocked once a cycle.
  // Outside it a bank is clocked only for an access. The accesses of an
  // acquisition are counted from its start packet until its first result
  // word, and from then until the next start the banks must stay idle.
  // Reads and writes each walk the addresses upward, one offset and one pass
  // after another, and the two words of an offset's pair (groups b and b + 4)
  // are 96 cycles apart.
  bit         activity_armed = 1'b0;
  bit         activity_reset = 1'b0;
  bit         activity_idle  = 1'b0;
  longint     activity_cycle = 0;
  bit         activity_open  = 1'b0;
  int         acquisition    = 0;       // since the case was loaded
  int         reset_cycles   = 0;
  int         accessed_runs  = 0;
  longint     bank_reads     = 0;
  longint     bank_writes    = 0;
  longint     bank_resets    = 0;
  int         reads       [BANKS];
  int         writes      [BANKS];
  int         reset_edges [BANKS];
  logic [7:0] next_read   [BANKS];
  logic [7:0] next_write  [BANKS];
  longint     last_read   [BANKS];
  longint     last_write  [BANKS];

  function automatic string bank_name(int b);
    return fakeram7_256x256_record::names[b];
  endfunction

  task automatic clear_counts();
    for (int b = 0; b < BANKS; b++) begin
      reads[b]      = 0;
      writes[b]     = 0;
      next_read[b]  = 8'd0;
      next_write[b] = 8'd0;
      last_read[b]  = -1;
      last_write[b] = -1;
    end
  endtask

  task automatic take_edge(int b);
    logic [7:0] address;
    address = fakeram7_256x256_record::addresses[b];
    if (activity_reset) begin
      reset_edges[b]++;
    end else if (!fakeram7_256x256_record::enabled[b]) begin
      fail($sformatf("%s is clocked without chip enable at cycle %0d", bank_name(b), activity_cycle));
    end else if (fakeram7_256x256_record::written[b]) begin
      if (activity_idle)
        fail($sformatf("%s writes address %0d at cycle %0d while the engine is idle", bank_name(b), address, activity_cycle));
      else if (address != next_write[b])
        fail($sformatf("%s writes address %0d at cycle %0d where %0d is due", bank_name(b), address, activity_cycle, next_write[b]));
      else if (address[0] && activity_cycle - last_write[b] != 96)
        fail($sformatf("%s writes address %0d %0d cycles after address %0d, not 96",
                       bank_name(b), address, activity_cycle - last_write[b], address - 8'd1));
      writes[b]++;
      next_write[b] = address + 8'd1;
      last_write[b] = activity_cycle;
    end else begin
      if (activity_idle)
        fail($sformatf("%s reads address %0d at cycle %0d while the engine is idle", bank_name(b), address, activity_cycle));
      else if (address != next_read[b])
        fail($sformatf("%s reads address %0d at cycle %0d where %0d is due", bank_name(b), address, activity_cycle, next_read[b]));
      else if (address[0] && activity_cycle - last_read[b] != 96)
        fail($sformatf("%s reads address %0d %0d cycles after address %0d, not 96",
                       bank_name(b), address, activity_cycle - last_read[b], address - 8'd1));
      reads[b]++;
      next_read[b] = address + 8'd1;
      last_read[b] = activity_cycle;
    end
  endtask

  task automatic close_acquisition();
    int passes;
    for (int b = 1; b < BANKS; b++) begin
      if (reads[b] != reads[0] || writes[b] != writes[0])
        fail($sformatf("acquisition %0d of %s: %s has %0d reads and %0d writes, %s has %0d and %0d",
                       acquisition, case_name, bank_name(b), reads[b], writes[b], bank_name(0), reads[0], writes[0]));
    end
    if (reads[0] != writes[0] || reads[0] % BANK_WORDS != 0)
      fail($sformatf("acquisition %0d of %s: %0d reads and %0d writes at each bank, not whole passes",
                     acquisition, case_name, reads[0], writes[0]));
    passes = reads[0] / BANK_WORDS + 1;
    // The first start of a case runs with the configuration read ahead of
    // it, unless its first word is a status word.
    if (acquisition == 0 && !expected[0][63] && passes != schedule_pass_count)
      fail($sformatf("acquisition 0 of %s: %0d reads at each bank, where C = %0d gives %0d",
                     case_name, reads[0], schedule_pass_count, BANK_WORDS * (schedule_pass_count - 1)));
    if (reads[0] > 0) begin
      $display("acquisition %0d of %s: %0d reads and %0d writes at each bank", acquisition, case_name, reads[0], writes[0]);
      accessed_runs++;
    end
`ifdef WINDOW_CLOCKS
    close_window(acquisition == 0);
`endif
    bank_reads  += longint'(reads[0]) * BANKS;
    bank_writes += longint'(writes[0]) * BANKS;
    acquisition++;
    clear_counts();
  endtask

  always @(negedge clk) begin
`ifdef WINDOW_CLOCKS
    if (!window_found)
      find_window_gates();
    if (window_found && activity_armed)
      take_window_edges();
    foreach (asap7_clock_gate_record::clocked[g])
      asap7_clock_gate_record::clocked[g] = 1'b0;
`endif

    for (int b = 0; b < BANKS && b < fakeram7_256x256_record::instances; b++) begin
      if (fakeram7_256x256_record::clocked[b] && activity_armed)
        take_edge(b);
      fakeram7_256x256_record::clocked[b] = 1'b0;
    end

    if (checking && model_reset) begin
      if (reset_cycles == 0) begin
        clear_counts();
`ifdef WINDOW_CLOCKS
        clear_window_counts();
`endif
        foreach (reset_edges[b])
          reset_edges[b] = 0;
        activity_open = 1'b0;
      end
      reset_cycles++;
    end else if (checking) begin
      if (reset_cycles > 0) begin
        for (int b = 0; b < BANKS; b++)
          if (reset_edges[b] != reset_cycles)
            fail($sformatf("%s has %0d clock edges in a reset of %0d cycles", bank_name(b), reset_edges[b], reset_cycles));
        bank_resets += longint'(reset_cycles) * BANKS;
        reset_cycles = 0;
      end
      if (!offsets_done)
        activity_open = 1'b1;
      else if (activity_open) begin
        close_acquisition();
        activity_open = 1'b0;
      end
    end

    activity_armed = checking && fakeram7_256x256_record::instances == BANKS;
    activity_reset = model_reset;
    activity_idle  = offsets_done;
    activity_cycle = cycle;
  end

  task automatic report_activity();
    if (fakeram7_256x256_record::instances != BANKS)
      fail($sformatf("%0d banks are found, not %0d", fakeram7_256x256_record::instances, BANKS));
    else if (activity_open)
      fail("the closing reset left an acquisition open");
    else
      $display("bank activity: %0d banks, %0d acquisitions with accesses, %0d reads, %0d writes, %0d reset edges",
               BANKS, accessed_runs, bank_reads, bank_writes, bank_resets);
`ifdef WINDOW_CLOCKS
    if (!window_found)
      fail($sformatf("no window clock gate is found for some lane (%0d, %0d and %0d gates in lanes 0 to 2)",
                     window_clones[0], window_clones[1], window_clones[2]));
    else
      $display("window clocks: %0d lanes, %0d gates with clones, %0d acquisitions with edges, %0d edges, %0d reset edges",
               LANES, window_gate.size(), window_runs, window_total, window_resets);
`endif
  endtask

  // WINDOW CLOCKS
  // The check reads the edges that our clock gate model records, so it is
  // compiled only with WINDOW_CLOCKS, in our own simulation of the RTL. The
  // sign-off's bench and gate-level runs take the kit's gate, which records
  // nothing. A lane's window gate is found by its instance name, and every
  // copy of it must have the same edges.
  //
  // One offset opens the gate for 203 edges: the load, the other 191 slots,
  // and 11 edges that carry the last slot out of the insert stage. Offsets
  // that follow within that span join one burst, and the window's last bin
  // adds the edge at which done falls. Lane L runs L cycles behind lane 0,
  // so outside reset its edges are lane 0's, L cycles later. While the
  // synchronized reset acts, every window clock has one edge a cycle, and
  // while the engine is idle none.
`ifdef WINDOW_CLOCKS
  localparam int LANES         = 3;
  localparam int OFFSET_CYCLES = 192;
  localparam int OFFSET_EDGES  = 203;
  localparam int PASS_OFFSETS  = 128;

  bit     window_found   = 1'b0;
  int     window_gate    [$];           // record index of each gate and clone
  int     window_lane    [$];
  int     window_clones  [LANES];
  bit     lane_edge      [LANES];
  bit     lead_edge      [LANES];       // lane 0, 0 to LANES - 1 cycles ago
  bit     lead_reset     [LANES];
  int     burst          [LANES];
  longint window_edges   [LANES];       // since the start packet
  longint window_total   = 0;
  longint window_resets  = 0;
  int     window_runs    = 0;

  // A name holds g_lane[L] and u_window_gate, with dots, slashes or escapes
  // between them, and a clone adds a suffix.
  function automatic int lane_of(string name);
    for (int i = 0; i + 7 < name.len(); i++)
      if (name.substr(i, i + 6) == "g_lane[") begin
        for (int j = i + 8; j + 12 < name.len(); j++)
          if (name.substr(j, j + 12) == "u_window_gate")
            return name.getc(i + 7) - "0";
        return -1;
      end
    return -1;
  endfunction

  task automatic find_window_gates();
    int lane;
    window_gate.delete();
    window_lane.delete();
    window_clones = '{default: 0};
    for (int g = 0; g < asap7_clock_gate_record::names.size(); g++) begin
      lane = lane_of(asap7_clock_gate_record::names[g]);
      if (lane >= 0 && lane < LANES) begin
        window_gate.push_back(g);
        window_lane.push_back(lane);
        window_clones[lane]++;
      end
    end
    window_found = 1'b1;
    for (int l = 0; l < LANES; l++)
      window_found &= window_clones[l] > 0;
  endtask

  task automatic clear_window_counts();
    for (int l = 0; l < LANES; l++)
      window_edges[l] = 0;
  endtask

  task automatic take_window_edges();
    int clocked [LANES];
    clocked = '{default: 0};
    foreach (window_gate[c])
      clocked[window_lane[c]] += int'(asap7_clock_gate_record::clocked[window_gate[c]]);
    for (int l = 0; l < LANES; l++) begin
      if (clocked[l] != 0 && clocked[l] != window_clones[l])
        fail($sformatf("%0d of the %0d clones of lane %0d's window gate are clocked at cycle %0d",
                       clocked[l], window_clones[l], l, activity_cycle));
      lane_edge[l] = clocked[l] != 0;
    end

    for (int k = LANES - 1; k > 0; k--) begin
      lead_edge[k]  = lead_edge[k-1];
      lead_reset[k] = lead_reset[k-1];
    end
    lead_edge[0]  = lane_edge[0];
    lead_reset[0] = activity_reset;

    for (int l = 0; l < LANES; l++) begin
      if (activity_reset) begin
        if (!lane_edge[l])
          fail($sformatf("lane %0d's window clock has no edge at cycle %0d in reset", l, activity_cycle));
        window_resets++;
        burst[l] = 0;
        continue;
      end
      if (lane_edge[l] && activity_idle)
        fail($sformatf("lane %0d's window clock has an edge at cycle %0d while the engine is idle", l, activity_cycle));
      if (l > 0 && !lead_reset[l] && lane_edge[l] && !lead_edge[l])
        fail($sformatf("lane %0d's window clock has an edge at cycle %0d, and lane 0's had none at cycle %0d",
                       l, activity_cycle, activity_cycle - l));
      else if (l > 0 && !lead_reset[l] && !lane_edge[l] && lead_edge[l])
        fail($sformatf("lane %0d's window clock has no edge at cycle %0d, and lane 0's had one at cycle %0d",
                       l, activity_cycle, activity_cycle - l));
      if (lane_edge[l]) begin
        window_edges[l]++;
        burst[l]++;
      end else if (burst[l] > 0) begin
        if (burst[l] < OFFSET_EDGES)
          fail($sformatf("lane %0d's window clock stops at cycle %0d after %0d edges, fewer than one offset's %0d",
                         l, activity_cycle, burst[l], OFFSET_EDGES));
        burst[l] = 0;
      end
    end
  endtask

  // Offsets loaded back to back give the fewest edges, and offsets apart
  // from one another the most. Both counts include the edge at which done
  // falls.
  function automatic longint fewest_edges(longint offsets);
    return OFFSET_CYCLES * (offsets - 1) + OFFSET_EDGES + 1;
  endfunction

  task automatic close_window(bit first_known);
    longint offsets;
    longint fewest;
    longint most;
    if (!window_found) begin
      fail($sformatf("acquisition %0d of %s: no window clock gate is found for some lane (%0d, %0d and %0d gates in lanes 0 to 2)",
                     acquisition, case_name, window_clones[0], window_clones[1], window_clones[2]));
      return;
    end
    for (int l = 1; l < LANES; l++)
      if (window_edges[l] != window_edges[0])
        fail($sformatf("acquisition %0d of %s: lane %0d's window clock has %0d edges, lane 0's %0d",
                       acquisition, case_name, l, window_edges[l], window_edges[0]));
    offsets = longint'(PASS_OFFSETS) * schedule_pass_count;
    fewest  = fewest_edges(offsets);
    most    = OFFSET_EDGES * offsets + 1;
    if (first_known && expected[0][63] && window_edges[0] != 0)
      fail($sformatf("acquisition 0 of %s: %0d window clock edges for a refused start",
                     case_name, window_edges[0]));
    else if (first_known && !expected[0][63] && (window_edges[0] < fewest || window_edges[0] > most))
      fail($sformatf("acquisition 0 of %s: %0d window clock edges, outside %0d to %0d for C = %0d",
                     case_name, window_edges[0], fewest, most, schedule_pass_count));
    else if (window_edges[0] != 0 && window_edges[0] < fewest_edges(PASS_OFFSETS))
      fail($sformatf("acquisition %0d of %s: %0d window clock edges, fewer than one pass gives",
                     acquisition, case_name, window_edges[0]));
    if (window_edges[0] > 0) begin
      $display("acquisition %0d of %s: %0d window clock edges in each lane", acquisition, case_name, window_edges[0]);
      window_runs++;
    end
    window_total += window_edges[0] * LANES;
    clear_window_counts();
  endtask
`endif

  // CASE FILES
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    require_file({base, ".meta.hex"});
    require_file({base, ".beats.hex"});
    require_file({base, ".expect.hex"});
    if (failed)
      return;

    foreach (meta[i])
      meta[i] = '1;
    $readmemh({base, ".meta.hex"}, meta);
    beat_count    = meta[0];
    word_count    = meta[1];
    hold_count    = 0;
    hold_next     = 0;
    releases_met  = 0;
    release_cycle = -1;
    if (beat_count <= 0 || beat_count >= BEATS_MAX || word_count < 0 || word_count >= WORDS_MAX) begin
      fail($sformatf("%s.meta.hex gives %0d beats and %0d words", base, beat_count, word_count));
      return;
    end

    // Fill first, so that a short file shows.
    foreach (beats[i])
      beats[i] = BEAT_FILL;
    foreach (expected[i])
      expected[i] = WORD_FILL;
    $readmemh({base, ".beats.hex"}, beats);
    $readmemh({base, ".expect.hex"}, expected);
    if (beats[beat_count - 1] == BEAT_FILL || beats[beat_count] != BEAT_FILL)
      fail($sformatf("%s.beats.hex does not hold %0d beats", base, beat_count));
    if ((word_count > 0 && expected[word_count - 1] == WORD_FILL) || expected[word_count] != WORD_FILL)
      fail($sformatf("%s.expect.hex does not hold %0d words", base, word_count));

    // Every offset costs 192 cycles and needs at least one new sample of
    // four data beats, so 64 cycles a beat covers the run with margin.
    watchdog_limit = cycle + 64 * longint'(beat_count) * longint'(source_pace) + 200000;
    $display("case %s: %0d beats, %0d result words", name, beat_count, word_count);
    read_schedule();
    acquisition = 0;
  endtask

  // PLAYBACK
  task automatic start_case(string name, bit gaps, ready_mode_t mode);
    load_case(name);
    words_accepted = 0;
    next_beat      = 0;
    gap_left       = 0;
    source_gaps    = gaps;
    source_on      = 1'b1;
    ready_mode     = mode;
  endtask

  task automatic finish_case();
    while (!failed && (next_beat < beat_count || words_accepted < word_count))
      @(negedge clk);
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    $display("case %s done at cycle %0d: %0d beats, %0d words", case_name, cycle, next_beat, words_accepted);
    if (hold_count > 0 && releases_met != hold_count)
      fail($sformatf("%0d of the %0d held words were accepted in the cycle after their beat",
                     releases_met, hold_count));
    else if (hold_count > 0)
      $display("case %s: %0d held words, each accepted in the cycle after its beat", case_name, releases_met);
  endtask

  task automatic reset_engine();
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // WORKLOAD SCHEDULE
  // Read from the configuration ahead of the first start: window start w,
  // pass count C, pass period P and the data beats p before the start.
  // Sample 0 of the acquisition is decimated sample p / 4.
  int schedule_first_sample = 0;
  int schedule_last_offset  = 0;
  int schedule_pass_period  = 128;
  int schedule_window_start = 0;
  int schedule_pass_count   = 1;

  task automatic read_schedule();
    int window_start = 0;
    int pass_count   = 1;
    int pass_period  = 128;
    int data_before  = 0;
    for (int i = 0; i < beat_count && !is_start(beats[i]); i++) begin
      if (!is_config(beats[i]))
        data_before++;
      else if (beats[i][35:32] == 4'd1)
        window_start = int'(beats[i][15:0]);
      else if (beats[i][35:32] == 4'd3) begin
        pass_count  = int'(beats[i][7:0]);
        pass_period = int'(beats[i][31:16]);
      end
    end
    schedule_first_sample = data_before / 4;
    schedule_window_start = window_start;
    schedule_pass_period  = pass_period;
    schedule_pass_count   = pass_count;
    schedule_last_offset  = window_start + (pass_count - 1) * pass_period + 127;
    $display("schedule: w %0d, C %0d, P %0d, %0d data beats before the start, last offset %0d",
             window_start, pass_count, pass_period, data_before, schedule_last_offset);
  endtask

  task automatic report_throughput();
    int stream_data;
    int first_sample;
    int last_sample;
    int figure;

    if (window_last < 0) begin
      fail($sformatf("the throughput window did not complete (in_ready fell at cycle %0d, window opened at %0d)",
                     fall_cycle, window_first));
      return;
    end

    stream_data = 0;
    for (int i = 0; i < beat_count; i++)
      stream_data += int'(!is_config(beats[i]));
    first_sample = window_beat / 4 - schedule_first_sample;
    last_sample  = (window_beat + WINDOW_BEATS) / 4 - schedule_first_sample;
    figure = int'((4 * (window_last - window_first) + 64'(WINDOW_BEATS / 2)) / 64'(WINDOW_BEATS));
    $display("window: data beats %0d to %0d (samples %0d to %0d), cycles %0d to %0d, %0d stalled cycles",
             window_beat, window_beat + WINDOW_BEATS, first_sample, last_sample,
             window_first, window_last, window_stalls);
    $display("FIGURE cycles_per_offset %0d", figure);

    // The offset in work trails the newest sample by about one history, so
    // the window has to close a history before the last offset.
    if (last_sample > schedule_last_offset + HISTORY_SAMPLES - 64)
      fail($sformatf("the window reaches sample %0d, too close to last offset %0d", last_sample, schedule_last_offset));
    if (window_beat + WINDOW_BEATS + 256 > stream_data)
      fail($sformatf("the window ends at data beat %0d of %0d", window_beat + WINDOW_BEATS, stream_data));
    if (schedule_pass_period > 128 &&
        (first_sample - HISTORY_SAMPLES - schedule_window_start) / schedule_pass_period !=
        (last_sample - HISTORY_SAMPLES - schedule_window_start) / schedule_pass_period)
      fail("the window spans a gap between passes");
    if (!stall_after)
      fail("in_ready no longer throttled the input after the window");
  endtask

  // MID-TRAFFIC RESET
  // Words 0 to HELD_WORD - 1 of the first stream are accepted and the next
  // one is held. rst_n falls while it is held and a beat is offered, and the
  // first beat of the second stream is offered as rst_n rises.
  task automatic reset_mid_traffic(string next);
    int waited;
    start_case("window_starts", 1'b0, READY_RANDOM);
    hold_word = HELD_WORD;
    while (!failed && !(out_valid && words_accepted == HELD_WORD) && next_beat < beat_count)
      @(negedge clk);
    repeat (8)
      @(negedge clk);
    waited = 0;
    while (!in_valid && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (!in_valid)
      fail("no beat is offered when rst_n should fall");
    if (out_valid)
      $display("rst_n falls at cycle %0d with word %0d held and beat %0d offered", cycle, words_accepted, next_beat);
    else
      $display("rst_n falls at cycle %0d with no word held and beat %0d offered", cycle, next_beat);

    restart(next);
  endtask

  // RESTART
  // rst_n is held low for the minimum, and the first beat of the next case is
  // offered in the cycle in which rst_n rises.
  task automatic restart(string name);
    int waited;
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    hold_word = -1;
    load_case(name);
    if (failed)
      return;
    rst_n          = 1'b1;
    words_accepted = 0;
    next_beat      = 0;
    gap_left       = 0;
    in_valid       = 1'b1;
    in_data        = beats[0];
    in_index       = 0;
    source_on      = 1'b1;

    waited = 0;
    while (!failed && next_beat == 0 && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    if (next_beat == 0)
      fail($sformatf("the first beat of %s after reset was not accepted", name));
    $display("first beat of %s accepted %0d cycles after rst_n rose", name, waited);
  endtask

  // BACKPRESSURE
  // The word named in the meta file is held until the start packet that it
  // names has been accepted. That start is offered only once the word is
  // offered and held, so it surely meets a held word.
  task automatic backpressure();
    start_case("backpressure", 1'b0, READY_HIGH);
    if (failed)
      return;
    if (meta[2] == '1 || meta[3] == '1 || !is_start(beats[meta[3]])) begin
      fail("backpressure.meta.hex names no held word and start packet");
      return;
    end
    hold_word = meta[2];
    held_beat = meta[3];
    while (!failed && next_beat <= held_beat)
      @(negedge clk);
    $display("start packet %0d accepted at cycle %0d while word %0d is held", held_beat, cycle, hold_word);
    hold_word = -1;
    held_beat = -1;
  endtask

  // EXACT HOLDS
  // Meta line 3 gives the number of holds, and three lines each follow: the
  // word, the first beat offered only while it is held, and the beat after
  // which it is accepted. Holds come in word order.
  task automatic take_holds();
    int count;
    count = int'(meta[2]);
    if (meta[2] == '1 || count < 1 || count > HOLDS_MAX || 3 + 3 * count > META_MAX) begin
      fail($sformatf("tests/cases/%s.meta.hex gives no holds", case_name));
      return;
    end
    for (int h = 0; h < count; h++) begin
      hold_words[h] = int'(meta[3 + 3 * h]);
      hold_first[h] = int'(meta[4 + 3 * h]);
      hold_last[h]  = int'(meta[5 + 3 * h]);
      if (hold_first[h] <= next_beat || hold_first[h] > hold_last[h] || hold_last[h] >= beat_count
          || hold_words[h] >= word_count || (h > 0 && hold_words[h] <= hold_words[h - 1])) begin
        fail($sformatf("hold %0d of tests/cases/%s.meta.hex (word %0d, beats %0d to %0d) is out of order",
                       h, case_name, hold_words[h], hold_first[h], hold_last[h]));
        return;
      end
    end
    hold_count = count;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    source_rng = seed;
    sink_rng   = seed ^ 32'h5a5a_1234;
    $display("test %s, seed %0d, period %0.6f ns", test, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    reset_engine();

    case (test)
      "workload": begin
        start_case("workload", 1'b0, READY_HIGH);
        measure_on = 1'b1;
        finish_case();
        report_throughput();
      end
      "nominal_rate": begin
        source_pace = NOMINAL_SPACING;
        nominal     = 1'b1;
        start_case("workload", 1'b0, READY_HIGH);
        finish_case();
      end
      "window_starts", "random_start": begin
        start_case(test, 1'b0, READY_HIGH);
        finish_case();
      end
      "reference_realign", "refused_starts", "saturation", "marker_and_grid": begin
        start_case(test, 1'b1, READY_RANDOM);
        finish_case();
      end
      "backpressure": begin
        // The no_operation case follows the second reset, as the bench has
        // no run to spare. Its first beat, a no-operation packet, is offered
        // as rst_n rises.
        backpressure();
        finish_case();
        restart("no_operation");
        take_holds();
        ready_mode = READY_HIGH;
        finish_case();
      end
      "reset_mid_traffic": begin
        // The threshold case sits between the two resets: it begins with a
        // threshold packet and ends with T = 1, which reset_after must not see.
        reset_mid_traffic("threshold");
        ready_mode = READY_RANDOM;
        finish_case();
        restart("reset_after");
        finish_case();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    // Every run ends with a reset and an idle span. A load left behind by the
    // reset would access the banks here.
    if (!failed) begin
      reset_engine();
      repeat (IDLE_CYCLES)
        @(negedge clk);
      report_activity();
    end

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
