module pimc_regs #(
  parameter int CORR_LAGS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // handshake with the ring side
  input  logic                   ring_request,
  input  logic [15:0]            ring_address,
  input  logic                   ring_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            ring_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   core_acknowledge,
  output logic [31:0]            core_read_data,
  output logic                   core_busy,
  output logic                   core_ready,

  // configuration
  output logic                   cfg_corr_source,
  output logic                   cfg_picker_enable,
  output logic                   cfg_rls_enable,
  output logic                   cfg_nlms_enable,
  output logic [3:0]             cfg_rls_m,
  output logic [3:0]             cfg_nlms_mu,
  output logic [11:0]            cfg_corr_window,
  output logic [7:0]             cfg_span_start,
  output logic [8:0]             cfg_span_length,
  output logic [4:0]             cfg_corr_shift,
  output logic [15:0]            cfg_pick_threshold,
  output logic [1:0][3:0][7:0]   cfg_coarse_delay,
  output logic [1:0][3:0]        cfg_coarse_term,

  // per-branch commands
  output logic [1:0]             pending_rls_restart,
  output logic [1:0]             pending_clear_scores,
  output logic [1:0]             pending_corr_restart,
  input  logic [1:0]             pending_take,

  // status and counters
  input  logic [2:0]             status_set,
  input  logic [1:0]             sweep_done,
  input  logic [1:0]             pick_done,

  // snapshot sources
  input  logic [1:0][3:0][47:0]  snap_coarse_coef,
  input  logic [1:0][7:0][47:0]  snap_fine_coef,
  input  logic [1:0][7:0][31:0]  snap_fine_score,
  input  logic [1:0][7:0][1:0]   snap_fine_age,
  input  logic [1:0][7:0][7:0]   snap_fine_lag,
  input  logic [1:0][7:0]        snap_fine_term,
  input  logic [1:0][7:0]        snap_fine_valid,

  // map readback
  output logic                   map_read_request,
  output logic                   map_read_branch,
  output logic [7:0]             map_read_lag,
  input  logic                   map_read_acknowledge,
  input  logic [63:0]            map_read_data
);

  localparam logic [31:0] IDENTITY = 32'h5049_4D43;
  localparam logic [7:0] LATENCY = 8'd16;
  localparam logic [7:0] LAGS = 8'(CORR_LAGS);

  localparam logic [4:0] ADDRESS_ID = 5'h00;
  localparam logic [4:0] ADDRESS_BUILD = 5'h01;
  localparam logic [4:0] ADDRESS_CTRL = 5'h02;
  localparam logic [4:0] ADDRESS_COMMAND = 5'h03;
  localparam logic [4:0] ADDRESS_STATUS = 5'h04;
  localparam logic [4:0] ADDRESS_RLS_CFG = 5'h05;
  localparam logic [4:0] ADDRESS_NLMS_CFG = 5'h06;
  localparam logic [4:0] ADDRESS_CORR_WINDOW = 5'h07;
  localparam logic [4:0] ADDRESS_CORR_SPAN = 5'h08;
  localparam logic [4:0] ADDRESS_CORR_SHIFT = 5'h09;
  localparam logic [4:0] ADDRESS_PICK_THRESHOLD = 5'h0A;
  localparam logic [4:0] ADDRESS_SWEEPS = 5'h0B;
  localparam logic [4:0] ADDRESS_PICKS = 5'h0C;

  localparam logic [71:0] COARSE_TAPS_RESET = {9'd3, 9'd2, 9'd1, 9'd0, 9'd3, 9'd2, 9'd1, 9'd0};
  localparam logic [11:0] WINDOW_MIN = 12'd256;
  localparam logic [11:0] WINDOW_MAX = 12'd2048;

  typedef enum logic [2:0] {
    WAIT_LOW,
    READY,
    PERFORM,
    SELECT,
    MAP_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  // busy stretch
  logic       busy;
  logic [4:0] stretch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      stretch_count <= '0;
    end else if (busy) begin
      stretch_count <= stretch_count + 5'd1;
      busy <= stretch_count != 5'd31;
    end
  end

  assign core_busy = busy;

  // request crossing
  logic request_sync;

  pimc_sync u_request_sync (
    .clk      (clk),
    .data_in  (ring_request),
    .data_out (request_sync)
  );

  // access sequence
  access_state_t state;
  logic          acknowledge;
  logic          take;
  logic          perform;
  logic          map_access;
  logic          map_load;
  logic          finish;

  logic          confirm_edge;
  logic          request_kept;
  logic          confirmed;

  assign take = state == READY && request_sync;
  assign perform = state == PERFORM;
  assign map_load = state == MAP_WAIT && map_read_acknowledge;
  assign finish = state == SELECT || map_load;

  // The request is seen through pimc_sync, so with clk stopped or slow the sequence can take a
  // request that a ring reset dropped long before. core_ready tells the ring side when the
  // sequence is back in READY, but the ring side sees it fall only some ring edges after the
  // take, so a new request can rise just after it. request_sync shows the request line as it
  // was at the take first at the second edge after it (confirm_edge), and a request that rises
  // later is a new one: an access is acknowledged only if the request was still high at the
  // take and is still high when the access finishes. Otherwise it finishes in READY, and the
  // new request is taken with its own payload.
  always_ff @(posedge clk) begin
    if (rst || busy) begin
      confirm_edge <= 1'b0;
      request_kept <= 1'b0;
    end else begin
      confirm_edge <= perform;
      if (confirm_edge) begin
        request_kept <= request_sync;
      end
    end
  end

  assign confirmed = request_sync && (confirm_edge || request_kept);

  always_ff @(posedge clk) begin
    if (rst || busy) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= READY;
          end
        end
        READY: begin
          if (request_sync) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (map_access) begin
            state <= MAP_WAIT;
          end else begin
            state <= SELECT;
          end
        end
        SELECT, MAP_WAIT: begin
          if (finish && confirmed) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (finish) begin
            state <= READY;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= READY;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  assign core_acknowledge = acknowledge;

  // READY with the request seen low: low from the take until the sequence is back in READY,
  // and during reset and busy
  logic ready;

  always_ff @(posedge clk) begin
    if (rst || busy) begin
      ready <= 1'b0;
    end else begin
      ready <= !request_sync && state != PERFORM && !(state == MAP_WAIT && !map_read_acknowledge);
    end
  end

  assign core_ready = ready;

  // access capture
  logic        access_clk;
  logic [15:0] access_address;
  logic        access_write;
  logic [16:0] access_data;

  pimc_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= ring_address;
    access_write <= ring_write;
    access_data <= ring_write_data[16:0];
  end

  // address decode
  logic       write_access;
  logic       register_access;
  logic       map_range;
  logic [4:0] register_index;

  assign write_access = perform && access_write;
  assign register_access = access_address[15:5] == '0;
  assign map_range = access_address[15:10] == 6'b000100;
  assign map_access = map_range && !access_address[0] && !access_write;
  assign register_index = access_address[4:0];

  logic config_write;
  logic ctrl_write;
  logic command_write;
  logic status_write;
  logic window_write;
  logic span_write;
  logic shift_write;

  assign config_write = write_access && register_access;
  assign ctrl_write = config_write && register_index == ADDRESS_CTRL;
  assign command_write = config_write && register_index == ADDRESS_COMMAND;
  assign status_write = config_write && register_index == ADDRESS_STATUS;
  assign window_write = config_write && register_index == ADDRESS_CORR_WINDOW;
  assign span_write = config_write && register_index == ADDRESS_CORR_SPAN;
  assign shift_write = config_write && register_index == ADDRESS_CORR_SHIFT;

  // write value clipping
  logic [11:0] window_clipped;
  logic [8:0]  length_clipped;

  always_comb begin
    if (access_data[11:0] < WINDOW_MIN) begin
      window_clipped = WINDOW_MIN;
    end else if (access_data[11:0] > WINDOW_MAX) begin
      window_clipped = WINDOW_MAX;
    end else begin
      window_clipped = access_data[11:0];
    end
  end

  assign length_clipped = access_data[16:8] == '0 ? 9'd1 : access_data[16:8];

  // configuration registers
  logic        config_clk;
  logic [71:0] coarse_taps;

  pimc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write || rst),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_corr_source <= 1'b0;
      cfg_picker_enable <= 1'b1;
      cfg_rls_enable <= 1'b1;
      cfg_nlms_enable <= 1'b1;
      cfg_rls_m <= 4'd8;
      cfg_nlms_mu <= 4'd4;
      cfg_corr_window <= 12'd2048;
      cfg_span_start <= 8'd0;
      cfg_span_length <= 9'd256;
      cfg_corr_shift <= 5'd20;
      cfg_pick_threshold <= 16'd16;
      coarse_taps <= COARSE_TAPS_RESET;
    end else begin
      case (register_index)
        ADDRESS_CTRL: begin
          cfg_corr_source <= access_data[0];
          cfg_picker_enable <= access_data[1];
          cfg_rls_enable <= access_data[2];
          cfg_nlms_enable <= access_data[3];
        end
        ADDRESS_RLS_CFG: begin
          cfg_rls_m <= access_data[3:0];
        end
        ADDRESS_NLMS_CFG: begin
          cfg_nlms_mu <= access_data[3:0];
        end
        ADDRESS_CORR_WINDOW: begin
          cfg_corr_window <= window_clipped;
        end
        ADDRESS_CORR_SPAN: begin
          cfg_span_start <= access_data[7:0];
          cfg_span_length <= length_clipped;
        end
        ADDRESS_CORR_SHIFT: begin
          cfg_corr_shift <= access_data[4:0];
        end
        ADDRESS_PICK_THRESHOLD: begin
          cfg_pick_threshold <= access_data[15:0];
        end
        // a constant slice per tap, since yosys writes a slice at a variable offset as a select
        // at a negative offset, which verilator simulates wrongly in the netlist bench
        default: begin
          for (int t = 0; t < 8; t++) begin
            if (register_index == 5'(16 + t)) begin
              coarse_taps[9 * t +: 9] <= access_data[8:0];
            end
          end
        end
      endcase
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_coarse_tap
    assign cfg_coarse_delay[t / 4][t % 4] = coarse_taps[9 * t +: 8];
    assign cfg_coarse_term[t / 4][t % 4] = coarse_taps[9 * t + 8];
  end

  // status
  logic [2:0] status;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else if (status_write) begin
      status <= (status & ~access_data[2:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // pending commands
  logic [1:0] rls_restart_set;
  logic [1:0] clear_scores_set;
  logic [1:0] snapshot_set;
  logic       corr_restart_set;

  assign rls_restart_set = command_write ? access_data[1:0] : 2'b00;
  assign clear_scores_set = command_write ? access_data[3:2] : 2'b00;
  assign snapshot_set = command_write ? access_data[5:4] : 2'b00;

  // A CTRL write restarts the sweeps only when it changes the correlator source, so that
  // turning the adaptation enables on and off leaves a running sweep alone.
  assign corr_restart_set = window_write || span_write || shift_write ||
                            (ctrl_write && access_data[0] != cfg_corr_source);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_rls_restart <= '0;
      pending_clear_scores <= '0;
      pending_corr_restart <= '0;
    end else begin
      pending_rls_restart <= (pending_rls_restart & ~pending_take) | rls_restart_set;
      pending_clear_scores <= (pending_clear_scores & ~pending_take) | clear_scores_set;
      pending_corr_restart <= (pending_corr_restart & ~pending_take) | {2{corr_restart_set}};
    end
  end

  // sweep and pick counters
  logic                  counter_clk;
  logic [1:0][15:0] sweeps;
  logic [1:0][15:0] picks;

  pimc_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    ((|sweep_done) || (|pick_done) || rst),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      sweeps <= '0;
      picks <= '0;
    end else begin
      sweeps[0] <= sweeps[0] + 16'(sweep_done[0]);
      sweeps[1] <= sweeps[1] + 16'(sweep_done[1]);
      picks[0] <= picks[0] + 16'(pick_done[0]);
      picks[1] <= picks[1] + 16'(pick_done[1]);
    end
  end

  // snapshots, branch 1 in the upper half of each vector
  logic [383:0] snapshot_coarse;
  logic [767:0] snapshot_fine;
  logic [511:0] snapshot_score;
  logic [31:0]  snapshot_age;
  logic [127:0] snapshot_lag;
  logic [15:0]  snapshot_term;
  logic [15:0]  snapshot_valid;

  for (genvar b = 0; b < 2; b++) begin : g_snapshot
    logic            snapshot_clk;
    logic [3:0][47:0] coarse;
    logic [7:0][47:0] fine;
    logic [7:0][31:0] score;
    logic [7:0][1:0]  age;
    logic [7:0][7:0]  lag;
    logic [7:0]       term;
    logic [7:0]       valid;

    pimc_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    (snapshot_set[b] || rst),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (rst) begin
        coarse <= '0;
        fine <= '0;
        score <= '0;
        age <= '0;
        lag <= '0;
        term <= '0;
        valid <= '0;
      end else begin
        coarse <= snap_coarse_coef[b];
        fine <= snap_fine_coef[b];
        score <= snap_fine_score[b];
        age <= snap_fine_age[b];
        lag <= snap_fine_lag[b];
        term <= snap_fine_term[b];
        valid <= snap_fine_valid[b];
      end
    end

    assign snapshot_coarse[192 * b +: 192] = coarse;
    assign snapshot_fine[384 * b +: 384] = fine;
    assign snapshot_score[256 * b +: 256] = score;
    assign snapshot_age[16 * b +: 16] = age;
    assign snapshot_lag[64 * b +: 64] = lag;
    assign snapshot_term[8 * b +: 8] = term;
    assign snapshot_valid[8 * b +: 8] = valid;
  end

  // map readback
  logic        map_clk;
  logic [31:0] map_cross;

  assign map_read_request = state == MAP_WAIT;
  assign map_read_branch = access_address[9];
  assign map_read_lag = access_address[8:1];

  pimc_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_load || rst),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      map_cross <= '0;
    end else begin
      map_cross <= map_read_data[31:0];
    end
  end

  // Every readable word has a select flop, decoded from the captured address in PERFORM, so
  // the read multiplexer that follows in SELECT is a plain AND-OR with no address logic.
  localparam int WORDS = 102;
  localparam int COARSE_TAP_BASE = 13;
  localparam int COARSE_BASE = 21;
  localparam int FINE_BASE = 37;
  localparam int MAP_WORD = 101;

  logic                   select_clk;
  logic [WORDS-1:0]       word_hit;
  logic [WORDS-1:0]       word_select;
  logic [WORDS-1:0][31:0] word_value;
  logic                   low_range;
  logic [2:0]             coarse_index;
  logic [3:0]             fine_index;

  assign low_range = !access_write && access_address[15:7] == '0;
  assign coarse_index = {access_address[4], access_address[2:1]};
  assign fine_index = access_address[5:2];

  for (genvar i = 0; i < 13; i++) begin : g_register_hit
    assign word_hit[i] = low_range && access_address[6:5] == 2'd0 && register_index == 5'(i);
  end

  for (genvar t = 0; t < 8; t++) begin : g_coarse_tap_hit
    assign word_hit[COARSE_TAP_BASE + t] = low_range && access_address[6:5] == 2'd0 &&
                                           register_index == 5'(16 + t);
  end

  for (genvar i = 0; i < 16; i++) begin : g_coarse_hit
    assign word_hit[COARSE_BASE + i] = low_range && access_address[6:5] == 2'd1 && !access_address[3] &&
                                       coarse_index == 3'(i / 2) && access_address[0] == 1'(i % 2);
  end

  for (genvar i = 0; i < 64; i++) begin : g_fine_hit
    assign word_hit[FINE_BASE + i] = low_range && access_address[6] &&
                                     fine_index == 4'(i / 4) && access_address[1:0] == 2'(i % 4);
  end

  assign word_hit[MAP_WORD] = !access_write && access_address[15:7] != '0 && map_range;

  pimc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (perform || rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      word_select <= '0;
    end else begin
      word_select <= word_hit;
    end
  end

  // readable words
  assign word_value[ADDRESS_ID] = IDENTITY;
  assign word_value[ADDRESS_BUILD] = {16'd0, LATENCY, LAGS};
  assign word_value[ADDRESS_CTRL] = {28'd0, cfg_nlms_enable, cfg_rls_enable, cfg_picker_enable, cfg_corr_source};
  assign word_value[ADDRESS_COMMAND] = '0;
  assign word_value[ADDRESS_STATUS] = {29'd0, status};
  assign word_value[ADDRESS_RLS_CFG] = {28'd0, cfg_rls_m};
  assign word_value[ADDRESS_NLMS_CFG] = {28'd0, cfg_nlms_mu};
  assign word_value[ADDRESS_CORR_WINDOW] = {20'd0, cfg_corr_window};
  assign word_value[ADDRESS_CORR_SPAN] = {15'd0, cfg_span_length, cfg_span_start};
  assign word_value[ADDRESS_CORR_SHIFT] = {27'd0, cfg_corr_shift};
  assign word_value[ADDRESS_PICK_THRESHOLD] = {16'd0, cfg_pick_threshold};
  assign word_value[ADDRESS_SWEEPS] = {sweeps[1], sweeps[0]};
  assign word_value[ADDRESS_PICKS] = {picks[1], picks[0]};

  for (genvar t = 0; t < 8; t++) begin : g_coarse_tap_word
    assign word_value[COARSE_TAP_BASE + t] = {23'd0, coarse_taps[9 * t +: 9]};
  end

  for (genvar k = 0; k < 8; k++) begin : g_coarse_word
    assign word_value[COARSE_BASE + 2 * k] = {{8{snapshot_coarse[48 * k + 47]}}, snapshot_coarse[48 * k + 24 +: 24]};
    assign word_value[COARSE_BASE + 2 * k + 1] = {{8{snapshot_coarse[48 * k + 23]}}, snapshot_coarse[48 * k +: 24]};
  end

  for (genvar k = 0; k < 16; k++) begin : g_fine_word
    assign word_value[FINE_BASE + 4 * k] = {{8{snapshot_fine[48 * k + 47]}}, snapshot_fine[48 * k + 24 +: 24]};
    assign word_value[FINE_BASE + 4 * k + 1] = {{8{snapshot_fine[48 * k + 23]}}, snapshot_fine[48 * k +: 24]};
    assign word_value[FINE_BASE + 4 * k + 2] = {snapshot_valid[k],
                                                5'd0,
                                                snapshot_age[2 * k +: 2],
                                                15'd0,
                                                snapshot_term[k],
                                                snapshot_lag[8 * k +: 8]};
    assign word_value[FINE_BASE + 4 * k + 3] = snapshot_score[32 * k +: 32];
  end

  assign word_value[MAP_WORD] = map_cross;

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < WORDS; i++) begin
      read_value = read_value | ({32{word_select[i]}} & word_value[i]);
    end
  end

  // The read data has no reset, so that a core reset cannot change the word under an
  // acknowledge that the ring side has yet to see.
  logic        read_clk;
  logic [31:0] read_data;

  pimc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (map_load) begin
      read_data <= map_read_data[63:32];
    end else begin
      read_data <= read_value;
    end
  end

  assign core_read_data = read_data;

endmodule
