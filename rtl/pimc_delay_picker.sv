module pimc_delay_picker (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // sample bundle
  input  logic                  sample_start,
  input  logic                  sample_branch,
  input  logic                  sample_corr_source,
  input  logic                  sample_picker_enable,
  input  logic                  sample_clear_scores,
  input  logic [3:0][7:0]       sample_coarse_delay,

  input  logic [1:0][7:0]       fine_small_at_sweep_end,

  // sweep events from the correlator
  input  logic [1:0]            sweep_last_start,
  input  logic [1:0][7:0]       sweep_span_start,
  input  logic [1:0][7:0]       sweep_span_end,
  input  logic [1:0]            sweep_done,

  // map reads
  output logic                  pick_read_request,
  output logic                  pick_read_branch,
  output logic [7:0]            pick_read_lag,
  input  logic                  pick_read_grant,
  input  logic                  pick_read_valid,
  input  logic [63:0]           pick_read_data,

  // fine tap set
  output logic [1:0][7:0][7:0]  fine_lag,
  output logic [1:0][7:0]       fine_term,
  output logic [1:0][7:0]       fine_valid,
  output logic [1:0][7:0]       fine_generation,
  output logic [1:0][7:0]       fine_new,
  output logic [1:0]            fine_loaded,

  output logic [1:0]            pick_done,
  output logic [1:0][7:0][7:0]  snap_fine_lag,
  output logic [1:0][7:0]       snap_fine_term,
  output logic [1:0][7:0]       snap_fine_valid,
  output logic [1:0][7:0][31:0] snap_fine_score,
  output logic [1:0][7:0][1:0]  snap_fine_age
);

  // a queued branch stays queued while the engine runs its pick
  typedef enum logic [1:0] {
    BRANCH_IDLE,
    BRANCH_EVALUATE,
    BRANCH_QUEUED,
    BRANCH_LOADING
  } branch_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_HELD,
    ENGINE_MAP,
    ENGINE_ASSIGN
  } engine_state_t;

  // held taps and pending results
  logic [7:0]            held_valid [2];
  logic [7:0][7:0]       held_lag [2];
  logic [7:0]            held_term [2];
  logic [7:0][31:0]      held_score [2];
  logic [7:0][1:0]       held_age [2];
  logic [7:0]            pending_valid [2];
  logic [7:0][7:0]       pending_lag [2];
  logic [7:0]            pending_term [2];
  logic [7:0][31:0]      pending_score [2];
  logic [7:0][1:0]       pending_age [2];

  // per branch control
  logic [1:0]            map_ready;
  logic [1:0]            queued;
  logic [1:0]            scores_cleared;
  logic [3:0][7:0]       evaluation_coarse [2];
  logic [7:0]            evaluation_zero [2];
  logic [1:0]            sweep_raw;

  logic [1:0]            apply;
  logic [1:0]            load_waiting;
  logic [1:0]            held_load;
  logic [1:0]            engine_start;
  logic [1:0]            engine_finish;

  engine_state_t         engine_state;
  logic                  engine_branch;
  logic [2:0]            engine_index;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    branch_state_t state;
    logic [7:0]    sample_count;
    logic [7:0]    count_next;
    logic          sample_here;
    logic          evaluate;
    logic          clear_since_evaluation;
    logic          load_taken;

    assign sample_here = sample_start & (sample_branch == 1'(b));
    assign count_next = sample_count + 8'd1;
    assign evaluate = sample_here & (state == BRANCH_EVALUATE) & (count_next == 8'd2);
    assign apply[b] = sample_here & (state == BRANCH_LOADING) & (count_next == 8'd255);
    assign queued[b] = state == BRANCH_QUEUED;
    assign load_waiting[b] = load_taken;
    assign held_load[b] = sample_here & load_taken;
    assign engine_finish[b] = (engine_state == ENGINE_ASSIGN) & (engine_index == 3'd7) & (engine_branch == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= BRANCH_IDLE;
        sample_count <= '0;
        map_ready[b] <= 1'b0;
        scores_cleared[b] <= 1'b0;
        clear_since_evaluation <= 1'b0;
        load_taken <= 1'b0;
        pick_done[b] <= 1'b0;
      end else begin
        case (state)
          BRANCH_IDLE: begin
            if (sweep_last_start[b]) begin
              state <= BRANCH_EVALUATE;
            end
          end
          BRANCH_EVALUATE: begin
            if (evaluate & sample_picker_enable) begin
              state <= BRANCH_QUEUED;
            end else if (evaluate) begin
              state <= BRANCH_IDLE;
            end
          end
          BRANCH_QUEUED: begin
            if (engine_finish[b]) begin
              state <= BRANCH_LOADING;
            end
          end
          BRANCH_LOADING: begin
            if (apply[b]) begin
              state <= BRANCH_IDLE;
            end
          end
        endcase

        if (sweep_last_start[b]) begin
          sample_count <= '0;
        end else if (sample_here) begin
          sample_count <= count_next;
        end

        if (sweep_last_start[b]) begin
          map_ready[b] <= 1'b0;
        end else if (sweep_done[b]) begin
          map_ready[b] <= 1'b1;
        end

        // a clear after the evaluation also clears the scores that the load brings
        if (held_load[b]) begin
          scores_cleared[b] <= clear_since_evaluation | sample_clear_scores;
        end else if (sample_here & sample_clear_scores) begin
          scores_cleared[b] <= 1'b1;
        end

        if (evaluate) begin
          clear_since_evaluation <= 1'b0;
        end else if (sample_here & sample_clear_scores) begin
          clear_since_evaluation <= 1'b1;
        end

        pick_done[b] <= sample_here & load_taken;
        if (apply[b]) begin
          load_taken <= 1'b1;
        end else if (sample_here) begin
          load_taken <= 1'b0;
        end
      end
    end

    // state seen at the sampling edge of s_end + 2
    logic [7:0] aged;

    for (genvar p = 0; p < 8; p++) begin : g_aged
      assign aged[p] = held_age[b][p][1];
    end

    always_ff @(posedge clk) begin
      if (sweep_last_start[b]) begin
        sweep_raw[b] <= ~sample_corr_source;
      end
      if (evaluate) begin
        evaluation_coarse[b] <= sample_coarse_delay;
        evaluation_zero[b] <= {8{scores_cleared[b] | sample_clear_scores}} | (fine_small_at_sweep_end[b] & aged);
      end
    end
  end

  // branch 0 first when both wait
  assign engine_start[0] = (engine_state == ENGINE_IDLE) & queued[0] & map_ready[0];
  assign engine_start[1] = (engine_state == ENGINE_IDLE) & queued[1] & map_ready[1] & ~engine_start[0];

  // held taps of the branch being picked
  logic [7:0]       run_valid;
  logic [7:0][7:0]  run_lag;
  logic [7:0]       run_term;
  logic [7:0][31:0] run_score;
  logic [7:0][1:0]  run_age;
  logic [3:0][7:0]  run_coarse;
  logic [7:0]       run_zero;
  logic             run_raw;

  assign run_valid = held_valid[engine_branch];
  assign run_lag = held_lag[engine_branch];
  assign run_term = held_term[engine_branch];
  assign run_score = held_score[engine_branch];
  assign run_age = held_age[engine_branch];
  assign run_coarse = evaluation_coarse[engine_branch];
  assign run_zero = evaluation_zero[engine_branch];
  assign run_raw = sweep_raw[engine_branch];

  // candidate
  logic [7:0]  issue_lag;
  logic        issue_done;
  logic        read_granted;
  logic        cross_pending;
  logic [7:0]  in_flight_lag;
  logic [7:0]  candidate_lag;

  logic        candidate_insert;
  logic [31:0] candidate_score;
  logic        candidate_held;
  logic [7:0]  candidate_lag_select;
  logic        candidate_term;
  logic [2:0]  candidate_position;
  logic        candidate_present;
  logic        candidate_near;
  logic        candidate_held_pair;
  logic        map_term;
  logic [2:0]  match_position;

  // held tap at the engine index, registered before its checks; the map's first word comes
  // two cycles after the last of them
  logic        held_pending;
  logic        held_measured;
  logic        held_present;
  logic [31:0] held_candidate_score;
  logic [7:0]  held_candidate_lag;
  logic        held_candidate_term;
  logic [2:0]  held_candidate_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_pending <= 1'b0;
    end else begin
      held_pending <= engine_state == ENGINE_HELD;
    end
  end

  // on the raw source a held tap inside the span is ranked on its map word instead of its score,
  // because cancellation does not lower the raw energy of a converged tap
  assign held_measured = run_raw
                         & (run_lag[engine_index] >= sweep_span_start[engine_branch])
                         & (run_lag[engine_index] <= sweep_span_end[engine_branch]);

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_HELD) begin
      held_present <= run_valid[engine_index] & ~held_measured;
      held_candidate_score <= run_zero[engine_index] ? 32'd0 : run_score[engine_index];
      held_candidate_lag <= run_lag[engine_index];
      held_candidate_term <= run_term[engine_index];
      held_candidate_position <= engine_index;
    end
  end

  always_comb begin
    candidate_present = 1'b0;
    candidate_score = '0;
    candidate_held = 1'b0;
    candidate_lag_select = candidate_lag;
    candidate_term = 1'b0;
    candidate_position = held_pending ? held_candidate_position : match_position;
    if (held_pending) begin
      candidate_present = held_present;
      candidate_score = held_candidate_score;
      candidate_held = 1'b1;
      candidate_lag_select = held_candidate_lag;
      candidate_term = held_candidate_term;
    end else if (pick_read_valid) begin
      candidate_present = 1'b1;
      candidate_score = pick_read_data[63:32];
      candidate_held = run_raw & candidate_held_pair;
    end else if (cross_pending) begin
      candidate_present = 1'b1;
      candidate_score = pick_read_data[31:0];
      candidate_held = run_raw & candidate_held_pair;
      candidate_term = 1'b1;
    end
  end

  // exclusion within two samples of a coarse delay, and of pairs already held
  assign map_term = cross_pending & ~pick_read_valid;

  always_comb begin
    candidate_near = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if ({1'b0, candidate_lag_select} + 9'd2 >= {1'b0, run_coarse[k]}
          && {1'b0, candidate_lag_select} <= {1'b0, run_coarse[k]} + 9'd2) begin
        candidate_near = 1'b1;
      end
    end

    candidate_held_pair = 1'b0;
    match_position = '0;
    for (int p = 0; p < 8; p++) begin
      if (run_valid[p] && run_lag[p] == candidate_lag && run_term[p] == map_term) begin
        candidate_held_pair = 1'b1;
        match_position = 3'(p);
      end
    end
  end

  assign candidate_insert = candidate_present & ~candidate_near & (candidate_held | ~candidate_held_pair);

  // candidate register between the map read and the ranking
  logic        insert_valid;
  logic [31:0] insert_score;
  logic        insert_held;
  logic [7:0]  insert_lag;
  logic        insert_term;
  logic [2:0]  insert_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= candidate_insert;
    end
  end

  // the data loads on presence alone, so that the exclusion checks drive only insert_valid
  always_ff @(posedge clk) begin
    if (candidate_present) begin
      insert_score <= candidate_score;
      insert_held <= candidate_held;
      insert_lag <= candidate_lag_select;
      insert_term <= candidate_term;
      insert_position <= candidate_position;
    end
  end

  // top-8 insertion list, ranked by score, then held, then lower lag, then own term
  logic [7:0]       list_valid;
  logic [7:0][31:0] list_score;
  logic [7:0]       list_held;
  logic [7:0][7:0]  list_lag;
  logic [7:0]       list_term;
  logic [7:0][2:0]  list_position;
  logic [41:0]      candidate_key;
  logic [41:0]      rank_key;
  logic [7:0]       beats;
  logic [7:0]       greater;

  // The compare runs a cycle ahead of the insertion, against the list as it stands and against
  // the candidate being inserted meanwhile. The insertion then picks, for each entry, the result
  // that matches the entry's new occupant.
  logic        rank_valid;
  logic [31:0] rank_score;
  logic        rank_held;
  logic [7:0]  rank_lag;
  logic        rank_term;
  logic [2:0]  rank_position;
  logic [7:0]  rank_greater;
  logic        rank_greater_ahead;
  logic [7:0]  ahead_inserted;
  logic [7:0]  ahead_moved;

  assign candidate_key = {insert_score, insert_held, ~insert_lag, ~insert_term};
  assign rank_key = {rank_score, rank_held, ~rank_lag, ~rank_term};

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      rank_score <= insert_score;
      rank_held <= insert_held;
      rank_lag <= insert_lag;
      rank_term <= insert_term;
      rank_position <= insert_position;
      rank_greater_ahead <= candidate_key > rank_key;
      for (int e = 0; e < 8; e++) begin
        rank_greater[e] <= candidate_key > {list_score[e], list_held[e], ~list_lag[e], ~list_term[e]};
      end
    end
  end

  always_comb begin
    greater[0] = ahead_inserted[0] ? rank_greater_ahead : rank_greater[0];
    for (int e = 1; e < 8; e++) begin
      if (ahead_inserted[e]) begin
        greater[e] = rank_greater_ahead;
      end else if (ahead_moved[e]) begin
        greater[e] = rank_greater[e - 1];
      end else begin
        greater[e] = rank_greater[e];
      end
    end
    beats = ~list_valid | greater;
  end

  always_ff @(posedge clk) begin
    if (rst || engine_start != 2'b00 || !rank_valid) begin
      ahead_inserted <= '0;
      ahead_moved <= '0;
    end else begin
      ahead_inserted[0] <= beats[0];
      ahead_moved[0] <= 1'b0;
      for (int e = 1; e < 8; e++) begin
        ahead_inserted[e] <= beats[e] & ~beats[e - 1];
        ahead_moved[e] <= beats[e] & beats[e - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else if (engine_start != 2'b00) begin
      list_valid <= '0;
    end else if (rank_valid) begin
      list_valid[0] <= 1'b1;
      for (int e = 1; e < 8; e++) begin
        if (beats[e]) begin
          list_valid[e] <= beats[e - 1] ? list_valid[e - 1] : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid) begin
      if (beats[0]) begin
        list_score[0] <= rank_score;
        list_held[0] <= rank_held;
        list_lag[0] <= rank_lag;
        list_term[0] <= rank_term;
        list_position[0] <= rank_position;
      end
      for (int e = 1; e < 8; e++) begin
        if (beats[e] && !beats[e - 1]) begin
          list_score[e] <= rank_score;
          list_held[e] <= rank_held;
          list_lag[e] <= rank_lag;
          list_term[e] <= rank_term;
          list_position[e] <= rank_position;
        end else if (beats[e]) begin
          list_score[e] <= list_score[e - 1];
          list_held[e] <= list_held[e - 1];
          list_lag[e] <= list_lag[e - 1];
          list_term[e] <= list_term[e - 1];
          list_position[e] <= list_position[e - 1];
        end
      end
    end
  end

  // engine
  logic       map_finished;
  logic [1:0] pending_clear;

  assign pick_read_request = (engine_state == ENGINE_MAP) & ~issue_done & ~read_granted;
  assign pick_read_branch = engine_branch;
  assign pick_read_lag = issue_lag;
  assign map_finished = issue_done & ~read_granted & ~pick_read_valid & ~cross_pending & ~insert_valid &
                        ~rank_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      engine_index <= '0;
      issue_done <= 1'b0;
      read_granted <= 1'b0;
      cross_pending <= 1'b0;
    end else begin
      read_granted <= pick_read_grant;
      cross_pending <= pick_read_valid;
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_start != 2'b00) begin
            engine_state <= ENGINE_HELD;
            engine_index <= '0;
          end
        end
        ENGINE_HELD: begin
          engine_index <= engine_index + 3'd1;
          if (engine_index == 3'd7) begin
            engine_state <= ENGINE_MAP;
            issue_done <= 1'b0;
          end
        end
        ENGINE_MAP: begin
          if (pick_read_grant && issue_lag == sweep_span_end[engine_branch]) begin
            issue_done <= 1'b1;
          end
          if (map_finished) begin
            engine_state <= ENGINE_ASSIGN;
            engine_index <= '0;
          end
        end
        ENGINE_ASSIGN: begin
          engine_index <= engine_index + 3'd1;
          if (engine_index == 3'd7) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start != 2'b00) begin
      engine_branch <= engine_start[1];
    end
    if (engine_state == ENGINE_HELD) begin
      issue_lag <= sweep_span_start[engine_branch];
    end else if (pick_read_grant) begin
      issue_lag <= issue_lag + 8'd1;
    end
    if (pick_read_grant) begin
      in_flight_lag <= issue_lag;
    end
    if (read_granted) begin
      candidate_lag <= in_flight_lag;
    end
  end

  // kept taps stay in place and new pairs fill free positions, lowest first, in rank order
  logic [7:0] kept;
  logic [7:0] assigned;
  logic [7:0] free;
  logic [2:0] lowest_free;
  logic [2:0] target;
  logic       assign_write;
  logic [1:0] target_age;

  always_comb begin
    kept = '0;
    for (int e = 0; e < 8; e++) begin
      if (list_valid[e] && list_held[e]) begin
        kept[list_position[e]] = 1'b1;
      end
    end
    free = ~kept & ~assigned;
    lowest_free = '0;
    for (int p = 7; p >= 0; p--) begin
      if (free[p]) begin
        lowest_free = 3'(p);
      end
    end
  end

  // list entry at the engine index, written to its position one cycle later
  logic        entry_write;
  logic        entry_held;
  logic [2:0]  entry_position;
  logic [7:0]  entry_lag;
  logic        entry_term;
  logic [31:0] entry_score;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write <= 1'b0;
    end else begin
      entry_write <= (engine_state == ENGINE_ASSIGN) & list_valid[engine_index];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_ASSIGN) begin
      entry_held <= list_held[engine_index];
      entry_position <= list_position[engine_index];
      entry_lag <= list_lag[engine_index];
      entry_term <= list_term[engine_index];
      entry_score <= list_score[engine_index];
    end
  end

  assign assign_write = entry_write;
  assign target = entry_held ? entry_position : lowest_free;
  assign target_age = !entry_held ? 2'd0
                      : (run_age[target] == 2'd3) ? 2'd3
                      : run_age[target] + 2'd1;

  assign pending_clear[0] = (engine_state == ENGINE_MAP) & map_finished & ~engine_branch;
  assign pending_clear[1] = (engine_state == ENGINE_MAP) & map_finished & engine_branch;

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned <= '0;
    end else if (engine_state == ENGINE_MAP) begin
      assigned <= '0;
    end else if (assign_write & ~entry_held) begin
      assigned[target] <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_pending
    logic [7:0]       valid_bits;
    logic [7:0][7:0]  lag_bits;
    logic [7:0]       term_bits;
    logic [7:0][31:0] score_bits;
    logic [7:0][1:0]  age_bits;

    for (genvar p = 0; p < 8; p++) begin : g_position
      logic pending_clk;
      logic pending_write;

      assign pending_write = assign_write & (engine_branch == 1'(b)) & (target == 3'(p));

      pimc_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (pending_clear[b] | pending_write | rst),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      logic        valid;
      logic [7:0]  lag;
      logic        term;
      logic [31:0] score;
      logic [1:0]  age;

      always_ff @(posedge pending_clk) begin
        if (rst | pending_clear[b]) begin
          valid <= 1'b0;
        end else begin
          valid <= 1'b1;
        end
      end

      always_ff @(posedge pending_clk) begin
        lag <= entry_lag;
        term <= entry_term;
        score <= entry_score;
        age <= target_age;
      end

      assign valid_bits[p] = valid;
      assign lag_bits[p] = lag;
      assign term_bits[p] = term;
      assign score_bits[p] = score;
      assign age_bits[p] = age;
    end

    assign pending_valid[b] = valid_bits;
    assign pending_lag[b] = lag_bits;
    assign pending_term[b] = term_bits;
    assign pending_score[b] = score_bits;
    assign pending_age[b] = age_bits;
  end

  // The datapath takes the new set from pending at sample s_end + 256, and the held registers
  // load one edge later, so that a snapshot before that sample still shows the set in use.
  for (genvar b = 0; b < 2; b++) begin : g_held
    logic       generation_clk;
    logic       held_clk;
    logic [7:0] changed;

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        changed[p] = (held_valid[b][p] != pending_valid[b][p])
                     | (pending_valid[b][p] & ((held_lag[b][p] != pending_lag[b][p])
                                               | (held_term[b][p] != pending_term[b][p])));
      end
    end

    // generation at edge 1 of sample s_end + 255
    pimc_clock_gate u_generation_gate (
      .clk       (clk),
      .enable    (apply[b] | rst),
      .scan_en   (scan_en),
      .gated_clk (generation_clk)
    );

    logic [7:0] new_positions;
    logic [7:0] generation;

    always_ff @(posedge generation_clk) begin
      if (rst) begin
        new_positions <= '0;
        generation <= '0;
      end else begin
        new_positions <= changed;
        if (changed != 8'd0) begin
          generation <= generation + 8'd1;
        end
      end
    end

    assign fine_new[b] = new_positions;
    assign fine_loaded[b] = held_load[b];
    assign fine_generation[b] = generation;

    // held set at edge 1 of sample s_end + 256
    pimc_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (held_load[b] | rst),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    logic [7:0]       valid;
    logic [7:0][7:0]  lag;
    logic [7:0]       term;
    logic [7:0][31:0] score;
    logic [7:0][1:0]  age;

    always_ff @(posedge held_clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= pending_valid[b];
      end
    end

    always_ff @(posedge held_clk) begin
      lag <= pending_lag[b];
      term <= pending_term[b];
      score <= pending_score[b];
      age <= pending_age[b];
    end

    assign held_valid[b] = valid;
    assign held_lag[b] = lag;
    assign held_term[b] = term;
    assign held_score[b] = score;
    assign held_age[b] = age;

    // set seen by the datapath
    logic [7:0]      datapath_valid;
    logic [7:0][7:0] datapath_lag;
    logic [7:0]      datapath_term;

    assign datapath_valid = load_waiting[b] ? pending_valid[b] : valid;
    assign datapath_lag = load_waiting[b] ? pending_lag[b] : lag;
    assign datapath_term = load_waiting[b] ? pending_term[b] : term;
    assign fine_valid[b] = datapath_valid;

    // an invalid position reads as zero
    for (genvar p = 0; p < 8; p++) begin : g_output
      assign fine_lag[b][p] = datapath_valid[p] ? datapath_lag[p] : 8'd0;
      assign fine_term[b][p] = datapath_valid[p] & datapath_term[p];
      assign snap_fine_valid[b][p] = valid[p];
      assign snap_fine_lag[b][p] = valid[p] ? lag[p] : 8'd0;
      assign snap_fine_term[b][p] = valid[p] & term[p];
      assign snap_fine_score[b][p] = (valid[p] & ~scores_cleared[b]) ? score[p] : 32'd0;
      assign snap_fine_age[b][p] = valid[p] ? age[p] : 2'd0;
    end
  end

endmodule
